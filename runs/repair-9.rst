repair-9: post-route repair on route-8's database, probe of 40 nets
===================================================================

The post-route repair stage (``flow/route_repair.tcl``, ``make repair``)
resizes and buffers on a routed database, legalizes only the changed cells,
takes out the wires of the changed nets and routes them again. Its trial on
route-8's database (``runs/repair-8.rst``) wrote no repaired database. This
run found why its detailed route could not recover from DRT-1231 and why it
outgrew the machine, changed the stage, and tried it again on a small repair
of 40 nets.

All sessions ran in a clone of ``417614d`` with the stage's changes, on
copies of route-8's ``route/ote.odb`` and ``route/ote.spef`` (built from
``8d8eaf2``), with 3 threads. Route sessions 4 to 6 below ran the stage of
``cf3c531`` (``4465e6a`` changes only its comments); the repair session and
route sessions 0 to 2 ran the earlier forms that the tables name. The current
``constraints/ote_func.sdc`` is the same file as ``8d8eaf2``'s, and every
name in it matched, so ``FLOW_SDC`` was not overridden. Memory was watched
from outside, and a session over 18,000,000 kB resident was stopped.

Why the retries of repair-8 could not work
------------------------------------------

- The error that a Tcl ``catch`` sees from the router is the bare message
  id. A test gives ``rc=1 msg=<DRT-0151>`` for a router error whose log line
  reads ``[ERROR DRT-0151] Database, chip or block not initialized.`` The
  stage looked for ``Pin ... does not have access point`` in that message,
  so it could never name the pin, and it would have stopped with "detailed
  route failed" on the first DRT-1231.
- The router raises the error only when the batch of workers that met it
  ends. In repair-8 the pass went on from 20% to 40% after the error line,
  and memory went on growing with it.
- A second ``detailed_route`` in the same session would have kept the first
  one's router state and run pin access again for every instance (23 min in
  repair-8).

The pins are now read from the router's log (``tee``), their nets are
listed in ``access.txt``, and the route session ends with status 2. make
starts a new route session, which takes those nets' wires out as well, at
most ``FLOW_REPAIR_ACCESS_RETRIES`` times.

All three stops of this run are on nets that the repair did not touch
(their wires were still in place when the stop was read). The first two
pins, which were measured, cross a clip edge of the first pass by a few
nanometres, with their access points on the far side:

- ``u_pass.stage1_data\[120\]$_DFF_P_/SE`` on ``scan_enable_0_132``: its M2
  shape runs from x = 5.125 to 6.143 um, the clip edge lies at 5.130 um and
  its access point at 6.129 um (M1);
- ``u_engine.u_payload_q.g_entry\[7\].data_q\[294\]$_DFF_P_/D`` on
  ``net37703``: M2 from 100.886 to 101.038 um, the edge at 100.890 um and the
  access point at 100.917 um (M2).

The access point of the first pin is route-8's own (``1215 45`` on M1 from
the cell's origin in both databases), so pin access did not move it. In its
incremental mode the router builds every net that crosses a clip from its
wires, and the router's source takes as pins of a clip the pin shapes that
a wire ends on inside it, keeping only the access points that lie inside it.
A wire that meets such a pin on the near side of the edge leaves the pin
with none, and the router stops. Nothing in the repair causes this, which is
why the trial in repair-8 met it on an untouched register as well.

Why the route outgrew 18 GB
---------------------------

The repair session of repair-8 held the timer's three corners of parasitics
beside the router (6.4 GB at the end of pin access). The stage now runs as three
sessions (repair, route, report), and the route session starts at 0.3 GB.

The router's first pass visits every clip of the die, however few nets are
routed, and its memory grows with the clips that it has done. With route-8's
wires loaded that growth does not depend on the number of nets or guides:

================================  =========================  ==========================
Route session                     first pass                 stopped at (resident)
================================  =========================  ==========================
stock clips, every guide          10% at 2:36, 20% at 6:07   17.3 GB, about 22%
stock clips, 1,813 guides of the  10% at 2:10, 20% at 5:18   17.5 GB, about 23%
88 nets to route
3-gcell clips                     10% at 4:55 to 6:46,       held at 15.4 GB
                                  20% at 12:13 to 14:50
================================  =========================  ==========================

Memory is the kernel's resident figure in GiB, written GB as in the stage's
log lines. With 3-gcell clips the session settled at 15.4 GB from about 10%
on, against 17.3 GB and still rising at stock clips, so the stage now runs
the first pass with ``FLOW_REPAIR_CLIP`` = 3 (``detailed_route
-single_step_dr`` and one ``drt::step_dr`` call a pass) and the later passes
with the router's own schedule. The smaller clips make that pass two to
three times slower: by its progress (30% in 15 to 18 min) it takes about an
hour for the whole die.

Other changes
-------------

- Pin access is found once, in the repair session (``pin_access``), and
  kept in the database. The route sessions read it (``-no_pin_access``), so
  a retry does not search again.
- Only the nets to route keep their guides while the router runs. With every
  guide, track assignment laid out all 977,191 guides again (1 min 14 s);
  with the 1,813 guides of the 88 nets it took 11 to 22 s. The other nets get
  their guides back, in their order, before ``write_db``.
- The route session records every wire entry by entry before routing, and
  lists as rerouted (reason ``router``) every net that kept its wire but was
  routed again by the router's passes around violations. The rerouted list
  now gives a reason for each net (``repair``, ``new``, ``access``,
  ``router``).
- ``FLOW_REPAIR_IN`` and ``FLOW_REPAIR_SPEF`` name any routed database and
  its SPEF, so that C0 can start from B0's final database.
- ``FLOW_REPAIR_NETS`` limits a trial to the nets of that many of the slowest
  pins at SS; every other signal net is dont_touch during ``repair_design``,
  and setup and hold are not repaired.

Probe on 40 nets
----------------

``make repair FLOW_REPAIR_IN=build/route8/ote.odb FLOW_THREADS=3
FLOW_REPAIR_NETS=40``. The repair session's own lines::

   repair 04:48:43 (310 s, 3.4 GB, peak 3.4 GB): parasitics read, transition target 80 ps
   repair 04:51:42 (489 s, 4.1 GB, peak 4.1 GB): figures before the repair
   repair 04:52:24 (531 s, 5.1 GB, peak 5.1 GB): probe: 40 nets repaired, 87572 held
   repair 04:54:10 (637 s, 5.2 GB, peak 5.2 GB): slew: 26 added, 25 resized, 0 removed; setup -82.1 ps, hold -3.5 ps
   repair 04:54:15 (642 s, 5.3 GB, peak 5.3 GB): legalized with 89318 cells held, 39 changed cells moved
   repair 04:54:17 (644 s, 5.4 GB, peak 5.4 GB): 88 nets to route after the incremental global route
   [INFO DRT-0267] cpu time = 01:26:04, elapsed time = 00:28:43, memory = 6261.12 (MB), peak = 6334.45 (MB)
   repair 05:23:07 (2374 s, 6.1 GB, peak 6.2 GB): pin access done

The 88 nets are 62 that lost their wires and 26 new ones. The -82.1 ps is
the resizer's, on Steiner estimates for the changed nets. Pin access took
more than half of the session.

Route sessions on the probe's repaired database:

====  ===============================  =====================================
Run   stage form                       result
====  ===============================  =====================================
0     stock clips, every guide         stopped at 17.3 GB
1     stock clips, 88 nets' guides     stopped at 17.5 GB
2     3-gcell clips                    15.4 GB, stopped at 20% to add the
                                       router list
3     the same                         stopped after 30 s (a net-name bug,
                                       mended before run 4)
4     the same, with the router list   DRT-1231 after 20%, status 2 at
                                       30% (19 min 41 s, 15.4 GB)
5     the same, ``scan_enable_0_132``  DRT-1231 after 30% on ``net37703``,
      taken out                        status 2 at 40% (22 min 23 s,
                                       15.4 GB)
6     the same, both nets taken out    DRT-1231 after 80% on ``net37754``
                                       (``u_engine.u_payload_q.g_entry\[6\]
                                       .data_q\[436\]$_DFF_P_/D``), status 2
                                       at 90% (55 min 24 s, 16.0 GB)
====  ===============================  =====================================

Run 4's lines::

   Completing 20% with 478 violations.
   [ERROR DRT-1231] Pin u_pass.stage1_data\[120\]$_DFF_P_/SE does not have access point
   Completing 30% with 1158 violations.
   repair 06:17:50 (1181 s, 15.2 GB, peak 15.4 GB): no access point at u_pass.stage1_data\[120\]$_DFF_P_/SE, net scan_enable_0_132 taken out for the next attempt

The stage's retry did what it should: each stop named its pin, the pin's
net lost its wire in the next session, and that session passed the place of
the earlier stop. Each stop costs the first 20 to 55 min of the first pass;
sessions 4 and 5 met a new pin between 20% and 40% of the way through,
session 6 after 80%. The violation counts (478 to 490 at 20%, 1,158 to 1,239 by 30 to
40%) were not looked into, since no pass ended.

Figures
-------

Before the repair (route-8's wires, its SPEF read at each corner), as the
stage reports them::

   corner      setup    setup TNS   ends       hold     hold TNS   ends  >120 ps   >80 ps
   ss         -121.0      -6413.7    306        0.2          0.0      0      544    15801
   tt          109.7          0.0      0       -0.7         -1.0      2      116     1905
   ff          176.1          0.0      0       -3.5        -12.3      4      106     1203
   hold endpoints under 5 ps at ss or ff: 30

These are repair-8's figures again. No route session finished, so there are
no figures after the repair. The resizer's own estimate after the probe's
slew step was -82.1 ps of setup and -3.5 ps of hold (worst over the three
corners), with the 88 changed nets on Steiner estimates.


Not run
-------

- No route session of the probe finished, so the report session, the wire
  check on a repaired database (``flow/check_wires.py``), the figures after
  the repair and the routed DRC count are missing. ``make check-wires-bad``
  was run on the committed bad case and still rejects all four planted
  faults and the missing database.
- The full repair (slew to 80 ps, setup and hold) was not run: the probe's
  route alone took the session's time. From the probe, a full repair needs
  about 10 min to read the design and report, the repair itself (36 min at
  120 ps in repair-8, more at 80 ps), 29 min of pin access and about an hour for the first route pass
  at 3 threads, before any stop.
- The make loop over route sessions was not run end to end. The route
  sessions above were started one by one with the stage's own commands,
  each reading the probe's repaired database; the status 2 exits were seen
  but make's restart was not.
- ECO after the stage, ``make final`` and sign-off were not run.

Next step: the clip edges of each pass are known before the route starts.
Before routing, every net that keeps its wire and meets a pin on one side of
a clip edge while all of that pin's access points lie on the other side
should lose its wire too (reason ``access``), so that the router never
stops on it. Two rough forms of that test were run on the probe's repaired
database against the first pass's 3-gcell edges (a Tcl session of 31 s,
not committed):

- by pin boxes alone, 49,656 of the 307,962 pins on kept nets cross an edge
  and have a clip without a preferred access point, on 30,965 nets;
- with the wires' path and via points on M1 and M2 inside the pin box as
  contacts, 8,247 nets are flagged, both stops among them.

Both are far too coarse, since each session met only one such pin in its
pass. The test must use the exact pin shapes and every access point of
the instance's pattern, as the router does, before it can go into the stage.
