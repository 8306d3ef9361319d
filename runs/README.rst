Runs
====

One row a flow run that decided something. Timing is OpenROAD's after detailed
placement at the slow corner (SS, 5% OCV, 33 ps setup uncertainty, ideal clocks);
TNS is the resizer's endpoint TNS at the end of ``repair_timing``; hold is at the
fast corner before any hold repair. For the routed runs, timing is on
extracted parasitics with propagated clocks after detailed routing (route-1:
sign-off's worst setup and its total over failing endpoints), hold is the
worst over both corners, overflow is that of the final global route, and DRC
is the router's count. For route-3 and route-5, WNS, TNS and hold are sign-off's.

===========  ==========  ===============  ========  ===========  =========  ========  =====  ====================
Run          Commit      Stage reached    WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC    Cell area (um2)
===========  ==========  ===============  ========  ===========  =========  ========  =====  ====================
place-1      (before     detailed place   -184.7    -216,792     -15.9      n/a       n/a    12,089 (59% of 178 x
             295f4a2)                                                                         267 with macros)
place-2      (before     detailed place   +0.2      not kept     -15.7      n/a       n/a    12,616 (60%)
             3ca4976)
place-3      3ca4976     detailed place   -29.7     0            -15.6      n/a       n/a    12,796 (53% of
                                                                                              190 x 285)
place-4      eadc313     detailed place   -433.4    -3,282,801   -15.6      n/a       n/a    12,654 (53%)
place-5      3e22117     detailed place   +1.2      0            -15.4      n/a       n/a    12,453 (53%)
route-1      see record  GDS, sign-off    -880.1    -618,100     -330.1     0         0      13,953 (55.4%)
route-2      see record  GDS               -204.1    not kept     -34.3      0         0      14,334 (56.1%)
route-3      3c4ffee     GDS, sign-off    -292.3    -41,040      -39.5      0         0      14,333 (53.0% of
                                                                                              195.5 x 293.3)
route-4      b486636     GR repair,       -257.4    not kept     -94.6      0         n/a    14,417 (53%, after
                         stopped                                                              the tree)
route-5      b3c934c     GDS, sign-off    -279.2    -43,390      -44.1      0         0      14,691 (53.6%)
route-6      96c45e0     route gate,      -401.0    not kept     -8.3       0         n/a    15,177 (54%)
                         stopped
route-7      47c623e     GR repair,       -410.6    not kept     -79.4      0         n/a    14,455 (53%, after
                         stopped                                                              the tree)
route-8      670cd54     GDS, sign-off    -121.0    -6,414       -3.45      0         0      14,478 (53.3%)
eco-8a       b1da300     ECO, GDS,        -75.7     n/a          +3.2       0         0      14,478 (53.3%)
                         sign-off (DRC
                         and LVS fail)
eco-8        8d8eaf2     ECO, GDS,        -75.7     n/a          +3.2       0         0      14,478 (53.3%)
                         sign-off
repair-8     252ddb7     post-route       -121.0    -6,414       -3.45      n/a       n/a    route-8's
             (stage)     repair on                                                           database
                         route-8,
                         stopped
floorplan-9  5439dea     tree, global     -6.9      not kept     -15.6      0         n/a    12,478 (50%)
                         route estimate
place-9      4659da6,    tree (trial)     +20.6     not kept     -15.9      n/a       n/a    13,127 cells
             RTL                                                                             (51% with
             2b81417                                                                         macros)
repair-9     cf3c531     post-route       -121.0    -6,414       -3.45      n/a       n/a    route-8's
             (stage)     repair probe                                                        database
                         (40 nets) on
                         route-8,
                         stopped
route-10     417614d     GDS, sign-off    +7.95     0            +5.32      0         0      15,079 (54.3%)
c0-10        671705d     C0 ECO on        +8.0      0            +5.0       0         0      15,079 (54.3%)
             (C0         route-10, GDS,                          (10 ps
             stages)     sign-off                                uncert.)
c0-11        36bbd7d     C0 repair with   +5.3      0            +5.1       0         0      15,291 (54.7%)
             (C0         every signal                            (10 ps
             stages)     net rerouted,                           uncert.)
                         rejected; ECO
                         and GDS by hand
route-11     1750655     GDS (trial from  +7.8      0            +5.1       0         0      15,064 (54.3%)
             (tree),     route-10's
             213621e     placement)
             (route)
route-12     f7029dc     GDS, sign-off    +7.4      0            +4.8       0         0      15,065 (54.3%)
                         (slew and one
                         port path fail)
route-13     1811486,    GDS, sign-off    +6.8      0            +6.2       0         0      15,070 (54.3%)
             550801c     (SIGNOFF PASS)
             (ECO on)
c0-12        550801c     C0 on route-13,  +11.3     0            +5.06      0         0      15,268 (54.6%)
             (C0         sign-off (slew                          (10 ps
             stages)     at SS open)                             uncert.)
route-14     33a0043     GDS, sign-off    +6.8      0            +6.2       0         0      15,070 (54.3%)
             (v1.0)      (SIGNOFF PASS),
                         C0 stages
c0-13        fd4e6c6     C0 repair with   n/a       n/a          n/a        0         n/a    route-13's
             (C0         kept wires,                                                         database
             stages)     route
                         unfinished
route-15     f930364,    GDS, sign-off    +6.8      0            +5.1       0         0      15,200 (54.5%)
             9cc8fb6     (OPEN: goals);
                         C0 route with
                         held nets, 12
                         shorts
route-16     53ba290,    C0 on route-15   +6.5      0            +5.0       0         0      15,396 (54.9%)
             e745f52     (C0 stages),                            (10 ps
             (C0         sign-off (FAIL:                         uncert.)
             stages)     routing; open:
                         slew, goals)
route-17     1efa073,    C0 on route-15   +6.2      0            +5.0       0         0      15,397 (54.9%)
             24aafff     (C0 stages),                            (10 ps
             (C0         sign-off (OPEN:                         uncert.)
             stages)     routing, slew,
                         goals)
route-18     9c9ddf5     C0 route,        n/a       n/a          n/a        0         65     n/a
             (C0         stopped
             stages)
route-19     c17acfd,    C0 on route-15   +6.2      0            +5.0       0         0      15,397 (54.9%)
             2ee0213     (C0 stages),                            (10 ps
             (C0         GDS, routing                            uncert.)
             stages)     and electrical
                         checks only
route-20     6089827     B0 and C0 from   +6.8      0            +5.1       0         0      15,200 (54.5%)
                         an empty build,                                                     B0; 15,397
                         GDS, views,                                                         (54.9%) C0
                         both sign-offs
===========  ==========  ===============  ========  ===========  =========  ========  =====  ====================

Runs ``place-1`` and ``place-2`` were made from work in progress between those
commits, so they cannot be rebuilt exactly; their records keep the report lines.

For route-4, WNS and hold are OpenROAD's at global route after ``repair_design``
in the second repair session, before any setup or hold repair there, which
the incremental router's wrapped usage counter stopped (``route-4.rst``). The
trials of ``trials-4.rst`` (clock tree and ECO, on route-3's databases) have
no row, nor have those of ``trials-6.rst``.

For route-6, WNS and hold are OpenROAD's on the route session's global routes,
where the gate stopped the run (``route-6.rst``).

For route-7, WNS and hold are OpenROAD's at the first global route of the
repair session, before any repair there; the end of the session stopped the
run in that session's setup repair (``route-7.rst``). Its make process
started at ``33a659b`` and the clone was brought to ``47c623e`` before any
stage read the changed file. The trials of ``trials-7.rst`` (routability
mode, touch-up probe, ``u_stage`` facing east) have no row.

For route-8, WNS, TNS and hold are sign-off's (OpenROAD on the routed
database read the same -121.0 and -3.45 ps). Its first make process started at ``3a46e1a``; the
clone was brought to ``e1fe9c2`` before the tree stage and to ``670cd54``
before the repair session, for which make was started again
(``route-8.rst``).

For eco-8a and eco-8, WNS and hold are OpenROAD's after the ECO on
route-8's routed database (sign-off read the same -75.7 ps of setup, and no
hold miss). The ECO moves no cell and no wire, so overflow, DRC and cell
area are route-8's. Eco-8a's ECO extracted parasitics before writing its
database, which dropped the router's patches, and its GDS failed DRC and LVS;
eco-8 reads the routing stage's SPEF instead (``eco-8.rst``).

For repair-8, WNS, TNS and hold are those of route-8's routed database read
by the stage before its repair; no repaired database was written
(``repair-8.rst``). For floorplan-9, WNS and hold are those of detailed
placement with ideal clocks; its global-route figures at placement and after
the tree are in ``floorplan-9.rst``. Place-9 placed the post-freeze RTL
(commit ``2b81417`` of the RTL, before the sequencer change of ``197b741``)
on the revised floorplan with the flow of ``4659da6``; its tree trials are in
``trials-9.rst``, and its own tree stage, run with the tree corrections of
that commit, was stopped in a stalled setup repair.

For repair-9, WNS, TNS and hold are again those of route-8's routed database
read by the stage before a probe that repaired the nets of the 40 slowest
pins; its route sessions stopped on DRT-1231 at untouched pins and no
repaired database was written (``repair-9.rst``).

For route-10, WNS and hold are sign-off's; OpenROAD read +8.0 and +5.3 ps
on the finished database, and -26.1 and +5.5 ps on the routed database
before the flavour-swap ECO (``route-10.rst``). Its sign-off run ended
SIGNOFF FAIL on stale pending rows alone; a second run of the sign-off command
on the same database at ``85d6eec`` gave SIGNOFF PASS. For c0-10 they are
OpenROAD's on C0's finished database, with C0's 10 ps of hold uncertainty. C0
changes flavours only, so it has the same wires and no new DRC marker.

For c0-11, WNS and hold are OpenROAD's on C0's finished database after the
ECO, and overflow is that of the repair's incremental global route. The
stage's own acceptance rejected its routed database (setup -5.6 ps), which
was taken on to the ECO and finishing by hand (``c0-11.rst``).

For route-11, WNS and hold are OpenROAD's on the finished database after the
flavour-swap ECO (-19.3 and +4.1 ps routed, before it). It began at the tree
stage on copies of route-10's earlier stages, and its global-route stage,
one of three compared on the same tree database, estimated every repair on
Steiner trees (``route-11.rst``).

For route-12, WNS and hold are OpenROAD's after the ECO; sign-off read
-1.01 ps of setup on one port path (``route-12.rst``).

For route-13, WNS and hold are sign-off's (+6.79 and +6.25 ps). The run
began at ``1811486`` and went on from the ECO at ``550801c``, whose only
changes are in the ECO, finishing and post-route repair scripts
(``route-13.rst``).

For c0-12, WNS and hold are sign-off's on C0's finished database, at C0's
10 ps of hold uncertainty, and overflow is that of the repair's incremental
global route. Its repair and ECO ran in route-13's ``make signoff``, and a
second make at the same commit finished it after the session stopped
(``c0-12.rst``).

For route-14, WNS and hold are sign-off's for B0. It is ``make signoff`` of
the release commit; its C0 stages repeated c0-12's figures
(``route-14.rst``).

For c0-13, overflow is that of the repair's incremental global route; its
route had not ended when its record was written (``c0-13.rst``).

For route-15, WNS and hold are sign-off's for B0, built at ``f930364`` and
signed at ``9cc8fb6``. Its C0 route with the clock nets held fixed ended
with 12 shorts, so C0 was not built (``route-15.rst``).

For route-16, WNS and hold are sign-off's for C0 (setup +6.54 ps, hold
+5.01 ps); DRC is the router's count at the end of the held route, while
sign-off's routing check found 12 corner-spacing violations between held and
new wires. B0 is route-15's, signed again at ``53ba290`` with the same
figures (``route-16.rst``).

For route-17, WNS and hold are sign-off's for C0 (setup +6.16 ps, hold
+5.00 ps); DRC is the router's count at the end of the last round of the
held route, while sign-off's routing check found 1 corner spacing, listed
in ``signoff/pending``. B0 is route-15's and did not run again
(``route-17.rst``).

For route-18, DRC is the router's count when its route was stopped, in the
third attempt of round 0 after 28 passes; overflow is that of the repair's
incremental global route (``route-18.rst``).

For route-19, WNS and hold are the finishing stage's on extracted
parasitics, not sign-off's; DRC is the router's count at the end of the
last round, after which the router's checker found no marker. Only
sign-off's routing and electrical checks ran (``route-18.rst``).

For route-20, WNS and hold are sign-off's for B0 (C0: setup +6.16 ps,
hold +5.00 ps at 10 ps of uncertainty); DRC is the router's count at
the end of B0's detailed route and of C0's last round
(``route-20.rst``).
