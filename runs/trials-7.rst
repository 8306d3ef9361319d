Placement and touch-up trials before route-7
============================================

Two placements of one synthesis, floorplan and power grid (the stages of
commit ``33a659b``, rebuilt on a new machine), made side by side with
``make place FLOW_THREADS=7``: place-7a with ``FLOW_PLACE_ROUTABILITY=0`` (the
flow's setting), place-7b with 1. Two probes, neither part of the flow,
routed placed databases globally with ideal clocks (no tree yet) and the
flow's layers and adjustments:

- the global-route probe: reads the SDC, routes from scratch, times, counts
  the nets with pins on both sides of ``u_stage``;
- the route-session probe: the route session of ``flow/route_global.tcl``
  itself, with propagated clocks, the clock report and the gates taken out,
  so its fresh route and touch-up (TOUCH-UP) run as in the flow.

Their fresh routes of one database differ (place-7c: -128.0 ps and
1,312,948 um in the first, -151.7 ps and 1,320,073 um in the second), so
only figures of one probe are compared below. The global-route probe of
place-7a was stopped unfinished to free cores; place-7a went through the
route-session probe.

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
   global-route probe          not finished    no overflow
     wirelength                                1,346,780 um
     M6 use                                    17.55%
     worst setup (ideal)                       -266.8 ps
   make place wall time        36 min 20 s     37 min 39 s

The placer's estimate finds the congestion but can do little with it: the
hot tiles lie over and round ``u_stage``, where the wires cross the macro and
no cell can be inflated, so each iteration grew 0.2 to 0.3% of the cell
area, and place-7b read 28.1 ps worse than place-7a after detailed
placement; at global route there is no figure of place-7a from the same
probe. Routability mode stays off (``flow/flow.mk``); the option remains for
a floorplan where it has cells to move. In place-7b, 942 signal nets had pins
both east and west of ``u_stage`` within its height.

Touch-up on a fresh route
-------------------------

place-7a's database through the route session of ``flow/route_global.tcl``
at commit ``33a659b`` (one round), with ideal clocks and without the gates,
at 4 threads (53 min for the touch-up, with other runs on the machine)::

   fresh global route:   setup -220.5 ps, hold -14.8 ps, no overflow
   repair_design:        757 slew violations, 1,540 buffers in 756 nets,
                         218 resized; setup then -137.1 ps (247 endpoints)
   setup repair:         -137.1 -> +0.05 ps (239 resized, 41 buffers,
                         3 clones, 34 pin swaps) on the incremental routes
   hold repair:          1,078 endpoints, 1,014 hold buffers, +10.1 ps
   detailed placement:   max displacement 34.6 um
   incremental reroute:  22,829 nets, no overflow, no wrapped counter,
                         wirelength 1,343,667 -> 1,340,179 um
   after the touch-up:   setup -112.1 ps, hold +9.3 ps; 32 endpoints fail,
                         155 slew misses left (worst 294.9 ps at place46075/A)

The touch-up's steps run and its incremental reroute stays clean, but the
reroute of 22,829 nets laid some of them round the hot area again: setup
reached +0.05 ps on the incremental routes and read -112.1 ps after the
reroute. The worst path runs from ``u_payload_q`` ``head[0]`` through the
head's read mux and three wire buffers into ``u_stage`` ``wd_in[108]``
(an AO21x2 driving 24.1 fF at 154 ps of slew). Commit ``4368a4a`` lets the
touch-up run in rounds (``FLOW_ROUTE_TOUCHUP``); a second round is untried,
and route-7 runs one.

Staging SRAM facing east
------------------------

Trial place-7c: place-7a's synthesis with ``u_stage`` turned from R0 (pins
west) to MY (pins east) at the same place, every stage from the floorplan
on, ``make place FLOW_THREADS=3``, then both probes at 3 threads (the
route-session probe with one round of touch-up)::

                               place-7a (R0)   place-7c (MY)
   after detailed placement    -16.0 ps        -24.2 ps
                               TNS -81.5 ps    TNS -968.7 ps
   nets with pins west and     943             1,100
     east of u_stage
   route-session probe,        no overflow     no overflow
     fresh route
     wirelength                1,343,667 um    1,320,073 um
     M6 use                    17.67%          16.95%
     worst setup (ideal)       -220.5 ps       -151.7 ps
   global-route probe          not finished    -128.0 ps, 1,312,948 um,
                                               M6 16.93%
   touch-up, one round         -220.5 ->       -151.7 ->
                               -112.1 ps       -46.7 ps
     slew misses left          155             120
     failing endpoints left    32              21
     nets rerouted             22,829          22,893
     hold after                +9.3 ps         +9.7 ps
   make place wall time        36 min 20 s     43 min 18 s

``u_payload_q``'s head feeds three readers: ``u_stage``'s write data, the
forward link (``u_peer_tx``, east of ``u_stage``) and dispatch (east strip).
With ``u_stage``'s pins on its west edge, the head's read mux was drawn west
of the macro while the other readers stayed east (``u_payload_q`` cells
spread from x = 48.8 to 180.0 um at the 10th and 90th percentiles in
place-7a), and its worst path at global route ended in ``u_stage`` write data.
Facing east, more nets have pins on both sides of the macro within its
height, but the fresh route is 1.8% shorter, M6 is less used, the worst
setup is 68.8 ps better, and the worst path (-128.0 ps in the global-route
probe) runs from ``u_peer_tx`` ``head_ack`` to ``u_nsmap``
``excess_q[4]``, away from ``u_stage``. The floorplan now turns ``u_stage`` to
MY (``flow/macros.py``, ``doc/specification.rst``). The trial was judged at
global route with ideal clocks only: no tree, repair or detailed route has
run on it.

After its touch-up, place-7c's worst paths run from ``u_peer_tx``
``link_state[3]`` to ``u_nsmap`` ``excess_q[4]`` (-46.7 ps) and from
``u_payload_q`` ``head[0]`` into ``u_stage`` write data (-20.4 ps). The
congestion maps of the route-session probe after the touch-up, place-7a
(``u_stage`` facing west) and place-7c (facing east); the shading is the
guides' use of all layers:

.. image:: images/place-7a-congestion.png

.. image:: images/place-7c-congestion.png

In both, the hottest area is the channel between ``u_stage`` and the east
directory column and the area south-west of ``u_stage``; facing east, the
area west of the macro is cooler and the channel east of it hotter, where
its pins now lie.
