c0-12: C0 on route-13's database, size-and-buffer stage and flavour swaps
=========================================================================

C0's part of route-13's ``make signoff`` (``runs/route-13.rst``), at commit
``550801c``, on route-13's finished database (B0, 92,720 cells and macros).
Its size-and-buffer stage and ECO ran in that ``make signoff`` at 12
threads, beside B0's sign-off run, from 22:19 to 23:58. The session stopped
during C0's finishing. In the same clone and build folder, at the same
commit, ``make signoff-c0 FLOW_THREADS=12 SIGNOFF_JOBS=4`` then finished it:
make found the repair and ECO databases up to date from their keys, and ran
C0's finishing, hand-off views, own checks and sign-off run (00:11 to
02:11). The sign-off run had 4 jobs in place of the default 7, beside
another ``make signoff`` (route-14) and a trial.

Stage times
-----------

::

   size-and-buffer, repair session   22:19 -> 22:33    14 min (2 min 22 s
                                                       of it resizing; pin
                                                       access 5 min 26 s)
   route of every signal net         22:33 -> 23:50    77 min, one attempt,
                                                       20.6 GB peak
   extraction and report             23:50 -> 23:55    4 min
   flavour-swap ECO                  23:55 -> 23:58    3 min
   finishing, GDS                    00:11 -> 00:16    5 min
   hand-off views, own checks        00:16 -> 00:20
   sign-off run (-j 4)               00:20 -> 02:11    98 min

The chain before sign-off took 1 h 44 min; with a sign-off run of about
80 min at 7 jobs, C0's part of ``make signoff`` takes about 3 h after B0's
GDS.

Size-and-buffer stage
---------------------

::

   cells by reason (added, resized, removed)
     slew       1962    136      0
     setup         0      0      0
     hold        110      0      0
   nets rerouted: 93788 (all 93627 router 161), route attempts 1
   violations after detailed route: 0
   corner when         setup    setup TNS   ends       hold     hold TNS   ends  >120 ps   >80 ps
   ss     before         6.8          0.0      0       14.5          0.0      0        0     5303
   ss     after         -1.4         -1.4      1       15.6          0.0      0        0      846
   tt     before       174.4          0.0      0        6.8          0.0      0        0       79
   tt     after        174.5          0.0      0        8.8          0.0      0        0        0
   ff     before       251.6          0.0      0        1.2          0.0      0        0       43
   ff     after        251.5          0.0      0        0.9          0.0      0        0        0
   hold endpoints under 5 ps at ss or ff: 102 -> 10
   wire check: PASS (untouched nets kept exactly 4013, changed 0)

Hold is at C0's 10 ps of uncertainty. The stage kept its result within its
15 ps tolerance (setup 6.8 -> -1.4 ps).

Where the 846 pins over 80 ps came from
---------------------------------------

A probe read every pin over 60 ps at SS on route-13's finished database,
with C0's SDC and B0's parasitics (one session with SS alone, 2 threads),
and matched the pins over 80 ps after the route against it and against the
stage's list of changed nets (``repaired.txt``)::

   before the route      on unchanged nets   on changed nets
   75 to 80 ps                 645                 40
   72 to 75 ps                  68                 29
   70 to 72 ps                  24                 12
   65 to 70 ps                  12                 11
   over 80 ps                    6                  1

So 713 of the 848 report lines were on nets that the repair did not change,
that read 72 to 80 ps with B0's wires, and that the route of every signal
net took over 80 ps. On route-13's database 2,711 unchanged nets have a pin
over 72 ps at SS. The stage now keeps those nets' wires
(``FLOW_REPAIR_KEEP_SLEW``, ``flow/c0.mk``); that is C0's third attempt at
the transition limit, with its own run.

ECO
---

::

   eco setup pass 1: 3 endpoints under 5 ps, worst -1.4 ps
   eco setup pass 2: 0 endpoints under 5 ps, worst 11.3 ps
   eco slew pass 1: 849 pins over the limit
   eco slew pass 2: 45 pins over the limit
   eco hold pass 2: 0 endpoints under 5 ps at SS or FF, worst 5.1 ps
   eco changes by step: setup 42 slew 252 hold 10; 304 cells changed
   eco accepted: setup -1.4 -> 11.3 ps, hold 0.9 -> 5.1 ps

Between the slew and hold steps it printed ``eco after slew: setup
-1572.3 ps``, the transient value listed in ``doc/design_review.rst``.

The pins left after the swaps are of two kinds. Most are on the QN output
of single-drive scan flops (``SDFHx1``, L flavour) with four to seven
loads, one of them the next flop's scan input: a faster flavour would take
the hold room of that shift path, so the ECO leaves them. The others are
on SLVT gates such as ``AND2x2`` (``place37552/A``, 87.1 ps), where only a
larger size would help, and a size change needs a route.

.. image:: images/c0-12.png

C0's finished block (``build/ote_c0/final/ote.png``, reduced).

Sign-off
--------

``signoff run signoff/ote_c0.toml --record -j 4 -D b0_instances=92720``::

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
   IR drop     1.04% (7.27 mV); power 95.0 mW at TT on the workload run
   equiv, rtl, bench, coverage, mutants, gatesim, drc, lvs, grid, macros,
   routing, parasitics, clocks, sdc, constrained, exceptions, crossings,
   power, ir, slack, corners: pass

Own checks
----------

``own checks of C0 failed: none``: the 17 scan chains shift; utilization
54.6% (cells 15,268 um2), core aspect 1.500, die aspect 1.489, SLVT 5.2%
(4,929 of 94,792); core_clk port registers within 32.8 ps of the mean at SS
and 26.9 ps at FF, fab_clk within 10.9 and 7.4 ps; clock slew 57.2 ps at SS
(at most 75); hold buffers 464.8 um2, 3.04% of the standard-cell area (B0:
453.7 um2, 3.01%; at most 10%), and the bad inputs of the hold-area check
are rejected.

Result
------

C0 on route-13's database passes every sign-off check but the 80 ps
transition limit at SS, where 38 pins remain (c0-11 on route-10's database:
48, worst 91.4 ps; c0-10 with swaps alone: 817). The clock slew row of
``signoff/pending`` (80.4 ps on route-10's tree) no longer applies: the
clocks check passes and the tree reads 57.2 ps.
