route-10: the post-freeze RTL on the revised floorplan, from an empty build
===========================================================================

Route-10 is the first ``make signoff`` of the RTL after its post-freeze
changes on floorplan-9, with ``u_stage`` in the south row. It ran in a clean
clone of commit ``417614d`` with an empty build folder, at 12 threads
(``make signoff FLOW_THREADS=12``), so it builds B0 only; C0's stages came
later (``runs/c0-10.rst``). The flow's settings were those of that commit:
data nets repaired to 80 ps at placement, the tree and the global routes,
setup margins of 75 ps (placement and tree) and 50 ps (global routes), the
tree frozen for every repair after it, and one global-route session with an
incremental reroute.

For about 20 minutes during the global-route session a second clone (commit
``2cce14a``, 8 threads) ran the same stage without its setup repair, as a
fallback while the setup repair printed nothing. It was stopped once the
repair finished, so it shared the machine with this run for that time.
A probe of the post-route repair stage (3 threads, up to 16 GB) ran beside
the whole of it.

Stage times
-----------

::

   synthesis                04:28:53 -> 04:31:13    2 min 20 s
   floorplan, power grid    -> 04:35:31             4 min 18 s
   global placement         -> 04:59:19             23 min 48 s
   detailed placement       -> 05:07:04             7 min 45 s
   scan stitching           -> 05:07:33             29 s
   clock tree               -> 05:41:09             33 min 36 s (tree 11
                                                    min, setup repair 15,
                                                    hold repair 6)
   global route session     -> 07:05:41             84 min 32 s (pin access
                                                    and route 11 min,
                                                    repair_design 25, setup
                                                    repair 37, hold repair,
                                                    legalization and reroute
                                                    9)
   detailed route           -> 08:08:17             62 min 36 s (51 min 18 s
                                                    in the router, 22.3 GB
                                                    peak)
   ECO                      -> 08:12:22             4 min 5 s
   finishing, GDS           -> 08:17:58             5 min 36 s
   hand-off views           -> 08:27:24             9 min 26 s
   own checks               08:27:24 -> 10:16       beside the sign-off run
   signoff run              08:24 -> 11:05          2 h 41 min
   make signoff in all      04:28:53 -> 11:05       6 h 36 min

From an empty build to the GDS took 3 h 49 min.

Placement and tree
------------------

Synthesis gave 25,549 um2 of cells (20.8% in registers). Global placement
read -158.6 ps with ideal clocks, and detailed placement, repaired to the
75 ps margin and 80 ps of transition, read +30.6 ps of setup and -16.1 ps of
hold at 51% (29,226 um2; 1,146 cells resized). The tree stage, with the
tree frozen for its repairs, read::

   before repair      setup -164.9 ps, hold -72.4 ps
   after repair       setup -9.8 ps, hold +7.8 ps (828 nets buffered for
                      slew, 4,085 hold buffers)
   core_clk SS        439.2 / 462.1 / 494.2 ps, skew 55.1 ps; port
                      registers 31.9 ps from the mean at SS, 23.0 at FF
   clock slew         57.6 ps at SS
   cells              90,373 cells and macros, 31,120 um2, 54%

Global route
------------

One session on the tree's database, with no overflow before or after the
repairs::

   first route        27.61% of all tracks, M6 18.93%, M7 4.72%
   at global route    setup -76.9 ps (u_migrate returned, from the
                      u_peer_rx read pointer), hold -9.1 ps
   repair_design      886 slew violations at 80 ps, 1,677 buffers, 211 cells
                      resized (25 min)
   setup repair       769 endpoints under the 50 ps margin, the worst 10%
                      worked: -114.4 -> -4.1 ps, 926 resized (674 of them
                      flavour swaps), 144 buffers, 7 clones (37 min)
   hold repair        619 endpoints, 539 hold buffers (+10.0 ps)
   after reroute      setup -4.1 ps, hold +7.2 ps, 1,437,548 um, 27.67%
   cells              92,740 cells and macros, 31,388 um2, 55%

The setup repair printed its first row and then nothing until its 1,510th
move, 37 min later. Under the incremental router every move reroutes the
changed nets, and each reroute runs the router's bookkeeping over the whole
grid, as a stack sample of the session showed (``FastRouteCore::run`` below
``updateDirtyRoutes``, called from the repair's parasitic update).

.. image:: images/route-10-congestion.png

The congestion map of the first route: no tile overflows, and the update
channel's densest tiles are north of the corridor.

Detailed route
--------------

Detailed routing ended with no DRC violation and no antenna violation;
1,260,128 um of wire and 1,150,620 vias (route-8: 1,307,012 um, 1,137,732).
On the routed database with extracted parasitics::

   setup SS           -26.1 ps  u_migrate port_wdata[109] (core_clk);
                                sram_read -6.4 ps (u_directory cpl5_check)
   hold               +5.5 ps
   core_clk SS        451.2 / 471.8 / 512.4 ps, skew 61.2 ps
   port registers     41.4 ps from the mean at SS, 32.8 ps at FF (limit
                      55.6 ps)
   clock slew         80.9 ps at SS, at a leaf buffer of u_migrate's
                      g_read_row[3] row clock

ECO and finishing
-----------------

The flavour-swap ECO changed 217 cells: 3 on the clock branch of
``u_dir_bank0`` (write side 26.4 ps, 17.0 needed), 213 for setup, 1 for slew
and 2 for hold. No port register was beyond 45 ps of the mean, so the tree
passes changed nothing::

   setup SS           -26.1 -> +8.0 ps (u_nsmap winner[16])
   hold               +5.5 -> +5.3 ps
   slew               2 pins over 120 ps before, none after
   flavours           56,239 LVT, 41,085 RVT, 4,081 SLVT of 101,422
                      instances

.. image:: images/route-10.png

The finished block (``build/ote/final/ote.png``, reduced).

Own checks
----------

``make signoff`` ran the own checks beside the sign-off command on the
finished database. Scan shift: all 17 chains pass (16 chains of 1,133 or 1,134
flops on core_clk and one of 88 on fab_clk). Layout: 54.3% of the core (cells 15,079
um2, macros 16,056 um2), core aspect 1.500, SLVT 4.4% (4,081 of 92,740).
``check-clocks``: core_clk port registers within 40.6 ps of the mean of all
registers at SS and 33.4 ps at FF (limit 55.6), fab_clk within 11.0 and 7.5
ps; it fails on the clock slew, 80.9 ps at SS on
``clkbuf_4_9__f_u_engine.u_migrate.g_read_row[3].row_clk/A`` (limit 75,
DR-15). Unknown states after reset, the core reset gating, the lane checks
and the feed points pass, and every bad input is rejected.

Sign-off
--------

``signoff run signoff/ote.toml --record`` ran from 08:24 to 11:05, beside
the own checks and, from 08:40, C0's stages and sign-off runs, with the load
average between 20 and 33 on 15 cores for most of it. Every check that
judges something passed (24), and the verdict was SIGNOFF FAIL only because
three rows of ``signoff/pending``, written for eco-8's misses, had nothing
failing under them::

   slack       fail pending/setup/func/*: nothing fails under the pending
               row ote:slack:setup/func/*: remove the row
   clocks      fail pending/port_skew/func/*: (the same)
   electrical  fail pending/slew/*: (the same)

The figures of the run (``runs/signoff.csv``)::

   setup       +7.95 ps SS (u_peer_rx rd_ptr[1] to u_nsmap winner[16]),
               +189.3 ps TT, +265.0 ps FF; output setup +38.1 ps SS
   hold        +5.32 ps FF, +9.29 ps TT, +17.05 ps SS
               (u_payload_q head_pick scan path), both modes
   port skew   core_clk 40.6 ps SS, 36.2 ps TT, 33.4 ps FF (limit 55.6);
               fab_clk 11.0 ps SS
   slew        no pin over 120 ps; worst 111.1 ps SS at u_payload_q
               g_entry[1].data_q[27]/D
   IR drop     1.04% VDD, 0.99% VSS (limit 3%); power 94.9 mW at TT on the
               workload run
   mutants     29 of 30 (one proved equivalent, one set aside; port_ce
               survives), 20 of 20 in control logic
   equiv, rtl, gatesim, drc, lvs, grid, macros, routing: pass

The rows were removed from ``signoff/pending`` at commit ``85d6eec``.

Sign-off again at 85d6eec
-------------------------

The same finished database was signed off again with the configuration of
``85d6eec`` (``signoff run signoff/ote.toml --record -j 6``, 11:56 to 14:22
on 25 December, beside a trial flow and C0's repair stage). The layout, RTL,
constraints and ``signoff/ote.toml`` are those of the first run, so every
figure came out the same, and ``runs/signoff.csv`` did not change::

   PASS  slack        42 of 42 items passed
   PASS  clocks       (port skew 40.6 ps SS, 36.2 ps TT, 33.4 ps FF)
   PASS  electrical   13 of 13 items passed
   PASS  mutants      29 of 30 caught, 1 proved equivalent; 20 of 20 in control
   PASS  rtl          6 of 6 items passed, 4131 s
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS ote: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

This is the first SIGNOFF PASS of B0. It is a second run of the sign-off
command on route-10's database, not one ``make signoff``: the flow ran at
``417614d``, and the sign-off that passed at ``85d6eec``.

What failed or was not run
--------------------------

- The first sign-off run ended SIGNOFF FAIL on the stale rows; SIGNOFF PASS
  came from the second run, at another commit (above).
- ``make signoff`` did not fit 5 hours: 3 h 49 min to the GDS, and the
  sign-off run 2 h 41 min beyond, 6 h 36 min in all.
- The base tree's clock slew misses DR-15's 75 ps after routing (80.9 ps).
- The post-route size-and-buffer stage was off (``FLOW_REPAIR`` = 0).

