Tree trials after route-6
=========================

Two trials of the clock tree stage alone (``make cts FLOW_THREADS=6``), each
in a clean clone given route-5's synthesis, floorplan, power grid, placement
and scan stages. Figures are the stage's own report after legalization and
before timing repair (placement estimates, SS unless named). Trial names go
on from the tree trials t1 to t7 of ``trials-4.rst``.

========  ============  ======  ======  ======  ======  =========  ======  =======
Trial     Commit        Min     Mean    Max     Skew    Port regs  Slew    Setup
                        (ps)    (ps)    (ps)    (ps)    from mean  (ps)    (ps)
========  ============  ======  ======  ======  ======  =========  ======  =======
route-4   ``35f904c``   573.3   612.0   638.8   65.6    37.5       47.1    -285.1
route-6   ``96c45e0``   691.4   762.9   805.2   113.7   67.8       40.5    -328.6
t8        ``41858e9``   635.0   689.5   755.2   120.2   68.8       47.1    -255.7
t9        ``119d49f``   670.6   689.5   755.2   84.6    68.6       41.8    -255.1
========  ============  ======  ======  ======  ======  =========  ======  =======

t8: the balancing keeps each clock's target from its first pass and rounds
counts down. The target stayed at 694.4 to 694.8 ps and the passes added
873, 319, 130, 31, 9, 1 and 0 buffers (route-6: eight passes of 312 to 938,
the target rising from 694.4 to 754.0 ps). The earliest 400 registers of its
tree database filled whole leaves (ten registers each), up to 60 ps below a
target that the balancing reported as met on every edge: those leaves share
a net with a repeater or side buffer whose branch is later, and the
balancing delays only edges into tree buffers and gates.

t9: the registers of every tree net that also drives a tree buffer get a
buffer of their own (14 nets). The earliest register moved from 635.0 to
670.6 ps; the mean and the latest did not move.
After its timing repair (36 min for the whole stage at 6 threads): setup
-91.4 ps (route-4's tree: -85.0), hold +10.0 ps with 5,787 hold buffers
(route-4: 5,561), skew 85.1 ps, port registers 68.2 ps from the mean,
87,349 cells and macros, 53% utilization.

The latest registers (up to 804 ps by the late arrival of one corner) are
whole subtrees of clock gates: ``u_payload_q`` entries' data clocks,
``u_tracker`` log 1 and ``u_peer_rx`` entries 12 to 15. They lie beyond the
99th percentile that sets the target, so nothing is balanced to them, and
the balancing can only add delay. Bringing them in needs their gates fed
from an earlier point of the tree, which no trial has tried. The worst
setup paths before repair are the enables of such gates (``u_payload_q``
entry data gates).
