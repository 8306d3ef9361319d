Placement and touch-up trials before route-7
============================================

Two placements of one synthesis, floorplan and power grid (the stages of
commit ``33a659b``, rebuilt on a new machine), made side by side with
``make place FLOW_THREADS=7``: place-7a with ``FLOW_PLACE_ROUTABILITY=0`` (the
flow's setting), place-7b with 1. Each placed database was then routed
globally by a probe at 4 threads with the flow's layers and adjustments and
ideal clocks (no tree yet), and place-7a's also went through the route
session's touch-up (``flow/route_global.tcl``, TOUCH-UP) with the gates left
out and ideal clocks, to see the touch-up's steps run before a full run
relied on them. The probes are not part of the flow; the figures are theirs.

Routability mode
----------------

::

   place-7b, global placement in routability mode (8 iterations):
     weighted routing congestion 1.1922, 1.1886, 1.1777, 1.1759, 1.1735,
     1.1761, 1.1732, 1.1751 (target 1.01, not reached: GPL-0089, reverted
     to the snapshot at 1.1735)
     inflated area per iteration 19.1 to 34.9 um2 (0.15 to 0.28%)

                               place-7a        place-7b
   after detailed placement    -16.0 ps        -44.1 ps
     (SS, ideal clocks)        TNS -81.5 ps    TNS -639.0 ps
   design area                 28,531 um2      28,508 um2 (50%)
   global route, from scratch  no overflow     no overflow
     wirelength                1,343,667 um    1,346,780 um
     M6 use                    17.67%          17.55%
     worst setup (ideal)       -220.5 ps       -266.8 ps
   make place wall time        36 min 20 s     37 min 39 s

The placer's estimate finds the congestion but can do little with it: the
hot tiles lie over and round ``u_stage``, where the wires cross the macro and
no cell can be inflated, so each iteration grew 0.2 to 0.3% of the cell
area. Routability mode stays off (``flow/flow.mk``); the option remains for
a floorplan where it has cells to move. In place-7b, 942 signal nets had pins
both east and west of ``u_stage`` within its height.
