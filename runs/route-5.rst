route-5: the balanced tree through routing, GDS and sign-off
============================================================

The clean clone of route-4 (``build/`` kept with route-4's stages up to the
clock tree), fast-forwarded to commit ``b3c934c`` and run with
``make signoff FLOW_THREADS=12``. make's content keys kept synthesis,
floorplan, placement, scan and route-4's clock tree (commit ``35f904c``'s
``flow/cts.tcl``, unchanged since); every stage from the repair session of
global routing on is new. Times: repair session 45 min, route session 9 min,
detailed route 29 min (24 min 36 s in the router, 22.4 GB peak), finishing,
hand-off views and own checks 15 min, ``signoff run`` 42 min.

Global route, repair session
----------------------------

The wrapped usage counters of route-4 came from the resizer's buffer
removal. On the database that route-4 left after ``repair_design``
(``resume_in.odb``), three trials at 4 threads each routed from scratch and
ran the setup repair on the global routes:

- ``-skip_buffer_removal``: ran through, -257.4 -> -102.9 ps, 442 s;
- ``-skip_buffer_removal -skip_gate_cloning -skip_vt_swap``: ran through,
  -257.4 -> -149.6 ps, 602 s;
- on placement parasitics instead of the global routes: -42.6 ps by its own
  estimates, which do not see the detours; stopped.

The default move sequence (``UnbufferMove`` first) had stopped with GRT-0228
or GRT-0229 in its first pass in every session of route-4. Commit
``b3c934c`` runs the setup repair of this session without buffer removal.
In route-5 (12 threads) the session read, in order:

::

   first route: no overflow, 29.61% of the derated tracks used
   at global route:      setup -339.24 ps, hold -97.90 ps
   repair_design:        893 slew violations, 1,881 buffers in 892 nets, 293 resized
   setup repair:         -219.3 -> -108.3 ps (1,293 resized, 143 buffers, 9 clones,
                         124 pin swaps; 127 endpoints left, RSZ-0062)
   hold repair:          1,442 endpoints, 246 hold buffers, -23.6 ps left (RSZ-0064)

Route session and detailed route
--------------------------------

::

   global route from scratch: no overflow, 30.12% used
   on the new global routes:  setup -191.5 ps (u_fwd_hi wd_in[6]), hold -28.1 ps
   detailed route:            817, 156, 13, 2, 2, 0 violations by pass
   extracted, OpenROAD:       setup -279.17 ps (u_stage wd_in[106]), hold -44.07 ps
                              (u_fwd_hi addr_in[2], FF)
   instances:                 91,671 cells and macros, 54% utilization

The tree did not hold once routed:

::

   core_clk SS  532.2 / 603.8 / 791.2 ps, skew 259.0 ps (after the tree: 65.6)
   port registers up to 181.5 ps (SS) from the mean (after the tree: 37.5)
   clock slew at SS: 230.5 ps at clkbuf_repeat_13/A (after the tree: 47.1), 17 pins over 75

A script of the routed database (routed length of every clock net against
the half-perimeter of its pins) found the cause. The nine longest clock nets
all have pins on both sides of ``u_stage`` (x 120.2 to 136.9 um, y 162 to
246 um) and were routed 2.6 to 4.3 times their half-perimeter:

::

   clknet_2_0__leaf_u_peer_tx.link_clk   8 pins  46.1 um -> 156.2 um
   clknet_4_13__leaf_core_clk            3 pins  38.1 um -> 153.1 um
   clknet_leaf_42_core_clk_regs         11 pins  51.2 um -> 151.5 um
   clknet_repeat_40                      2 pins  28.5 um -> 123.2 um

The guide of ``clknet_repeat_40`` runs on M4 and M5 alone, south round the
macro to y = 132 um. Over an SRAM only M6 runs east-west (M1 to M4 are its
obstructions), and the same script over the signal nets found 750 nets with
pins east and west of ``u_stage`` within its height, routed at a median 1.78
and a 90th percentile 3.87 times their half-perimeter (up to 8.4). Nets
across the directory banks route at 1.00 to 1.05 (median). The congestion
map shows the hottest cells round ``u_stage``:

.. image:: images/route-5-congestion.png

Sign-off
--------

``signoff run signoff/ote.toml --record`` on the GDS: SIGNOFF OPEN. The
failures:

::

   slack       setup SS -279.2 ps (u_payload_q head[1] to u_stage wd_in[106]),
               842 of 36,021 endpoints, 43.4 ns in all; output setup SS -149.9 ps
               (peer_tx_data[31], 13 of 1,433), TT -47.2 ps;
               hold FF -44.1 ps (u_peer_tx tail_ptr[2] to u_fwd_hi addr_in[2], 114
               endpoints), SS -21.7 ps (30), TT -18.3 ps (47)
   electrical  slew: 1,530 pins over 120 ps at SS (worst _76649_/A1 750 ps), 649 at TT,
               548 at FF, both modes
   clocks      port registers up to 187.4 ps from the mean at SS (276 of 3,424 over
               55.6), 161 ps at TT, 148 ps at FF; clock slew 75.3 ps at TT (at most 60,
               4 pins)

The slowest slew pin ``_76649_/A1`` is on ``net43842``: five pins from x
116.7 to 159.6 um across ``u_stage``, 123.6 um of half-perimeter, 330.7 um
routed, and a guide that reaches down to y = 150.5 um. All other checks
pass, among them DRC, LVS, IR drop, antenna (N/A for the kit) and the
parasitics.

The own checks: ``check-clocks`` fails (port registers 187.4 ps from the
mean at SS, clock slew 230.5 ps); scan shift, layout (53.6% utilization,
aspect 1.500, SLVT 4.7%), unknown states after reset and the feed points
pass, and every bad input is rejected.

Hand-off views
--------------

``make handoff`` (new in commit ``3a05ec3``) wrote the GDS, abstract LEF,
``ote_ss.lib`` and ``ote_ff.lib`` (each in a session with that corner
alone), netlist, SPEF and both SDC files, inside this run's ``make
signoff``. The SS view's session read setup -279.17 ps and hold -21.65 ps,
the FF view's setup +11.62 ps and hold -44.08 ps: the sign-off's worst setup
at SS and worst hold at FF. Written by hand on route-3's final database
before, they read -292.27 ps (SS setup) and -39.47 ps (FF hold), route-3's
sign-off figures.

What followed
-------------

Commit ``96c45e0`` lays every tree edge whose ends lie on opposite sides of
a macro round the macro's nearer end, with a buffer at each corner
(``flow/cts.tcl``, MACRO CROSSINGS), and gathers a net's far-side loads
under one buffer per side and its near-side loads under their own; route-6
builds that tree. The 750 signal nets across ``u_stage`` are not changed by
it.
