# Deliberately bad layout for the hold buffer area check: two delay cells and two buffers that
# the hold repair named are 16.5% of the standard-cell area. With the two buffers left out, or
# with the macro, the decap and the fill counted as standard cells, the share would fall under
# 10% and the check would pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ote ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 54000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - u_macro fakeram_256x64 + PLACED ( 30240 2160 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_reg0 SDFHx1_ASAP7_75t_L + PLACED ( 2268 2160 ) N ;
    - u_reg1 SDFHx1_ASAP7_75t_L + PLACED ( 3618 2160 ) N ;
    - u_inv0 INVx1_ASAP7_75t_R + PLACED ( 4968 2160 ) N ;
    - place12 BUFx2_ASAP7_75t_R + PLACED ( 5130 2160 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 5778 2160 ) N ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_R + PLACED ( 6048 2160 ) N ;
    - FILLER_0_2 DECAPx10_ASAP7_75t_R + PLACED ( 7236 2160 ) N ;
    - FILLER_0_3 FILLER_ASAP7_75t_R + PLACED ( 8424 2160 ) N ;
    - FILLER_0_4 FILLER_ASAP7_75t_R + PLACED ( 8532 2160 ) N ;
    - FILLER_0_5 FILLER_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - FILLER_0_6 FILLER_ASAP7_75t_R + PLACED ( 8748 2160 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_R + PLACED ( 8856 2160 ) N ;
    - u_tap1 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_reg2 SDFHx1_ASAP7_75t_L + PLACED ( 2268 2430 ) FS ;
    - u_reg3 SDFHx1_ASAP7_75t_L + PLACED ( 3618 2430 ) FS ;
    - u_inv1 INVx1_ASAP7_75t_R + PLACED ( 4968 2430 ) FS ;
    - wire3 BUFx2_ASAP7_75t_R + PLACED ( 5130 2430 ) FS ;
    - u_delay HB1xp67_ASAP7_75t_L + PLACED ( 5400 2430 ) FS ;
    - hold3 BUFx4_ASAP7_75t_SL + PLACED ( 5616 2430 ) FS ;
    - FILLER_1_1 DECAPx10_ASAP7_75t_R + PLACED ( 5994 2430 ) FS ;
    - FILLER_1_2 DECAPx10_ASAP7_75t_R + PLACED ( 7182 2430 ) FS ;
    - FILLER_1_3 FILLER_ASAP7_75t_R + PLACED ( 8370 2430 ) FS ;
    - FILLER_1_4 FILLER_ASAP7_75t_R + PLACED ( 8478 2430 ) FS ;
    - FILLER_1_5 FILLER_ASAP7_75t_R + PLACED ( 8586 2430 ) FS ;
    - FILLER_1_6 FILLER_ASAP7_75t_R + PLACED ( 8694 2430 ) FS ;
    - FILLER_1_7 FILLER_ASAP7_75t_R + PLACED ( 8802 2430 ) FS ;
END COMPONENTS
END DESIGN
