VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 4320 ) ;
COMPONENTS 6 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_d INVx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_e BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_f INVx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
END COMPONENTS
NETS 6 ;
    - n_keep ( u_a Y ) ( u_b A )
      + ROUTED M2 ( 1242 1584 ) ( 4482 * )
      NEW M2 ( 4482 1584 ) VIA23
      NEW M3 ( 4482 1584 ) ( * 2592 ) ;
    - n_moved ( u_b Y ) ( u_c A )
      + ROUTED M2 ( 4590 1692 ) ( 6642 * ) ;
    - n_via ( u_c Y ) ( u_d A )
      + ROUTED M2 ( 6858 1476 ) ( 8802 * )
      NEW M2 ( 8802 1476 ) VIA23
      NEW M3 ( 8802 1476 ) ( * 2376 ) ;
    - n_gone ( u_d Y )
      + ROUTED M2 ( 8910 1800 ) ( 10260 * ) ;
    - n_rerouted ( u_a A )
      + ROUTED M2 ( 500 1368 ) ( 1242 * ) ;
    - n_clock ( u_e Y ) ( u_f A ) + USE CLOCK
      + ROUTED M2 ( 1242 2808 ) ( 4482 * ) ;
END NETS
END DESIGN
