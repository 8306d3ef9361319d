route-20: B0 and C0 from an empty build at one commit, both signed
==================================================================

Route-20 builds both revisions as the tree builds them at ``6089827`` and
signs each with ``--record``. It ran in a clean clone of main with an empty
build folder, in one step: ``make signoff FLOW_THREADS=12`` from 03:59:20.
That builds B0 from the RTL to GDS, then side by side B0's sign-off run,
B0's hand-off views and own checks, and C0 (its size-and-buffer stage on a
copy of B0's finished database, ECO, finishing, hand-off views, own checks
and sign-off run). Nothing else ran on the machine.

B0's stages read the same content as at ``f930364``, where route-15 built
them; C0's stages are those of ``2ee0213``, where route-19 built C0 on
route-15's B0 (``route-18.rst``). Since route-17, the last full sign-off of
C0, commits ``9c9ddf5``, ``80ea69c``, ``c17acfd`` and ``2ee0213`` changed
C0's size-and-buffer stage: a net laid anew in a corner-spacing marker that
comes back unchanged from a round takes back its B0 wires, the drivers of
unchanged nets over 80 ps on their extracted wires are sized first, and a
resize stage for the routed database is in the tree, off. Since route-15,
the bench's ``+test=fab_reset`` has the four trials of bad accesses in the
reset hold (``6089827``), which had had no netlist run.

B0: stage times
---------------

::

   synthesis                03:59:20 -> 04:00:18    58 s
   floorplan, power grid    -> 04:01:58             1 min 40 s
   global placement         -> 04:13:20             11 min 22 s
   detailed placement, scan -> 04:18:13             4 min 53 s
   clock tree               -> 04:34:29             16 min 16 s
   global route session     -> 05:12:49             38 min 20 s
   detailed route           -> 05:45:45             32 min 56 s
   ECO                      -> 05:49:20             3 min 35 s
   finishing, GDS           -> 05:53:21             4 min 1 s

From an empty build to B0's GDS took 1 h 54 min (route-15: 1 h 49 min).

B0: layout
----------

Every figure that B0's stages print is route-15's (``route-15.rst``):
synthesis 63,428 cells; the global route's slew passes left 90 and then 2
pins over the targets, worst setup -15.6 ps and hold +6.9 ps; the detailed
route ended with no DRC and no antenna violation (1,162,286 vias), at setup
-53.9 ps; the flavour-swap ECO::

   eco after clock: setup -58.0 ps, hold 1.8 ps, 7 changes
   eco after setup: setup 6.8 ps, hold 1.8 ps, 361 changes
   eco slew pass 1: 0 pins over the limit
   eco after hold: setup 6.8 ps, hold 5.1 ps, 373 changes
   eco flavours after: R 41719 L 55773 SL 4865 of 102374 instances
   eco accepted: setup -53.9 -> 6.8 ps, hold 1.8 -> 5.1 ps

and finishing read setup +6.76 ps and hold +5.06 ps, 93,692 cells and
macros, clock slew 54.1 ps at SS.

.. image:: images/route-20.png

B0's finished block (``build/ote/final/ote.png``, reduced).

B0: sign-off
------------

``signoff run signoff/ote.toml --record -j 7``, from 05:53 to 07:37
(104 min, beside C0's stage)::

   SIGNOFF OPEN ote (not signed off): 26 passed; open: goals; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup       +6.76 ps SS, +180.7 ps TT, +250.8 ps FF (func, the worst
               of register and output paths); shift mode +3.91 ns SS
   hold        +5.05 ps FF, +8.70 ps TT, +18.34 ps SS, both modes
   electrical  no pin over 120 ps at any corner (worst _082733_/B
               112.5 ps at SS)
   port skew   33.3 ps at SS (limit 55.6), 28.9 ps at FF; fab_clk 5.5 ps
   IR drop     1.13% on VDD, 1.19% on VSS; power 98.3 mW at TT on the
               workload run
   routing     0 violations, 0 shorts, 0 of 96,704 signal nets open
   equiv       18,228 of 18,228 registers and 1,416 outputs proved equal
   gatesim     20 of 20: every test from four starts on the synthesised
               and the final netlist, +test=fab_reset with its four
               reset-hold trials included
   mutants     29 of 30, 19 of 20 in control logic (survivors 24 and 101,
               as listed in doc/verification.rst)
   coverage    99.6% of lines, 98.7% of branches
   goals       fail bench_cmd_per_kcycle: 978 (at least 1000) [open]
               fail bench_cpl_per_kcycle: 978 (at least 1000) [open]

The only open item is the throughput with ranges in random order over the
banks, listed in ``signoff/pending``. The lock check is not applicable in
the clone, which has no copy of the specification's lock beside it; the
record check wrote 22 figures to the clone's ``runs/signoff.csv`` without
comparing them, and they equal the figures that main holds for ``ote``, so
that file's B0 rows are unchanged.

B0: own checks and views
------------------------

``own checks failed: none``, with route-15's figures: 17 chains shift
(18,223 flops); utilization 54.5% (cells 15,200 um2, macros 16,056 um2),
core aspect 1.500, die aspect 1.489, SLVT 5.2% (4,865 of 93,692); core_clk
port registers within 33.3 ps of the mean at SS and 28.9 ps at FF, fab_clk
within 5.5 and 2.7 ps; clock slew 54.1 ps at SS; unknown states after reset,
core reset gating, the bridge hold-off (7,203 cases, worst margin
0.556 ns), power sources and lanes pass, and every bad input is rejected.
``make handoff`` wrote GDS, LEF, ``ote_ss.lib`` and ``ote_ff.lib`` (each
in a session of its own corner), netlist, SPEF and both modes' SDCs.

C0: the size-and-buffer stage
-----------------------------

The stage ran from 05:53:28 to 07:34:37 (1 h 41 min, at a lower priority
beside B0's sign-off run; route-19 alone: 1 h 12 min). Its repair read as
in route-19::

   slew: 1929 added, 130 resized, 0 removed; setup -2.3 ps, hold -18.7 ps
   drivers on extracted wires: 6 sized and 0 buffered of 6 nets over 80 ps at ss
   hold: 133 added, 0 resized, 0 removed; setup 0.0 ps, hold 5.0 ps
   2727 unchanged nets to keep their wires, from 15096 pins over 72 ps at ss
   legalized with 93539 cells held, 2145 changed cells moved, 0 changed cells over a held M2 shape

Round 0 routed every signal net with the 4,495 clock nets and the 2,727
kept nets held (06:10 to 06:55, one attempt); round 1 routed the 26 nets of
its 14 markers again (to 07:08); the one marker left was route-17's corner
spacing between ``clknet_1_0__leaf_u_engine.u_nsmap.g_entry[9].count_clk``
and ``net60970`` at 67.379 113.994 um, so round 2 gave ``net60970`` its B0
wires (to 07:24), after which the checker found no marker. The stage's
report::

   cells by reason (added, resized, removed)
     slew       1929    130      0
     extracted      0      6      0
     setup         0      0      0
     hold        133      0      0
   nets rerouted: 91409 (all 91368 spacing 14 router 15 released 12), route attempts 3
   unchanged signal nets that kept their wires for slew: 2715
   nets given their wires of the start after a spacing round: 1 (net60970)
   clock nets held fixed through the route: 4495, changed: 0
   violations after detailed route: 0
   corner when         setup    setup TNS   ends       hold   >120 ps   >80 ps
   ss     after         -9.7        -36.2     12       18.8        0      593
   tt     after        184.8          0.0      0        9.1        0        1
   ff     after        255.5          0.0      0        4.2        0        0
   wire check: PASS (clock nets kept exactly 4497, changed 0)

The ECO (to 07:38) and finishing (to 07:43) repeated route-19's figures::

   eco slew pass 1: 595 pins over the limit
   eco slew pass 2: 44 pins over the limit
   eco changes by step: setup 134 slew 192 hold 12; 335 cells changed
   eco accepted: setup -9.7 -> 6.2 ps, hold 4.2 -> 5.0 ps
   worst slack max 6.16
   worst slack min 5.00
   instances: 95754 cells and macros, 805899 taps and fill
   clock pins over 75 ps at ss: 0 of 27633
   clock slew at ss: 52.8 ps at clkbuf_3_4__f_u_engine.u_peer_tx.recall_clk/A

``build/ote_c0/final/electrical.rpt`` lists 43 pins over 80 ps at SS, the
worst ``wire62554/A`` at 109.26 ps. ``make c0-handoff`` wrote C0's views by
07:47.

.. image:: images/route-20-c0.png

C0's finished block (``build/ote_c0/final/ote.png``, reduced).

C0: own checks and sign-off
---------------------------

``make signoff-own-c0``: ``own checks of C0 failed: none``: 17 chains shift
(18,223 flops); utilization 54.9% (cells 15,397 um2), core aspect 1.500,
die aspect 1.489, SLVT 5.9% (5,610 of 95,754); core_clk port registers
within 33.4 ps of the mean at SS and 29.0 ps at FF, fab_clk within 5.3 and
2.7 ps; clock slew 52.8 ps at SS; hold buffers 3.55% of the standard-cell
area (5,550 cells, 545.8 um2; B0 3.50%); every bad input is rejected.

``signoff run signoff/ote_c0.toml --record -j 7 -D b0_instances=93692``,
from 07:46 to 09:39 (113 min)::

   SIGNOFF OPEN ote_c0 (not signed off): 26 passed; open: electrical,
   goals; not applicable: lock, antenna, rebuilt, levels, faults, record

   setup       +6.16 ps SS, +184.8 ps TT, +255.5 ps FF (func, the worst
               of register and output paths); shift mode +3.92 ns SS
   hold        +5.00 ps FF, +9.14 ps TT, +18.79 ps SS at 10 ps of
               uncertainty, both modes
   routing     0 violations, 0 shorts, 0 of 98,766 signal nets open
   frozen      clock_tree, logic, ports, pins, pin order, outline, M8, V8
               and M9: 0 changes; 2,062 cells added, 461 resized, 84
               moved, 0 removed
   ECO size    2.69% of B0's 93,692 instances (at most 5)
   electrical  slew/func/SS and slew/shift/SS: 43 pins over 80 ps, worst
               wire62554/A 109.3 ps, _083174_/A2 97.6 ps [open];
               slew at TT: 1 pin over, wire62554/A 83.0 ps [open]; none
               at FF (worst 74.2 ps); capacitance passes
   port skew   33.4 ps at SS (limit 55.6), 29.0 ps at FF; clock skew
               57.3 ps
   IR drop     1.13% on VDD, 1.19% on VSS; power 98.5 mW at TT on the
               workload run
   drc, lvs,   pass; equivalence of 18,228 registers; gatesim 20 of 20
   equiv       (+test=fab_reset with its reset-hold trials included)
   goals       978 and 978 per 1,000 cycles [open], as B0

Both open items stand in ``signoff/pending``: the slew row, whose figures
this run repeats (route-17's and route-19's 43 pins, worst 109.3 ps), and
the throughput rows. Routing passes with no row for it: route-17's corner
spacing between ``net60970`` and a held clock via is gone, since that net
now takes back its B0 wires. The record check wrote 23 figures to the
clone's ``runs/signoff.csv`` without comparing them; they equal the figures
that main holds for ``ote_c0`` (route-17's), so that file is unchanged.

``make signoff`` ended with status 0 at 09:39:17: 5 h 40 min from an empty
build for both revisions with their views, own checks and sign-off runs.

Noticed
-------

- The ECO's log again reads ``eco after slew: setup -1606.6 ps`` while its
  acceptance reads +6.2 ps; not looked into.
- Both sign-off runs name the lock check not applicable, since the clone
  has no copy of the specification's lock beside it.
- B0's sign-off run took 104 min beside C0's stage (route-15 alone: 86
  min), and C0's 113 min beside C0's own checks (route-17: 85 min).

Not run
-------

``signoff run --release`` on either configuration; an ECO of the 43 pins
over 80 ps.
