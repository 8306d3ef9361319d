route-14: make signoff of release 1.0, from an empty build
==========================================================

Route-14 is ``make signoff FLOW_THREADS=12`` in a clean clone of main at
commit ``33a0043``, with an empty build folder, started at 00:13:45 and left
alone to its end: the clone, its commit and the make process were not
touched. It builds B0 from the RTL, then C0 from B0's finished database,
writes both revisions' hand-off views, runs the own checks of both and
``signoff run`` on both configurations. ``33a0043`` is the commit tagged
``v1.0``.

``33a0043`` differs from route-13's ``550801c`` only in the global-route
stage's print of the slew passes' worst slack (now in ps) and in documents,
so every stage had route-13's inputs apart from that print. Every figure
below that route-13 or c0-12 also measured came out the same.

Other work shared the machine: until 02:11, C0's sign-off run of c0-12 (4
jobs); from 02:00, the repair session of a C0 trial (c0-13) at a lower
priority, whose route waited for this run's C0 route to end; the landing
checks of ``d1782e5`` from 02:13 to 02:31.

B0: stage times
---------------

::

   synthesis                00:13:45 -> 00:14:53    1 min 8 s
   floorplan, power grid    -> 00:16:35             1 min 42 s
   global placement         -> 00:29:00             12 min 25 s
   detailed placement, scan -> 00:34:09             5 min 9 s
   clock tree               -> 00:50:29             16 min 20 s
   global route session     -> 01:26:00             35 min 31 s
   detailed route           -> 02:00:22             34 min 22 s (28 min 38 s
                                                    in the router, 22.3 GB
                                                    peak)
   ECO                      -> 02:06:14             5 min 52 s
   finishing, GDS           -> 02:10:56             4 min 42 s

From an empty build to B0's GDS took 1 h 57 min 11 s (route-13: 1 h 58 min
43 s).

B0: global route, detailed route, ECO
-------------------------------------

As in route-13: 1,558 buffers for slew and 148 for setup on the first
global routes, 577 hold buffers, then the two slew passes on the rerouted
wires::

   slew pass 1: 93 pins over the targets, worst slack -31.5 ps
   slew pass 2: 5 pins over the targets, worst slack -20.9 ps
   clock pins over 75 ps at ss: 0 of 26696
   worst setup slack 5.1 ps, worst hold slack 8.4 ps

The print now gives ps. Detailed routing ended with no DRC and no antenna
violation (1,150,167 vias). The flavour-swap ECO::

   eco after clock: setup -20.9 ps, hold 4.9 ps, 0 changes
   eco after setup: setup 6.8 ps, hold 4.7 ps, 326 changes
   eco slew pass 1: 0 pins over the limit
   eco after hold: setup 6.8 ps, hold 6.2 ps, 328 changes
   eco flavours after: R 41017 SL 4180 L 56188 of 101402 instances
   eco accepted: setup -20.9 -> 6.8 ps, hold 4.9 -> 6.2 ps

Finishing read setup +6.79 ps and hold +6.25 ps, 92,720 cells and macros.

.. image:: images/route-14.png

B0's finished block (``build/ote/final/ote.png``, reduced); the picture is
the same as route-13's.

B0: sign-off
------------

``signoff run signoff/ote.toml --record -j 7``, from 02:11 to 03:36
(85 min)::

   SIGNOFF PASS ote: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

   setup       +6.79 ps SS, +174.4 ps TT, +251.6 ps FF (func); shift mode
               +3.88 ns SS
   hold        +6.25 ps FF, +11.75 ps TT, +19.53 ps SS, both modes
   slew        no pin over 120 ps at any corner (electrical, 13 of 13)
   port skew   33.2 ps (limit 55.6); clock skew 56.5 ps
   IR drop     1.04% on VDD (7.28 mV); power 94.9 mW at TT on the
               workload run
   mutants     29 of 30, 20 of 20 in control logic (survivor: port_ce
               stuck at 1 at u_stage's ce_in)
   coverage    99.6% of lines, 98.5% of branches
   bench       decision latency 7, peer-in latency 8, 1,000 commands and
               1,000 completions per 1,000 cycles

The figures that it wrote to ``runs/signoff.csv`` equal route-13's, so the
file's rows for ``ote`` did not change.

B0: own checks and views
------------------------

``own checks failed: none``: 17 chains shift (chains 0 to 5 of 1,134 flops,
6 to 15 of 1,133, chain 16 of 88 on fab_clk); utilization 54.3% (cells
15,070 um2, macros 16,056 um2), core aspect 1.500, die aspect 1.489, SLVT
4.5% (4,180 of 92,720); core_clk port registers within 33.2 ps of the mean
at SS and 27.1 ps at FF, fab_clk within 10.9 and 7.4 ps; clock slew 57.4 ps
at SS; unknown states after reset, core reset gating, power sources and
lanes pass, and every bad input is rejected. ``make handoff`` wrote GDS,
LEF, ``ote_ss.lib``, ``ote_ff.lib`` (each in a session of its own corner),
netlist, SPEF and both modes' SDCs into ``build/ote/handoff`` by 02:15.

C0: stage times
---------------

C0's part began when B0's GDS was written, at a lower priority beside B0's
sign-off run::

   start (copy of B0's final database)    02:11
   size-and-buffer, repair session        -> 02:27:21    16 min (pin access
                                                         included)
   route of every signal net              -> 03:54:23    87 min, one attempt,
                                                         21.3 GB peak
   extraction, report, wire check         -> about 04:00
   flavour-swap ECO                       -> 04:05:48
   finishing, GDS                         -> 04:11:02
   hand-off views                         -> 04:13:30
   own checks                             -> about 04:18
   sign-off run (-j 7)                    04:13:33 -> 05:55:39   102 min

C0: size-and-buffer stage and ECO
---------------------------------

The same as c0-12 (``runs/c0-12.rst``), figure for figure::

   cells by reason (added, resized, removed)
     slew       1962    136      0
     hold        110      0      0
   nets rerouted: 93788 (all 93627 router 161), route attempts 1
   violations after detailed route: 0
   ss     after         -1.4 (setup)    15.6 (hold)    846 pins over 80 ps
   wire check: PASS (untouched nets kept exactly 4013, changed 0)

   eco slew pass 1: 849 pins over the limit
   eco slew pass 2: 45 pins over the limit
   eco accepted: setup -1.4 -> 11.3 ps, hold 0.9 -> 5.1 ps

C0: own checks and views
------------------------

``own checks of C0 failed: none``: the 17 chains shift; utilization 54.6%
(cells 15,268 um2), SLVT 5.2% (4,929 of 94,792); core_clk port registers
within 32.8 ps of the mean at SS and 26.9 ps at FF; clock slew 57.2 ps at
SS; hold buffers 464.8 um2, 3.04% of the standard-cell area (B0: 453.7 um2,
3.01%), and the bad inputs of the hold-area check are rejected.
``make c0-handoff`` wrote C0's GDS, LEF, SS and FF Liberty views (each in a
session of its own corner), netlist, SPEF and both modes' SDCs (with 10 ps
of hold uncertainty and 80 ps of transition) into ``build/ote_c0/handoff``.

C0: sign-off
------------

``signoff run signoff/ote_c0.toml --record -j 7 -D b0_instances=92720``,
beside B0's ``signoff run --release`` (4 jobs), the landing checks of
``e1c1afa`` and, from 05:56, a C0 trial's repair session::

   SIGNOFF OPEN ote_c0 (not signed off): 27 passed; open: electrical; not
   applicable: lock, antenna, rebuilt, levels, faults, record

   electrical  fail slew/func/SS and slew/shift/SS: 38 pins over 80 ps;
               worst place37552/A 87.15 ps, _083825_/A2 84.79 ps; none at
               TT or FF (listed in signoff/pending, hence OPEN)
   setup       +11.3 ps SS, +174.5 ps TT, +251.5 ps FF (func); shift mode
               +3.88 ns SS
   hold        +5.06 ps FF, +8.82 ps TT, +15.57 ps SS, at 10 ps of
               uncertainty, both modes
   frozen      pass: 2,072 cells added, 435 resized, 55 moved, none
               removed; 79,066 nets rerouted; the tree kept
   goals       pass: 2.70% of B0's 92,720 instances changed (at most 5%)
   port skew   32.8 ps; IR drop 1.04%; power 95.0 mW at TT
   equiv, rtl, bench, coverage, mutants, gatesim, drc, lvs, grid, macros,
   routing, parasitics, clocks, sdc, constrained, exceptions, crossings,
   power, ir, slack, corners: pass

Every figure equals c0-12's. The figures went to ``runs/signoff.csv``.

Run time
--------

The whole ``make signoff`` took 5 h 41 min 54 s (00:13:45 to 05:55:39, exit
status 0), against the 5 hours that the run-time target allows:

- B0's part, 3 h 22 min: GDS in 1 h 57 min, then its sign-off run of 85 min
  (its views and own checks ran beside it);
- C0's part, 3 h 45 min after B0's GDS: its stages took 2 h 2 min (the route
  of every signal net alone 87 min), its sign-off run 102 min.

C0's sign-off run is the tail: it starts only when C0's stages end, 2 h
after B0's GDS, and it shared the machine with other runs. The route of
every signal net, which c0-12 took 77 min for, is the largest share of
C0's stages.

Release bars
------------

``signoff run signoff/ote.toml --release -j 4 --out
build/signoff/ote_release`` ran in a clean clone of ``33a0043`` whose build
folder was route-14's, from 04:25 to 06:17, beside C0's sign-off run::

   PASS  record       22 of 22 items passed
   SIGNOFF PASS ote: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Lock is not applicable there because the clone has no copy of the
specification's lock beside it; the project's own lock check
(``signoff run ... --only lock`` in the working copy) passes. The release
run of ``signoff/ote_c0.toml`` was not made: its electrical check fails on
the listed transition miss.
