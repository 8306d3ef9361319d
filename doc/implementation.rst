Implementation
==============

The flow under ``make`` takes ``ote`` from the RTL to GDS in stages, each
with its own database under ``build/ote``: synthesis, floorplan, power grid,
global and detailed placement, scan stitching, clock tree, global route with
repair, detailed route, post-route repair (off by default), the flavour-swap ECO, finishing
and the hand-off views. A stage reruns only when the content of its inputs
changes. This note gives the margins and targets that the repairs work to,
and where each comes from. The settings themselves are in ``flow/flow.mk``
and ``flow/backend.mk``.

Margins
-------

The base revision B0 signs off at 120 ps of transition and 5 ps of hold
uncertainty. The late ECO revision C0 runs on B0's routed database with the
tree frozen, at most 5% of the instances added or resized, 80 ps of
transition and 10 ps of hold uncertainty. The repairs of B0 therefore leave
room for C0, and they leave room for what each later stage loses.

======================  ==========  ===============================================
Setting                 Value       Derivation
======================  ==========  ===============================================
Setup margin at         75 ps       Route-8 read -46.7 ps at SS after the tree stage
placement and after                 (placement estimates, propagated clocks) and
the tree                            -121.0 ps on the routed wires, a loss of 74.3 ps.
Setup margin on the     50 ps       Route-8 read -72.9 ps at SS on the global routes
global routes                       after repair and -121.0 ps routed, a loss of
                                    48.1 ps.
Transition of data      80 ps       C0's limit. Route-8 left 544 pins over 120 ps
nets in every repair                after routing, and each pin that B0 leaves over
                                    80 ps is a change that C0 must make.
Transition of clock     75 ps       DR-15: C0 may not touch the tree, so the base
pins                                tree meets C0's limit with room at SS.
Hold margin             10 ps       C0 adds 5 ps of hold uncertainty. Route-8
                                    repaired to 10 ps on the global routes and read
                                    -3.45 ps routed, so the post-route repair sets
                                    what C0 inherits (see below).
======================  ==========  ===============================================

The setup margins are upper bounds of what each step loses. The worst
routed paths of route-8 started at SRAM read data and ran far in the cycle of
the access (``u_fwd_lo`` read data into the namespace compare, the
``u_stage`` write data), and the RTL now registers those boundaries beside
the macros.

Route-10, the first routed run of the post-freeze RTL on the revised
floorplan, measured the losses again at SS:

====================================  ==========  ==========  ==========
Step                                  Before      After       Loss
====================================  ==========  ==========  ==========
Tree stage to the first global route  -9.8 ps     -76.9 ps    67.1 ps
Global routes after repair to the     -4.1 ps     -26.1 ps    22.0 ps
routed wires
====================================  ==========  ==========  ==========

Both stay inside the margins, and the flavour-swap ECO took the routed
-26.1 ps to +8.0 ps. The margins are kept, since one run is a single sample
and the tree stage's loss came within 8 ps of its margin.

The placement's setup repair works through 10% of the endpoints under the
margin after the worst, and the tree stage's through the worst endpoint only.
A full repair to 75 ps on placement estimates would take hours, and most of
its work does not survive the first global route (route-7's tree stage: TNS
-31,998 to -1,775 ps in 98 min, back to -30,816 ps at the first route).

The flow's transition target is set in the repair stages only, with
``set_max_transition`` on the design after the SDC is read. The SDC and the
hand-off views keep the specification's 120 ps.

Hold room for C0
----------------

C0 repairs every hold endpoint whose B0 slack is under 5 ps at SS or FF, at
most 5% of B0's instances in all (about 4,500 of about 89,000). The
post-route repair stage counts these endpoints on each routed run and
reports the count, so that B0's hold margin can be set from it. On route-8's
routed database it counted 30 (``runs/repair-8.rst``), far inside that
budget even if each took several cells, so B0's hold margin stays at 10 ps
until a routed run of this flow gives a larger count. On route-10's finished
database the worst hold slack was +5.3 ps at SS and FF after the ECO, so no
endpoint lay within 5 ps of the limit. C0's ECO, at 10 ps of uncertainty,
started from +0.3 ps and brought 126 endpoints to its own 5 ps margin with
127 flavour swaps (``runs/c0-10.rst``).

Clock tree
----------

The tree stage builds the tree with the tool's builder and then corrects it
(``flow/cts.tcl``): clock edges across a macro go round it, loads across a
macro are fed from a buffer on their own side, long edges get repeaters,
registers on nets that also feed the tree get a buffer of their own, a net
that drives more than 12 tree buffers is split under copies of its driver,
and the subtrees are balanced from the port down. Each correction was measured by
leaving it out on the revised floorplan (``runs/trials-9.rst``), and those
that no longer paid were removed. Every correction can be left out by name in a trial
(``FLOW_CTS_OMIT``), and ``FLOW_CTS_TREE_ONLY`` ends a trial after the tree,
before any repair. After the tree every repair keeps off the cells that
drive clock nets and off those nets: a trial on route-8's placement showed
the tree stage's setup repair making 27 tree cells SLVT, which took the
core_clk skew after the tree from 60.4 to 112.8 ps. With the tree frozen the
repairs leave out their pass over the critical cells' flavours, which
otherwise stalled.

Global route
------------

The design is routed once. Repair works on those routes, and the
incremental router reroutes only the nets that the repair changed. A second
route from scratch runs only where the incremental router's usage counters
wrap (``GRT-0228``, ``GRT-0229``): the session then writes its database and
the next session routes it again and goes on with the remaining steps.
Route-8 routed twice and touched up its repair on the second route. That
cost 38 min, and the touch-up's reroute took back 46.9 ps of its own gain.

The slew repair on the global routes estimates the nets that it changes on
their Steiner trees, and the incremental router routes them only when the
setup repair that follows asks for their parasitics. On route-11's tree
database the slew repair took 38 s that way against 21.5 min with every
changed net routed at once, for about the same number of buffers (1,558 and
1,672). The setup repair keeps the routed parasitics: run on Steiner
estimates as well, it reached +7.0 ps on its own figures, and the routes
then read -7.2 ps. With the slew repair on Steiner estimates and the setup
repair on routed parasitics, the routes read +5.1 ps of setup and +8.4 ps
of hold, as with every net routed as it changed (+5.1 and +7.6 ps;
``runs/route-11.rst``).

Some nets still read far more on their final routes. On route-11's routes
93 pins read over 80 ps after the stage (worst 111.5 ps), and in its
finished database four pins of such nets stood over the 120 ps limit at SS,
which the flavour-swap ECO cannot reach. Route-12 added a second slew repair
on the global routes after the hold repair, before legalization and the
reroute. It found 4 violations, yet after the reroute 91 pins read over
80 ps (worst 115.3 ps), and after detailed routing eight stood over 120 ps
at SS (worst 132.5 ps). A probe showed the cause: the reroute after
legalization detours some nets. The worst of them, an AND2x2 driving
``u_engine.fwd_data[35]`` to three loads, read 115.3 ps on the rerouted
wires and 56.0 ps when the same netlist was routed afresh
(``runs/route-12.rst``). The stage therefore ends with up to two slew
passes after the reroute (``FLOW_ROUTE_SLEW_PASSES``). Each one estimates
every net on its rerouted wires and, where a pin is still over the target,
repairs slew in a new incremental session, legalizes and reroutes the
changed nets. On a fresh route of route-12's netlist the first pass took
618 pins over 80 ps down to 2 in 3.4 minutes at 3 threads.

Constraints after routing
-------------------------

The SDC's port budgets count from the register nearest the mean clock
arrival, which the SDC picks when it is read (``at_mean_arrival`` in the
sign-off command's SDC helper). Sign-off reads the SDC after the extracted
wires, one corner to a session. The ECO, finishing and the post-route repair
therefore read the routed parasitics first and the SDC after them. With the
SDC read first, on route-12's routed database the choice fell on another
register, and the path from ``ing_valid`` to the clock gate of ingress slot 1
read +13.8 ps, where sign-off read -1.0 ps. Read after the parasitics, it read
-0.2 ps, and the ECO then took it to +26.4 ps (a trial of the ECO stage on
that database, 3 threads). The placement, tree and global-route
stages still read the SDC before their parasitics: the global router needs
the clocks to find the clock nets, and their port paths are judged again
by the ECO.

The C0 revision
---------------

C0 starts from a copy of B0's finished database and its parasitics
(``flow/c0.mk``). Its size-and-buffer stage (``flow/route_repair.tcl``)
repairs slew to C0's 80 ps, then setup, then hold at C0's 10 ps of
uncertainty with a 5 ps margin, on the extracted parasitics of the nets
that it does not change and on Steiner estimates of those that it does.
The incremental route of the changed nets alone stopped on pins without
access points at untouched nets (``runs/repair-9.rst``), so the stage takes
out the wires of every signal net and routes the whole design again on its
guides. The flavour-swap ECO follows, then fill and GDS.

The clock nets, and the unchanged nets kept for slew (below), are held
fixed through that route. Each is routed with a wire that opens with a
one-point ``FIXED`` path, which the router reads as a fixed net, and gets
its own wire back afterwards. The router's passes near violations rip up
fixed nets too, so the stage runs the router's schedule pass by pass with
those passes run around violations instead. ``flow/check_wires.py`` fails on
any change to a clock net, listed as rerouted or not. A changed cell under a
held M2 wire can leave the router no way to its pins, so while the changed
cells are legalized every M2 shape of a held wire, widened by one M2 pitch
along the row, is a placement blockage (``FLOW_REPAIR_HELD_CLEARANCE``), and
the nets kept for slew are chosen before that legalization. In route-16 the
route held 4,495 clock nets and 2,733 kept nets, changed no clock net and
ended with no violation by the router's count (``runs/route-16.rst``); in
route-15, without the blockages, it ended with 12 M2 shorts, each over a
buffer that the repair had added under a held wire. At release 1.0 only the
clock nets kept their wires, and the router's passes around violations
re-laid some of them: route-14's C0 read ``nets rerouted: 93788 (all 93627
router 161)``, 161 clock nets laid anew that the wire check then skipped.

The router does not apply the corner-spacing rule between a wire that it
lays and a held one: sign-off's routing check, which reads every net as
routed, found 12 corner spacings in route-16's C0, each between a held wire
and a new one, where the router's own count had been 0. So after the route
the stage runs the router's checker (``drt::check_drc``) over the die, with
tiles of 14 and of 19 um, since a tile's edge makes markers of its own (548
markers on route-16's database with its own gcells; the 12 were the only
ones that both tilings found). Each marker that both find and that has a net
laid anew sends that net to another round of the route, which takes out its
wires and routes it again. A net kept for slew in the marker is released
with it: it loses its wires and is no longer held, so the router sees both.
A clock net keeps its wires, and the round puts a routing obstruction on
the clock wire's corner, as wide on each side as the layer's corner spacing
(``FLOW_REPAIR_SPACING_KEEPOUT``). Routing the listed nets again without
these two measures brought 6 of 14 back to the same corners.

A marker that comes back unchanged from a round cannot be moved by routing
its new net again: in route-17 the one left lay between a held clock via
and the M2 shape of a scan flop's SE pin, which the router reads as fixed
on both sides, and the new wire of that pin's net (``net60970``) ended
short of the pin's corner, where its B0 wire had run over it. So a net laid
anew in such a marker takes back its wires of the start database (B0's),
when the repair did not change it and it joins the same pins of the same
cells, each with the same master, place and orientation: those wires are
legal against every held clock wire, since the clock nets keep exactly B0's
wires. The next round copies them entry for entry (a copy that differs
stops the stage) and holds the net from then on; the router rips up and
routes again the nets laid anew that they cross. On route-17's database
that round re-laid the 8 nets that ``net60970``'s B0 wires crossed, ended
with no violation, and the checker then found no marker (trial 2 in
``runs/route-18.rst``). In route-20, C0 built with it from an empty
build, the rounds ended with no marker and sign-off's routing check
found no violation (``runs/route-20.rst``). The
rounds end when no marker with a net laid anew is left, when every marker
left came back unchanged and none of its nets can take back its wires, or
after ``FLOW_REPAIR_SPACING_ROUNDS``.

On route-13's database (``runs/c0-12.rst``) the stage added 2,072 cells and
resized 136, and 846 pins were over 80 ps at SS after its route, against
5,303 before it. Most of them were not on nets that the repair had changed:
713 were on unchanged nets that had read 72 to 80 ps before the route, and
their new wires took them over the limit. The ECO's swaps took the count to
45, and sign-off read 39 pins over 80 ps at SS (worst 87.1 ps), none at TT
or FF. The pins left are those that swaps cannot reach: single-drive scan
flops (``SDFHx1``) whose QN also feeds the next flop's scan input, where a
faster flavour would take the shift path's hold room, and SLVT gates whose
load needs a larger size.

An unchanged signal net with a pin over 72 ps at SS keeps its wires
through that route, as the clock nets do (``FLOW_REPAIR_KEEP_SLEW``), so
that the route moves only nets with room under the limit. In route-16 the
route left 537 pins over 80 ps at SS, against 846 in c0-12, and the ECO's
swaps left 66. Such a net still moves with the new wires laid beside it,
and the resizer judges a net from its Steiner tree with the kit's layer
RC, which can read far below the extracted wire (``wire59868/A``: 27.4 ps
estimated, 98.2 ps extracted, 85 um from a ``BUFx3``). In route-17 the
ECO's swaps left 43 pins at sign-off (route-20: the same 43, worst 109.3 ps): 36 on kept nets, up to 8.7 ps above
their reading before the route and 31 of them from 77 ps or more, 21 of
those 36 on six single-drive scan flops' QN; 5 on two nets that the repair
had changed and estimated (worst ``wire62554/A``, 109.3 ps, on
``u_engine.fwd_data[17]``, 73.7 um of wire for a 28.1 um box); 2 on a net
laid anew (``runs/route-17.rst``; the readings before the route and the
wire lengths in ``runs/route-18.rst``).

So the repair, before its setup and hold repairs, gives the driver of each
unchanged net with a pin over ``FLOW_REPAIR_SIZE_ABOVE`` (80 ps, the
target) at SS on its extracted parasitics the smallest larger size, its own
flavour first, under which the net's pins read 5 ps below the limit and no
input net of the driver is pushed over it (``FLOW_REPAIR_SIZE_MARGIN``);
the net keeps its extracted parasitics while the driver changes, since
they belong to its wires. A driver that has no such size, or whose master
the frozen tree keeps (a scan flop), drives a ``BUFx3`` placed at its pin
(``FLOW_REPAIR_SIZE_BUFFER``). On C0's start that sizes six drivers
(``BUFx3`` and ``BUFx6f`` to larger buffers) and buffers none. From 77 ps it
sized 610 drivers and buffered 235 scan flops, keeping 1,839 nets for slew
instead of 2,727, and the route of route-18 did not converge: after three
attempts, two stopped on pins without access points, it stood at 65
violations after 28 passes and was stopped (``runs/route-18.rst``).

A resize stage can follow on the routed database (``flow/backend.mk``,
RESIZE; ``C0_RESIZE``, off): on the parasitics that the stage's report
extracted, each net with a pin over 80 ps at SS gets the smallest larger
size of its driver in the same way, without buffers; the resized cells are
legalized with every other cell held and the held M2 wires blocked, the
incremental global route gives their nets new guides, pin access is found
again, and their nets are routed in rounds as above. On route-17's routed
database it sized 154 drivers and the ECO after it left 33 pins over 80 ps
against 44; the ``fwd_data`` pins were gone, but 12 of the 33 were on nets
that it had sized or moved, whose new wires came out slower than the old
ones that the sizing had been judged on. It is therefore off.

The held route costs setup as well: -10.7 ps at SS after it in route-16 and
-9.7 ps in route-17, which the ECO took to +6.5 and +6.2 ps, so C0's stage
keeps a result up to 25 ps below its start (``C0_REPAIR_TOLERANCE``).
