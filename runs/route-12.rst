route-12: make signoff from an empty build with the second slew repair
=======================================================================

Route-12 is ``make signoff FLOW_THREADS=12`` in a clean clone of commit
``f7029dc`` with an empty build folder, on a new machine of the same kind
(15 cores, 48 GB). The flow was route-11's (the tree's wide nets split, the
global-route stage's slew repair on Steiner estimates) with one addition: a
second slew repair on the global routes after the hold repair, before
legalization and the reroute (``1412e9d``). The landing checks of ``f7029dc``
ran beside the placement stages at a lower priority (CI passed in 21 min).

Stage times
-----------

::

   synthesis                18:32:12 -> 18:33:13    1 min 1 s
   floorplan, power grid    -> 18:35:15             2 min 2 s
   global placement         -> 18:47:35             12 min 20 s
   detailed placement, scan -> 18:52:04             4 min 29 s
   clock tree               -> 19:05:08             13 min 4 s
   global route session     -> 19:33:33             28 min 25 s
   detailed route           -> 20:07:13             33 min 40 s (28 min 43 s
                                                    in the router, 22.0 GB
                                                    peak)
   ECO                      -> 20:12:44             5 min 31 s
   finishing, GDS           -> 20:16:46             4 min 2 s

From an empty build to the GDS took 1 h 44 min 34 s, against route-10's
3 h 49 min on the earlier machine at the same thread count.

When the finished database was read and showed eight pins over the 120 ps
transition limit (below), C0's stages, which had just started beside B0's
sign-off run and hand-off views, were to be stopped so that the next B0 run
got the cores. The stop reached the whole make process: B0's sign-off run,
its hand-off views and own checks ended with it at 20:18. B0's sign-off run
was started again by hand on the same database at the same commit
(``signoff run signoff/ote.toml --record -j 7``), and the own checks and
C0's stages were not run.

Placement and tree
------------------

::

   tree stage, before repair   setup -165.1 ps, hold -72.4 ps
   after repair                setup -10.6 ps, hold +7.4 ps
   core_clk port registers     32.1 ps from the mean at SS, 23.0 at FF
   clock slew                  45.5 ps at SS
   cells                       90,370 cells and macros, 31,121 um2, 54%

Global route
------------

One session, no overflow before or after the repairs::

   first route        27.60% of the tracks; setup -61.2 ps, hold -12.4 ps
   slew repair        885 violations at 80 ps, 1,558 buffers in 884 nets,
                      210 cells resized (Steiner estimates)
   setup repair       652 endpoints, the worst 10% worked: -61.3 -> +7.1 ps;
                      969 resized (685 flavour swaps), 148 buffers,
                      15 clones, 108 pin swaps
   hold repair        664 endpoints, 577 hold buffers, 27 resized
                      (-12.4 -> +10.0 ps)
   second slew repair 4 violations found, 6 buffers in 4 nets
   reroute            7,217 nets; 27.67% of the tracks, 1,438,254 um
   after reroute      setup +5.1 ps, hold +8.4 ps; clock slew 54.7 ps,
                      no clock pin over 75 ps
   electrical         91 pins over the flow's 80 ps target (worst 115.3 ps,
                      place37550/A on u_engine.fwd_data[35])

The second slew repair found 4 violations where the report after the
reroute found 91 pins over the target. A probe on the stage's database
(pin access and a fresh global route of the same netlist, 3 threads) read
place37550/A at 56.0 ps, against 115.3 ps on the stage's rerouted wires:
the net is driven by an AND2x2 with three loads, and the reroute after
legalization had detoured it. The pass before legalization thus came too
early. The next commit moves the slew repair after the reroute, in up to
two incremental passes that estimate every net on its rerouted wires
(``flow/route_global.tcl``, SLEW ON THE REROUTED NETS). The probe ran
that pass on the fresh route: 618 pins over 80 ps (worst 119.7 ps) before,
the repair found 156 nets and inserted 290 buffers, 450 nets were
rerouted, and 2 pins were over after the first pass (3 min 26 s at
3 threads).

Detailed route, ECO and finishing
---------------------------------

Detailed routing ended with no DRC and no antenna violation: 1,257,480 um
of wire and 1,148,237 vias. On the extracted wires::

   setup SS           -19.8 ps (u_migrate port_wdata[53])
   hold               +5.7 ps
   core_clk SS        port registers 35.0 ps from the mean at SS, 27.0
                      at FF (limit 55.6)
   clock slew         57.7 ps at SS, no clock pin over 75 ps

The flavour-swap ECO changed 243 cells (240 for setup, 3 for slew):
setup -19.8 -> +7.4 ps, hold +5.7 -> +4.8 ps. Its slew passes found 11 and
then 8 pins over 120 ps at SS, and the swaps reached three of them. The
ECO printed ``eco after slew: setup -1183.0 ps`` between its slew and hold
steps, and +7.4 ps after the hold step, which changed no cell; the value
between is not explained and is listed in ``doc/design_review.rst``.

Finishing read setup +7.39 ps and hold +4.80 ps, 92,674 cells and macros
(31,374 um2 with the macros, 55%), clock slew 57.7 ps at SS, and eight
pins over 120 ps::

   place37066/A     132.5 ps    place37078/A     122.8 ps
   place37550/A     129.0 ps    _083844_/A2      121.5 ps
   place37549/A     126.8 ps    place37130/A     120.8 ps
   _081990_/A2      123.5 ps    _070535_/Y       120.6 ps

.. image:: images/route-12.png

The finished block (``build/ote/final/ote.png``, reduced).

Sign-off
--------

``signoff run signoff/ote.toml --record -j 7`` ran from 20:19 to 21:44
(5,068 s) on the finished database, beside route-13's placement, tree and
global-route stages (12 threads) and a trial of the ECO stage (3 threads).
It ended SIGNOFF FAIL on two classes; the other 25 checks that judge
something passed::

   FAIL  electrical   slew/func/SS and slew/shift/SS: 8 pins over; worst
                      place37066/A 132.5 ps, place37550/A 129.0 ps
   FAIL  slack        setup/func/SS: -1.01 ps, ing_valid to
                      u_engine.u_ingress.g_slot[1].u_gate.u_icg/ENA; 1 of
                      38,712 endpoints
   PASS  clocks, power, ir, routing, drc, lvs, equiv, rtl, gatesim, bench,
         coverage, mutants (one survivor: port_ce stuck at 1 at u_stage's
         ce_in, as before), parasitics, corners, goals and the rest

   figures            hold +4.80 ps, cell area 15,065.2 um2, power
                      94.9 mW, wire 1,257,480 um

The setup miss is a port path. The flow's finishing stage read the same
path at +13.8 ps. The SDC counts port budgets from the register nearest the
mean clock arrival, picked when the SDC is read, and the flow's ECO and
finishing read the SDC before the routed parasitics, so they picked another
register than sign-off did. Read after the parasitics, the path reads
-0.2 ps in OpenROAD. The ECO, finishing and post-route repair now read the
SDC after the parasitics (``doc/implementation.rst``, Constraints after
routing); a trial of the ECO stage so ordered, on this routed database,
took the path to +26.4 ps and the worst setup to +7.4 ps with 245 swaps.

The run's figures went to the clone's ``runs/signoff.csv`` and are given
here only; the file in the repository holds route-13's
(``runs/route-13.rst``).

Verdict
-------

B0 from route-12 is not signed off: the electrical class (slew at SS) fails
for the second time after route-11, and setup misses by 1.0 ps on one port
path. Route-13 is the next ``make signoff`` with both causes addressed.
