route-7: from an empty build on a new machine, with the route touch-up
=======================================================================

``make signoff FLOW_THREADS=12`` in a clean clone of commit ``33a659b`` with
an empty ``build/``, started at 00:04:53. At 01:05, while the clock tree
stage ran, the clone was brought to commit ``47c623e`` (``git pull``): that
changes only ``flow/route_global.tcl`` (the touch-up in rounds) and the
comments and default of ``FLOW_ROUTE_TOUCHUP`` in ``flow/backend.mk``. make
had read its variables at the start, so the run uses one round of
touch-up, the default at ``47c623e`` as well; no stage before global
routing reads the changed file. It is the flow's tree of trial t9 and
``u_stage`` facing west (R0); the floorplan at ``f0b1481`` turns it east
(trial place-7c, ``trials-7.rst``), and that has not been run past global
routing.

Stage times (file times in the build)::

   synthesis                00:04:53 -> 00:06:29    1 min 36 s
   floorplan, power grid    -> 00:08:47             2 min 18 s
   global placement         -> 00:29:36             20 min 49 s
   detailed placement       -> 00:43:06             13 min 30 s
   scan stitching           -> 00:43:48             42 s
   clock tree               -> 02:50:44             2 h 7 min; the tree
                                                    10 min, setup repair
                                                    98 min (00:56 -> 02:34)

Placement and tree
------------------

Detailed placement read -15.97 ps of setup and -15.22 ps of hold at 50%
utilization (28,531 um2), the same as place-7a at 7 threads. The tree and
its repair match trial t9 (``trials-6.rst``) figure for figure::

   core_clk SS, all registers   670.5 / 690.8 / 755.6 ps, skew 85.1 ps
   core_clk SS, port registers  up to 68.2 ps from the mean (limit 55.6)
   clock slew at SS             41.8 ps, none over 75 ps
   setup repair                 -229.1 -> -91.4 ps (815 resized, 118 buffers,
                                57 removed, 9 clones; RSZ-0062, 35 endpoints)
   hold repair                  4,756 endpoints, 5,787 hold buffers, +10.0 ps
   after the stage              setup -91.8 ps, hold +8.0 ps, 87,349 cells
                                and macros, 53% utilization

The setup repair of the tree stage took 98 min here against 58 min in
route-6 at 8 threads, with the same result as t9's stage (36 min in all at
6 threads on the earlier machine).

Global route, repair session
----------------------------

The repair session started at 02:52. Pin access and the first route took
28 min; the route left no overflow::

   first route:       no overflow, 29.91% of the derated tracks used
                      (M6 22.15%), 1,554,317 um
   at global route:   setup -410.6 ps, hold -79.4 ps   (route-6: -421.1 and
                      -84.0; route-5: -339.2 and -97.9)
     sram_in          -410.6 ps  u_stage wd_in[81]
     sram_read        -198.3 ps  u_nsmap winner[29]
     core_clk         -196.4 ps  u_peer_tx peer_tx_data[153]
     port_out         -100.8 ps  peer_tx_data[31]
     port_in           -41.1 ps  peer_tx_valid
   repair_design      03:20 -> 03:48: 986 slew violations, 2,063 buffers in
                      986 nets, 300 resized; setup then -331.7 ps at
                      970 endpoints
   setup repair       from 03:48; stopped at 04:33 (45 min) before it
                      printed a figure past its first row

The worst path at global route ends in ``u_stage`` write data again, as in
route-5 and route-6: the path that trial place-7c takes away by turning
``u_stage`` east (``trials-7.rst``).

The run was stopped there at 04:33, so that the session's work could land
in its time: no repaired database, no route session, touch-up, detailed
route or sign-off. The congestion map is drawn by the route session and was
not drawn; the first route's table is above. The touch-up has therefore not run with a clock tree;
its only figures are the probe's with ideal clocks (``trials-7.rst``).

Wall time from an empty build, as far as it went: 38 min to scan
stitching, 2 h 7 min for the tree stage, and over 1 h 41 min in the repair
session, on 12 threads with trials beside it on the other cores.
