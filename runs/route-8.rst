route-8: u_stage facing east, from an empty build
=================================================

``make signoff FLOW_THREADS=12`` in a clean clone of commit ``3a46e1a`` with
an empty ``build/``, started at 05:48:43. It is the first run of the
floorplan with ``u_stage`` facing east (MY, commit ``f0b1481``) past global
routing, with one round of route touch-up. Two changes to the flow came in
while it ran, each pulled into the clone (``git pull``) before the stage
that reads it:

- commit ``e1fe9c2`` (pulled at 06:29, before scan stitching ended): the
  tree stage's setup repair works on the worst endpoint only and skips the
  last sizing pass (``-repair_tns 0 -skip_last_gasp``);
- commit ``670cd54`` (pulled at about 06:50): the setup repairs on global routes
  work through the worst 10% of the violating endpoints
  (``FLOW_ROUTE_REPAIR_TNS``). make reads its variables at the start, so the
  first make process was stopped at 07:30:37, right after the tree stage,
  and a second ``make signoff FLOW_THREADS=12`` took over; make's content
  keys kept every finished stage.

Commit ``2552cef`` (bench and scan shift checks, no stage input) was pulled
at about 08:05.

Why the repairs were bounded
----------------------------

On this machine a setup repair move takes about 2 s. Route-7's tree stage
spent 98 of its 127 min in the setup repair, and its repair session's setup
repair had run 45 min without finishing. A probe of route-7's tree database
(3 threads, timestamped) showed where the time goes::

   full repair          -229.1 -> -96.7 ps in the first 70 moves (4 min),
                        -91.4 ps after 3,020 moves (about 100 min);
                        end-point TNS -31,998 -> -1,775 ps
   worst endpoint only  -229.1 -> -87.7 ps in 8.5 min, TNS -4,906 ps,
   (-repair_tns 0        164 endpoints left
    -skip_last_gasp)

The TNS gained on placement estimates did not survive the first global
route in route-7 (-30,816 ps again after repair_design there), so the tree
stage now leaves it to the repair session.

Stage times
-----------

::

   synthesis                05:48:43 -> 05:50:58    2 min 15 s
   floorplan, power grid    -> 05:55:39             4 min 41 s
   global placement         -> 06:20:31             24 min 52 s
   detailed placement       -> 06:35:18             14 min 47 s
   scan stitching           -> 06:36:17             59 s
   clock tree               -> 07:29:10             53 min (tree 12 min,
                                                    setup repair 21, hold
                                                    repair 11)
   repair session           07:30:45 -> 08:39:38    69 min
   route session            08:39:38 -> 09:17:17    38 min
   detailed route           -> 10:15:20             58 min
   finishing, GDS           -> 10:25:46             10 min
   hand-off views, own      -> about 10:46          21 min
   checks
   signoff run              10:46 -> 12:42:54       1 h 57 min
   make signoff in all      05:48:43 -> 12:42:54    6 h 54 min (two make
                                                    processes, 312 min in
                                                    the second)

Placement and tree
------------------

Detailed placement read -24.2 ps of setup and -15.7 ps of hold at 50%
utilization (28,505 um2); route-7 read -16.0 and -15.2 ps with ``u_stage``
facing west. The tree stage read, at SS on placement estimates::

   before repair      setup -241.4 ps, hold -138.3 ps
   core_clk SS        582.5 / 596.4 / 755.7 ps, skew 173.3 ps (route-7: 85.1)
   port registers     up to 55.9 ps from the mean (limit 55.6)
   clock slew         44.7 ps, none over 75 ps
   setup repair       -199.9 -> -45.0 ps after repair_design (1,063 resized,
                      130 buffers, 28 removed; 49 endpoints left) in 21 min
   hold repair        4,618 endpoints, 5,065 hold buffers
   after the stage    setup -46.7 ps, hold +3.9 ps, 53% utilization
                      core_clk SS skew 229.5 ps, port registers 73.2 ps
                      from the mean

The skew comes from a few leaf nets east of ``u_stage``. The latest
registers (``u_migrate`` tail_slot at 755.7 ps, head_slot at 682.2 ps,
``u_peer_tx`` head and tail pointers at 663 ps) hang on side buffers whose
feed comes from a subtree west of the macro: ``clkbuf_5_16__f_core_clk_regs``
at (90.3, 181.4) um feeds ``clkbuf_leaf_45_core_clk_regs`` at (142.2,
201.7) um through four repeaters laid round the south end of ``u_stage``
(y = 158 um), 26 buffers from the port in all. With ``u_stage`` facing west
these registers stood west of it. The minimum arrival fell from 582.5 to
522.6 ps during the stage's repairs; the cause was not looked into.

Global route, repair session
----------------------------

::

   first route        overflow removed in 16 extra iterations; 28.77% of
                      the derated tracks used (M6 21.76%), 1,493,181 um
                      (route-7: 1,554,317), 12 min 28 s in the router
   at global route    setup -291.1 ps (sram_read, u_fwd_lo rd_out[33] to
                      u_nsmap any_match), hold -80.2 ps
     sram_in          -166.2 ps  u_stage wd_in[69]
     core_clk         -265.4 ps  u_payload_q dsp_data[69]
     port_out          -85.2 ps  peer_tx_epoch[10]
   repair_design      822 slew violations, 1,861 buffers in 821 nets,
                      254 resized; setup then -307.0 ps at 499 endpoints
   setup repair       49 of 499 endpoints: -307.0 -> -207.5 ps
                      (665 resized, 20 buffers, 1 clone; 45 endpoints
                      left, RSZ-0062)
   hold repair        347 endpoints, 311 hold buffers, +10.0 ps

The worst path at the first route starts at ``u_fwd_lo``'s read data
(``rd_out[33]``, 54.5 fF of wire): the NAND2 it drives takes 360.6 ps.
The ``u_stage`` write data, the worst path of every earlier run, is now
third.

Route session and touch-up
--------------------------

::

   fresh route        1,486,601 um, 8 min 37 s in the router
                      setup -228.1 ps, hold -3.4 ps
   repair_design      188 slew violations, 369 buffers, 19 resized;
                      setup then -92.4 ps at 338 endpoints
   setup repair       33 of 338 endpoints: -92.4 -> -26.0 ps (435 resized,
                      33 buffers, 69 pin swaps; 21 endpoints left)
   hold repair        54 endpoints, 59 hold buffers, +10.0 ps
   reroute            1,992 nets; no overflow, 28.75% used (M6 21.45%),
                      1,488,618 um
   after touch-up     setup -72.9 ps, hold +2.8 ps
     sram_read        -72.9 ps  u_nsmap any_match
     sram_in          -71.0 ps  u_stage wd_in[88]
     core_clk         -55.4 ps  u_payload_q dsp_data[472]
     port_in           -9.4 ps  u_tracker cpl_slot[1] gate enable
   clock arrivals     core_clk SS skew 237.5 ps, port registers 82.9 ps
                      from the mean; clock slew 114.5 ps at
                      clkbuf_repeat_13/A (u_peer_tx link_clk), 1 of
                      26,826 clock pins over 75 ps
   cells              89,360 cells and macros, 54% utilization

The gate (250 ps of setup, 100 ps of hold) passed, and detailed routing
started at about 09:45. Against the earlier gates: route-5 -191.5 ps and
-28.1 ps, route-6 -401.0 ps (stopped). The reroute of 1,992 nets took back
46.9 ps of the touch-up's gain.

Detailed route
--------------

Detailed routing ran from 09:17 to 10:15 (48 min 34 s in the router, 22.1
GB peak) and ended with no DRC violation and no antenna violation; 1,307,012
um of wire, 1,137,732 vias. On the routed database with extracted
parasitics::

   setup SS           -121.0 ps  u_fwd_lo read data to u_nsmap any_match
                                 (sram_read); u_stage wd_in[88] -75.3 ps;
                                 core_clk group -88.1 ps
   hold FF            -3.45 ps   u_fwd_lo wd_in[116], u_directory
                                 cpl4_range[0]
   core_clk SS        526.9 / 578.4 / 776.1 ps, skew 249.2 ps
   port registers     up to 114.8 ps from the mean at SS (limit 55.6)
   clock slew         122.7 ps at clkbuf_repeat_13/A, 2 of 26,826 clock pins
                      over 75 ps

.. image:: images/route-8-congestion.png

The congestion map of the route session's fresh route: no tile overflows.

Own checks
----------

``make signoff`` ran the own checks on the final database before the
sign-off command. Scan shift: all 17 chains pass, and no clock edge came
within ten core periods of a change of ``scan_en``. Layout: 53.3% of the
core (cells 14,478 um2, macros 16,056 um2), core aspect 1.500, SLVT 4.9%
(4,407 of 89,360). ``check-clocks`` fails: core_clk port registers up to
119.3 ps (SS) and 101.6 ps (FF) from the mean of all registers, clock slew
122.7 ps at SS at ``clkbuf_repeat_13/A``. Unknown states after reset and
the feed points pass, and every bad input is rejected.

.. image:: images/route-8.png

The routed block (``build/ote/final/ote.png``, reduced).

Sign-off
--------

``signoff run signoff/ote.toml --record`` on the GDS: SIGNOFF FAIL, 24 checks
pass, slack and clocks fail, electrical is open. The failures::

   slack       setup SS -121.0 ps (u_fwd_lo rd_out[62] to u_nsmap any_match),
               306 of 36,021 endpoints, 6.41 ns in all (route-5: -279.2 ps,
               842, 43.4 ns); hold FF -3.45 ps (4 endpoints), TT -0.73 ps (2),
               both modes; output setup passes
   electrical  slew: 544 pins over 120 ps at SS (worst place43078/A 288 ps),
               116 at TT, 106 at FF, both modes (route-5: 1,530, 750 ps)
   clocks      port registers up to 119.4 ps from the mean at SS (66 of 3,423
               over 55.6), 108.5 ps at TT, 101.6 ps at FF; clock slew passes

Two pending rows failed because nothing failed under them any more (output
setup and clock slew); they are removed. DRC, LVS, gate-level simulation
(with the new ``scan_out`` check of the bench on the final netlist), IR
drop, routing, parasitics and the rest pass. The command took 1 h 57 min,
with the landing checks running beside it for 37 min.
