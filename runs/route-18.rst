route-18 and route-19: C0 with the wires of the start restored, and three slew trials
=====================================================================================

Route-17 (``runs/route-17.rst``) left C0 with one corner spacing that no
spacing round could move and 43 pins over 80 ps at SS. The commits after it
change C0's size-and-buffer stage (``flow/route_repair.tcl``):

- ``9c9ddf5``, wires of the start: a net laid anew in a spacing marker that
  came back unchanged from a round takes back its wires of the start
  database (B0's) in the next round and is held from then on, when the
  repair did not change it and it joins the same pins of the same cells
  with the same masters, places and orientations. The copy is compared
  entry for entry with the start's wire.
- ``9c9ddf5``, sizing from 77 ps: the drivers of unchanged nets are sized
  on their extracted wires from 77 ps (``FLOW_REPAIR_SIZE_ABOVE``, was the
  80 ps target), before the setup and hold repairs; a driver without a
  size that fits, or a scan flop of the frozen tree, drives a ``BUFx3``
  placed at its pin (``FLOW_REPAIR_SIZE_BUFFER``). ``2ee0213`` makes the
  80 ps target the threshold again, after route-18 (below).
- ``80ea69c``, the resize stage: on the repaired and routed database, the
  drivers of nets over 80 ps at SS on the extracted wires take a larger
  size, are legalized, and their nets are routed again in the spacing
  rounds. ``c17acfd`` leaves it off (``C0_RESIZE = 0``, below).

Runs and trials here used clones and build folders under
``/var/cache/ote`` (outside the tree); B0 did not run again (route-15's
stages, content keys held).

Trials on route-17's database
-----------------------------

All on copies of route-17's stage files, with the script of the commit
named, from one-target makefiles outside the tree.

1. Wires of the start, by hand: ``net60970``'s wire copied from C0's start
   database into route-17's routed database (``dbWire`` append across the
   two databases; the decoded entries of the copy equal the start's), then
   the stage's spacing check: the corner spacing was gone, and 22 markers
   stood
   between the restored wire and 8 nets laid anew (shorts on M2 to M4, a
   cut short on V3 and end-of-line keep-outs on M4).
2. The mechanism (``9c9ddf5``'s route and spacing steps): the spacing step
   of round 1 found route-17's marker again and listed ``net60970`` to
   take back its wires; round 2 copied and held them, and its router began
   with 18 violations, routed the 8 crossing nets again and ended at 0
   (11 min, 8 threads, 0 clock nets changed)::

      wires of 0 nets taken out ..., 1 nets given their wires of the start and held: net60970
      first pass done, 18 violations
      pass done, 18 / 18 / 0 violations
      8 nets that kept their wires were routed again by the router

   The spacing check after round 2: 89 and 197 markers with tiles of 14
   and 19 um, **none found by both**.
3. A bad input: round 3 with a net that the repair changed (``_000016_``)
   listed to take back its wires stopped at once with ``_000016_ cannot
   take back its wires of the start: changed by the repair``. The entry
   comparison after the copy has not been seen to fail.
4. The repair step of ``9c9ddf5`` on C0's start (6 threads, stopped before
   pin access): 846 unchanged nets with a pin over 77 ps at SS, 610
   drivers sized and 235 buffered (all 235 scan flops), setup 0.0 ps after
   the setup repair, hold +5.0 ps after 137 hold buffers, 1,839 nets kept
   for slew (route-17: 2,727), 2,676 changed cells moved by legalization
   and none left under a held M2 shape. The repair step of ``80ea69c``,
   whose sizing and legalization are procs at the top of the script, on
   the same start printed the same 858 log lines up to the nets kept.
5. The resize stage's steps of ``80ea69c`` on route-17's routed database
   and its SPEF (3 threads): 206 nets with a pin over 80 ps at SS, 154
   drivers sized (own flavour first), 138 of them moved by legalization,
   378 nets listed for the route (139 released from the kept nets); the 52
   left were on scan flops (50) and two hold buffers, which have no larger
   size. Round 1 routed them in 33 min with 0 violations at the end, 182
   more nets re-laid by the router and 0 clock nets changed; its spacing
   check found only route-17's corner spacing again (that database had not
   had the mend). The report: 276 pins over 80 ps at SS after it (593 in
   route-17's report), setup -9.7 ps at SS. The ECO on its result::

      eco slew pass 1: 277 pins over the limit
      eco slew pass 2: 33 pins over the limit
      eco accepted: setup -9.7 -> 5.2 ps, hold 4.2 -> 5.0 ps

   Of the 33 (route-17's ECO: 44, worst 109.3 ps at sign-off), 20 are on
   the six nets from ``SDFHx1`` QN as before, 12 on five nets that the
   stage had sized or whose cells it moved and that came out of the new
   route slower than before it (``_081260_/B`` 98.3 ps on ``net36652``,
   whose load it had moved; the eight D pins of ``data_q[403]`` at 84.0 to
   84.6 ps on ``net33677``, sized ``BUFx5`` to ``BUFx8`` at 72.9 ps on the
   old wires), and 1 on ``net45477``. The ``u_engine.fwd_data`` pins were
   gone. The stage is therefore off in C0's flow (``C0_RESIZE = 0``).

``u_engine.fwd_data[17]`` in route-17's finished database: a 28.1 um box
(the SLVT ``AND2x2`` at 122.8, 235.8 um, its buffer ``wire62554`` at
125.0, 261.5 um, and an ``AO21x1``) and 73.7 um of wire (M4 29.8, M5
32.1 um); ``fwd_data[252]``: 28.2 um box, 65.7 um of wire up to M6.

Route-17's pins over 80 ps by their reading before the route
------------------------------------------------------------

Route-17's 43 pins over 80 ps at SS in its sign-off
(``timing/func/SS/max_slew.rpt``), against the readings of its repair step
on the extracted wires of the unchanged nets (``keep_slew.rpt``, over
72 ps): the 36 pins on kept nets read 74.5 to 79.9 ps before the route and
rose by 0.3 to 8.7 ps (``place39443/A`` 78.7 to 87.4 ps), 31 of them from
77 ps or more; 21 of the 36 are on six nets from ``SDFHx1`` QN. In that
repair 15,096 pins read over 72 ps, and of the 2,727 kept nets 777 had a
pin from 77 ps (374 driven by buffers, 224 by ``SDFHx1``).
This chose the 77 ps of ``FLOW_REPAIR_SIZE_ABOVE``.

Route-18: ``9c9ddf5``, stopped in the route
-------------------------------------------

``make c0-repair FLOW_THREADS=12`` in a clone of ``9c9ddf5``
(``/var/cache/ote/ms23``), from 09:09:39. The repair step, to 09:19:42
(pin access included)::

   slew: 1929 added, 130 resized, 0 removed; setup -2.3 ps, hold -18.7 ps
   drivers on extracted wires: 610 sized and 235 buffered of 846 nets over 77 ps at ss; left: none
   extracted: 235 added, 610 resized, 0 removed; setup -2.3 ps, hold -18.7 ps
   setup: 0 added, 0 resized, 0 removed; setup 0.0 ps, hold -18.7 ps
   hold: 137 added, 0 resized, 0 removed; setup 0.0 ps, hold 5.0 ps
   1839 unchanged nets to keep their wires, from 10486 pins over 72 ps at ss
   legalized with 92935 cells held, 2676 changed cells moved, 0 changed cells over a held M2 shape

Round 0, the route of 92,524 signal nets with 4,497 clock nets and 1,839
kept nets held, took three attempts. The first two each stopped after
their second pass on a pin without an access point (``DRT-1231``), at
09:48 on ``u_engine.u_payload_q.skid_data[234]$_DFF_P_/D``
(``u_engine.park_data[234]``) and at 10:15 on
``u_engine.u_peer_tx.g_entry[55].stamp_q[4]$_DFF_P_/SI`` (``net59264``),
about 27 min each. The third came down to 4 violations at 10:53:48, and
the next pass that rips up every net incrementally (rip-up mode 3, as in
the router's own schedule) took it back to 279; from 11:00 it stayed at 21
to 66 violations, one worker at a time holding the session to a single
thread for up to 19 min a pass. It was stopped at 11:41, after 28 passes,
at 65 violations (eolKeepOut 25, shorts 18, metal spacing 11, EOL 8, cut
spacing 3, on M2 to M6). Route-17's round 0 (2,727 kept nets, 6 drivers
sized) had reached 0 in its 15th pass. Which cells or nets the violations
sat on was not read: the router writes its report only at the end of the
session.

Route-19: ``c17acfd`` with sizing from 80 ps, the C0 of this record
-------------------------------------------------------------------

``make c0-repair FLOW_THREADS=12 FLOW_REPAIR_SIZE_ABOVE=80`` in a clone of
``c17acfd`` (``/var/cache/ote/ms25``), from 11:21, beside route-18 until
11:41. With the sizing from the 80 ps target the repair step is route-17's
(6 drivers sized, none buffered, 133 hold buffers, 2,727 nets kept, 2,145
changed cells moved), now before the setup and hold repairs; pin access
was done at 11:31:38. The rounds::

   round 0: 91,397 signal nets routed, 4,495 clock and 2,727 kept nets held
            first pass 59716 violations ... 0 at 12:02:55 (31 min, one attempt)
            checker: 103 and 211 markers, 14 found by both, 26 nets listed
            (12 released from the kept nets)
   round 1: 26 nets, 2 keep-outs at clock corners; 228 -> 0 violations (10 min)
            checker: 90 and 198 markers, 1 found by both: the corner spacing
            of clknet_1_0__leaf_u_engine.u_nsmap.g_entry[9].count_clk and
            net60970, as in route-17; net60970 listed to take back its wires
   round 2: net60970 given its wires of the start and held; 18 -> 0
            violations, 8 nets re-laid by the router (9 min)
            checker: 89 and 197 markers, none found by both

Round 0's and round 1's counts are route-17's, pass for pass. The stage's
report and wire check::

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
   spacing checks after each round: 14 markers, 26 nets listed; 1 markers, 1 nets listed;
     0 markers, 0 nets listed; ... left at the last check: 0 markers with a net laid anew
   corner when   setup   TNS    ends   hold   >120 ps  >80 ps
   ss     after   -9.7   -36.2   12    18.8      0       593
   tt     after  184.8     0.0    0     9.1      0         1
   ff     after  255.5     0.0    0     4.2      0         0
   clock nets kept exactly 4497, changed 0
   untouched nets kept exactly 2862, changed 0
   wire check: PASS

At 12:33 a ``make c0-final`` in the same clone, without the setting on its
command line, found the stage's key changed (77 ps was the default at
``c17acfd``) and began to build the stage again; it was stopped within
4 min. It had deleted the stage's spacing reports, router logs and
``rerouted.txt`` and written ``repair.log`` and the key again; the
database, its SPEF, the report and the wire check's files were untouched,
and every session's output above is in the make log (``make_c0.log``
beside the clone). The clone was then moved to ``2ee0213``, which makes
80 ps the default and changes only comments in ``flow/route_repair.tcl``,
the stage's key was written for that commit's content (the settings are
the run's) and its database touched, and ``make c0-final`` at ``2ee0213``
took the stage as built.

Route-19's ECO and finishing at ``2ee0213`` (12:39 to 12:45) repeated
route-17's figures, since only ``net60970`` and the 8 nets that its wires
crossed differ::

   eco slew pass 1: 595 pins over the limit
   eco slew pass 2: 44 pins over the limit
   eco changes by step: setup 134 slew 192 hold 12; 335 cells changed
   eco accepted: setup -9.7 -> 6.2 ps, hold 4.2 -> 5.0 ps
   worst slack max 6.16
   worst slack min 5.00
   instances: 95754 cells and macros, 805899 taps and fill
   clock pins over 75 ps at ss: 0 of 27633
   clock slew at ss: 52.8 ps at clkbuf_3_4__f_u_engine.u_peer_tx.recall_clk/A

and 43 pins over 80 ps at SS (``build/ote_c0/final/electrical.rpt``), the
worst again ``wire62554/A`` at 109.26 ps on ``u_engine.fwd_data[17]``.

.. image:: images/route-19-c0.png

Route-19's finished C0 (``build/ote_c0/final/ote.png``, reduced).

``make signoff-own-c0`` at ``2ee0213`` (12:45 to 12:53): ``own checks of C0
failed: none``: 17 chains shift (18,223 flops); utilization 54.9%, core
aspect 1.500, die aspect 1.489, SLVT 5.9% (5,610 of 95,754); core_clk port
registers within 33.4 ps of the mean at SS and 29.0 ps at FF; clock slew
52.8 ps at SS; hold buffers 3.55% of the standard-cell area (5,550 cells).
The hand-off views were not written for route-19.

Route-19: sign-off's routing and electrical checks, each alone
--------------------------------------------------------------

The full sign-off takes about 100 minutes, more than was left before this
record had to land, so only two of its checks ran, on route-19's finished
database; a run with ``--only`` ends SIGNOFF PARTIAL and signs nothing.

``signoff run signoff/ote_c0.toml --only routing,electrical -j 8 -D
b0_instances=93692`` at ``2ee0213`` (12:45 to 13:03), with that commit's
``signoff/pending``::

   OPEN  electrical   9 of 13 items passed, 623 s
         slew/func/SS: 43 pins over; worst wire62554/A 0.1093 ns, _083174_/A2 0.09762 ns
         slew/func/TT: 1 pins over; worst wire62554/A 0.083 ns
         (shift mode the same)
   FAIL  routing      6 of 7 items passed, 1072 s
         fail pending/rules/Corner_Spacing/M2: nothing fails under the pending row
         ote_c0:routing:rules/Corner_Spacing/M2: remove the row

The routing check's list of violations was empty. With the row removed
(``190e86c``), ``signoff run signoff/ote_c0.toml --only routing -j 8 -D
b0_instances=93692`` from 13:07::

   PASS  routing      6 of 6 items passed, 486 s
         inside: 0 signal nets have a wire or pin wholly outside the die
         opens: 0 of 98766 signal nets open
         rules: 0 violations
         shorts: 0 shorts
         top_layer: 0 nets above M7; top_supply_layer: 0 nets above M9
   SIGNOFF PARTIAL ote_c0 (not signed off): 1 passed; not run: ...

Route-17's sign-off had found the one corner spacing at 67.383 114.003 um;
route-19 has none. The run's figures were not recorded in
``runs/signoff.csv``, since no full run was made.

Noticed
-------

- Route-18's round 0 lost two attempts to ``DRT-1231`` on pins of nets
  that the repair had not changed (about 27 min each), and its third came
  down to 4 violations before a rip-up pass of the schedule took it to 279;
  route-17's and route-19's rounds (2,727 kept nets) needed no retry and
  reached 0 before that pass.
- The router's checker reads the database once per session: a spacing
  step that copied the wires of the start in its own session and ran the
  checker again got the same markers back, so the step only lists the net,
  and the next round copies the wires.
- The resize stage judged each size on the old wires, and the new route
  of a sized net could come out slower (``net33677``: 72.9 ps on the old
  wires with a ``BUFx8``, 84.6 ps after the route and the ECO).
- The ECO's log again reads ``eco after slew: setup -1606.6 ps`` while its
  acceptance reads +6.2 ps, in route-19 as in route-17 and in the resize
  trial (-1606.5 ps). Not looked into.
- A round that only gives a net its wires of the start logs ``wires of 0
  nets taken out ()``, with empty parentheses.
- The landing checks ran in a clean clone of ``c17acfd`` beside route-19's
  route (12 threads each) for 13 min.

Not run
-------

Route-19's full sign-off, its hand-off views and ``make signoff-c0``;
``signoff run --release`` on either configuration; B0's sign-off (B0's
stages did not run); a case in which the entry comparison after a copy of
the wires of the start fails.

