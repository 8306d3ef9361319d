route-11: the tree's wide nets split, and the slew repair on Steiner estimates
==============================================================================

Route-10's base tree missed DR-15 after routing: 80.9 ps at SS on the leaf
drivers under ``u_migrate``'s row clock 3, against 75 ps. The tree builder
left the top of eight gated subtrees (the four row clocks of ``u_migrate``,
two of its skid clocks, its port clock and ``u_nsmap``'s C1 clock) as one net
from a BUFx24 to 16 BUFx24 branch buffers spread over up to 33 by 25 um. On
placement estimates the worst such net read 57.6 ps, on the global routes
83.7 ps and routed 80.9 ps. The tree stage now splits a net that drives more
than 12 tree buffers and nothing else into halves along the longer side of
its loads, each half under its own copy of the driver, placed beside the
driver and fed from the driver's input (``flow/cts.tcl``, WIDE NETS). No
stage is added.

Route-11 is a trial of that change and of the global-route stage's repair.
It started from route-10's placement: the synthesis, floorplan, grid,
placement and scan stages of route-10 were copied into a new build folder
with their keys, so make began at the tree stage. The tree stage ran at
commit ``1750655``, at 8 threads. The global-route stage was then run three times
on the same tree database, side by side, to compare how its repair
estimates the nets that it changes, and detailed routing, the ECO and
finishing went on from one of them (``route-11s``, commit ``213621e`` with
``FLOW_ROUTE_REPAIR_ESTIMATE=steiner``, 8 threads). Route-11m ran at
``2d3e5d7``. C0's repair trial (c0-11) and a second sign-off run of route-10
shared the machine, with the load average between 13 and 20 on 15 cores.

Tree
----

Two forms of the split were tried first and stopped after the tree::

   copies at their groups' centres, nets over 8 loads   the feeding ICGx4 drove
                                                        two BUFx24 up to 39 um
                                                        apart: 64.5 ps
   copies beside the driver, nets over 8 loads          u_pass's gated subtree
                                                        (10 loads) came 19 ps
                                                        later; core_clk skew
                                                        55.1 -> 73.9 ps
   copies beside the driver, nets over 12 loads         kept (below)

With nets over 12 loads split (8 nets, 8 copies), the tree stage read, on
placement estimates::

                         route-10    route-11
   clock slew SS         57.6 ps     45.5 ps
   core_clk skew SS      55.1 ps     55.1 ps
   port registers SS     32.1 ps     32.1 ps from the mean (limit 55.6)
   after repair          -9.8 ps     -10.6 ps setup, +7.8 / +7.4 ps hold

Global route
------------

The first route had no overflow (27.60% of the tracks) and read -61.2 ps
of setup and -12.4 ps of hold (route-10: -76.9 ps). Three repairs followed
on copies of the same database:

=================  ==================  ==================  ==================
                   each changed net    slew repair on      all repairs on
                   routed (default     Steiner estimates   Steiner estimates
                   before)             (route-11m)         (route-11s)
=================  ==================  ==================  ==================
threads            8                   6                   6
slew repair        21.5 min, 1,672     under 1 min, 1,558  38 s, 1,558
                   buffers             buffers             buffers
setup repair       28 min              about 35 min        about 26 min
after the reroute  +5.1 / +7.6 ps      +5.1 / +8.4 ps      -7.2 / +8.1 ps
(setup / hold)
stage              76.5 min            58 min              48 min
overflow, use      0, 27.68%           0, 27.67%           0, 27.67%
=================  ==================  ==================  ==================

With every repair on Steiner estimates the setup repair reached +7.0 ps
on its own figures, but the reroute took 14 ps of that back. The slew repair
loses nothing that way, so only it uses Steiner estimates now
(``FLOW_ROUTE_REPAIR_ESTIMATE`` = ``steiner``, the default from
``2d3e5d7``), and the setup repair reads routed parasitics. The setup repair
dominates the stage; its time depends on the machine's load, and all three
ran beside other work. The clock slew on the global routes was 54.7 ps
(route-10: 83.7 ps), and no clock pin was over 75 ps.

Detailed route and after
------------------------

Route-11s's global routes, with -7.2 ps, went on to detailed routing, since
its database was ready first. The router took 71.8 min at 8 threads (21.4 GB
peak) and left no violation::

                         route-10    route-11s
   setup SS              -26.1 ps    -19.3 ps
   hold                  +5.5 ps     +4.1 ps
   clock slew SS         80.9 ps     57.7 ps (clkbuf_repeat_157/A)
   clock pins over 75    4           0 of 26,696
   port registers SS     41.4 ps     35.9 ps from the mean
   port registers FF     32.8 ps     28.0 ps

The flavour-swap ECO changed 404 cells (setup 396, of which 3 on an SRAM's
clock branch, slew 5, hold 1) and finishing read the result::

   eco after setup: setup 7.8 ps, hold 4.1 ps, 399 changes
   eco slew pass 1: 8 pins over the limit
   eco after hold: setup 7.8 ps, hold 5.1 ps, 405 changes
   final: worst slack max 7.76, worst slack min 5.15
   clock slew at ss: 57.7 ps at clkbuf_repeat_157/A
   instances: 92657 cells and macros

Route-10's finished database read +8.0 and +5.3 ps, so the split cost no
slack that the ECO could not win back.

.. image:: images/route-11.png

The finished block (``build/ote/final/ote.png``, reduced), and the congestion
map of route-11s's global routes:

.. image:: images/route-11-congestion.png

Own checks
----------

``make check-clocks check-layout`` on the finished database passed every
item::

   PASS port registers core_clk ss: 3418 pins, up to 33.7 from the mean of all registers, at most 55.6
   PASS port registers core_clk ff: 3418 pins, up to 27.6 from the mean of all registers, at most 55.6
   PASS port registers fab_clk ss: 80 pins, up to 10.9 from the mean of all registers, at most 125.0
   PASS clock slew ss: 57.7 ps at clkbuf_repeat_157/A, at most 75
   PASS utilization: 54.3% of 57319 um2 (cells 15064, macros 16056), target 53 +/- 3
   PASS slvt share: 4147 of 92657 instances, 4.5%, at most 35%

The core_clk skew over all registers was 55.8 ps at SS (route-10: 61.2 ps).
The scan, unknown-state and feed-point checks were not run on it.

Sign-off
--------

``signoff run signoff/ote.toml --only slack,clocks,electrical,parasitics -j 9``
ran on the finished database from 16:32. Slack and parasitics passed, and
electrical failed on four pins over 120 ps at SS that the ECO's slew passes
could not reach (it counted six), on long nets of placement buffers::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _081990_/A2 0.1305 ns (at most 0.12),
         place37130/A 0.1275 ns (at most 0.12)
         fail slew/shift/SS: (the same)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed

Route-10 left two pins over 120 ps before its ECO and none after. Whether
these four come from the setup repair on Steiner estimates, which is no
longer the default, was not checked. The clocks check had not finished at
17:11, when this record was written.

What failed or was not run
--------------------------

- Route-11 is a trial. It began at the tree stage on route-10's placement,
  and its global-route stage had all repairs on Steiner estimates, which is
  no longer the default. It is not a ``make signoff``.
- Of the sign-off command only the four timing checks above were started,
  and the clocks check had no result when the record was written.
- Four pins over 120 ps at SS remain on the finished database (above).
- Stage times were taken beside other work, and the three global-route
  runs had different thread counts.
