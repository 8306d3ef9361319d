route-15: B0 and C0 of the mended RTL
=====================================

Route-15 lays out B0 and C0 again after the mends of commit ``f930364``: a
migration whose range turns uncorrectable while it drains is aborted, the AHB
slave keeps ``ahb_hreadyout`` high in reset and serves an address phase taken
in the two edges of the reset hold (new flop ``held``, cleared by the
``fab_rst_n`` pin), and the bridge's hold-off after a core reset is seven core
cycles. C0's route holds the clock nets fixed (``9cc8fb6``).

It ran in a clean clone of main with an empty build folder, in two steps on
one build:

- ``make final FLOW_THREADS=12`` at ``f930364``, from 16:34:04 to 18:22:37,
  B0 from the RTL to GDS;
- ``make signoff FLOW_THREADS=12`` at ``9cc8fb6`` from 18:23, after a
  fast-forward of the clone. B0's stages read the same content at both
  commits, so their keys held and none ran again. The step ran B0's sign-off
  run, hand-off views and own checks, and C0 with its own checks and
  sign-off run.

The commits between ``f930364`` and ``9cc8fb6`` change documents, the bridge
hold-off check, C0's route and the wire check, none of which B0's stages
read. Other work shared the machine: small routing trials of 4 threads until
about 18:00, the landing checks of ``9cc8fb6`` from 18:05 to 18:24.

B0: stage times
---------------

::

   synthesis                16:34:04 -> 16:35:09    1 min 5 s
   floorplan, power grid    -> 16:36:55             1 min 46 s
   global placement         -> 16:49:18             12 min 23 s
   detailed placement, scan -> 16:53:42             4 min 24 s
   clock tree               -> 17:06:46             13 min 4 s
   global route session     -> 17:38:39             31 min 53 s
   detailed route           -> 18:13:46             35 min 7 s (30 min 8 s
                                                    in the router, 22.3 GB
                                                    peak)
   ECO                      -> 18:18:52             5 min 6 s
   finishing, GDS           -> 18:22:37             3 min 45 s

From an empty build to B0's GDS took 1 h 48 min 33 s (route-14: 1 h 57 min).

B0: global route, detailed route, ECO
-------------------------------------

The first global routes took 1,637 buffers for slew and 188 for setup, and
the two slew passes on the rerouted wires::

   slew pass 1: 90 pins over the targets, worst slack -91.1 ps
   slew pass 2: 2 pins over the targets, worst slack -3.9 ps
   clock pins over 75 ps at ss: 0 of 27633
   worst setup slack -15.6 ps, limit -250
   worst hold slack 6.9 ps, limit -100

Detailed routing ended with no DRC and no antenna violation (1,162,286
vias), at setup -53.9 ps and hold +1.8 ps on the extracted parasitics
(route-14: -20.9 ps). The flavour-swap ECO moved the clock of ten port registers first and
then won back setup::

   eco after clock: setup -58.0 ps, hold 1.8 ps, 7 changes
   eco after setup: setup 6.8 ps, hold 1.8 ps, 361 changes
   eco slew pass 1: 0 pins over the limit
   eco after hold: setup 6.8 ps, hold 5.1 ps, 373 changes
   eco flavours after: R 41719 L 55773 SL 4865 of 102374 instances
   eco accepted: setup -53.9 -> 6.8 ps, hold 1.8 -> 5.1 ps

Finishing read setup +6.76 ps and hold +5.06 ps, 93,692 cells and macros
(route-14: 92,720), and a clock slew of 54.1 ps at SS.

.. image:: images/route-15.png

B0's finished block (``build/ote/final/ote.png``, reduced).

B0: sign-off
------------

``signoff run signoff/ote.toml --record -j 7``, from 18:23 to 19:49
(86 min)::

   SIGNOFF OPEN ote (not signed off): 26 passed; open: goals; not
   applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup       +6.76 ps SS, +180.7 ps TT, +250.8 ps FF (func); shift mode
               +3.91 ns SS
   hold        +5.06 ps FF, +8.70 ps TT, +18.34 ps SS, both modes
   port skew   33.3 ps (limit 55.6); clock skew 58.0 ps
   IR drop     1.13% on VDD, 1.19% on VSS; power 98.3 mW at TT on the
               workload run
   crossings   114, every one of a listed scheme (the new entry for the
               pin's clear of u_ahb_slave.held included)
   mutants     29 of 30, 19 of 20 in control logic (survivors: port_ce
               stuck at 1 at u_stage's ce_in; ahb_hreadyout stuck at 1 in
               the address-phase decode of ote_ahb_slave)
   coverage    99.6% of lines, 98.7% of branches
   bench       decision latency 7, peer-in latency 8; 978 commands and
               978 completions per 1,000 cycles with the banks drawn at
               random, 1,000 and 1,000 with the banks taken in turn
   goals       fail bench_cmd_per_kcycle: 978 (at least 1000) [open]
               fail bench_cpl_per_kcycle: 978 (at least 1000) [open]

The only open item is the throughput with ranges in random order over the
banks, which stands in ``signoff/pending``. Every other check passes. The
lock check is not applicable in the clone, which has no copy of the
specification's lock beside it. The run wrote its figures to the clone's
``runs/signoff.csv``, which main now holds for ``ote``.

B0: own checks and views
------------------------

``own checks failed: none``: 17 chains shift (chains 0 to 5 of 1,134 flops,
6 to 15 of 1,133, chain 16 of 89 on fab_clk, one more than route-14 for
``held_bad``); utilization 54.5% (cells 15,200 um2, macros 16,056 um2), core
aspect 1.500, die aspect 1.489, SLVT 5.2% (4,865 of 93,692); core_clk port
registers within 33.3 ps of the mean at SS and 28.9 ps at FF, fab_clk within
5.5 and 2.7 ps; clock slew 54.1 ps at SS; unknown states after reset, core
reset gating, the bridge hold-off (7,203 cases, worst margin 0.556 ns),
power sources and lanes pass, and every bad input is rejected. ``make
handoff`` wrote GDS, LEF, ``ote_ss.lib``, ``ote_ff.lib`` (each in a session
of its own corner), netlist, SPEF and both modes' SDCs by 18:28.

C0: the route with the clock nets held
--------------------------------------

C0 started from B0's GDS at 18:23, at a lower priority beside B0's sign-off
run. The size-and-buffer stage repaired as before::

   slew: 1929 added, 130 resized, 0 removed; setup -2.3 ps, hold -18.7 ps
   hold: 133 added, 0 resized, 0 removed; setup 0.0 ps, hold 5.0 ps
   2733 unchanged nets keep their wires, from 15109 pins over 72 ps at ss

Its route then held 4,495 clock nets and 2,733 kept nets fixed and ran the
router's schedule pass by pass. The first attempt stopped at 19:05 on a pin
without an access point on a kept net (``DRT-1231`` at
``u_engine.u_peer_tx.g_entry[55].stamp_q[4]$_DFF_P_/SI``), whose wire the
second attempt took out. The second went from 60,112 violations after its
first pass to 12 at 19:35, and stayed at 12 to 23 through the rest of the
schedule::

   repair 20:02:38: detailed route done, 12 violations
   repair 20:02:40: 0 nets that kept their wires were routed again by the router
   repair 20:02:40: 4495 clock nets held fixed, 0 clock nets changed
   Viol/Layer M2: Short 12

The 12 shorts (``drc.rpt`` of the stage) are all on M2, each between a held
net and a net that the repair changed and the route laid anew: five with a
clock net (for example
``clknet_4_1__leaf_u_engine.u_migrate.g_read_row[2].row_clk`` and
``net62982``) and seven with a net kept for slew (for example
``u_engine.u_peer_rx.in_data[254]`` and ``in_data[220]``). The router
cannot move a held wire, and it found no other way to the changed nets'
pins beside it. A probe of the routed result (OpenDB, the instances under
each short's box) finds a buffer that the repair added under every one of
the 12 (for example ``wire62982``, ``BUFx2_ASAP7_75t_SL``, under the
``row_clk`` short, and ``load_slew63191``): the legalizer put each new
buffer where a held net's M2 wire crosses the row, and the buffer's pins
there cannot be reached without touching that wire. The stage's report, on the
extracted parasitics of the routed result::

   corner when   setup   hold   >80 ps
   ss     before   6.8   13.3    5740
   ss     after   -9.9   18.7     502
   violations after detailed route: 12

The stage therefore failed on the routing violations (``make`` exit 2 at
20:06), and C0 has no database at this commit: no ECO, GDS, views, own
checks or sign-off run of C0. The hold itself works (no clock net changed),
and holding the kept nets left 502 pins over 80 ps at SS after the route,
against 846 in c0-12 and 634 in c0-13. What remains is to keep the repair's new
cells off the rows under held M2 wires before the route, so that their pins
stay reachable.

Not run
-------

C0's ECO, finishing, views, own checks and sign-off run, and ``signoff run
--release`` on either configuration.
