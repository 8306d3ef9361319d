route-13: make signoff from an empty build with the slew passes after the reroute
=================================================================================

Route-13 is ``make signoff FLOW_THREADS=12`` in a clean clone of main with
an empty build folder. It was started at 20:20 at commit ``1811486``, which
moves the global-route stage's second slew repair after the reroute
(``runs/route-12.rst``). At 21:00, while its global-route stage ran, the
clone was moved to ``550801c``, which changes only ``flow/eco.tcl``,
``flow/finish.tcl`` and ``flow/route_repair.tcl`` (the SDC read after the
routed parasitics), so that the ECO and finishing, which had not started,
ran with it. The stages before the ECO have the same inputs at both commits:
their scripts, settings and sources are unchanged between them, and each
stage's key (``inputs.key``) is what ``550801c`` gives. The make process,
its build folder and its thread count were not touched. The landing checks
of ``625c5b1`` (the same flow) ran beside the detailed-route stage at a lower
priority and passed in 21 min.

Route-12's sign-off run shared the machine until 21:44, and from 22:19
C0's stages ran at a lower priority beside B0's sign-off run.

Stage times
-----------

::

   synthesis                20:20:34 -> 20:21:44    1 min 10 s
   floorplan, power grid    -> 20:23:35             1 min 51 s
   global placement         -> 20:36:47             13 min 12 s
   detailed placement, scan -> 20:41:13             4 min 26 s
   clock tree               -> 20:53:37             12 min 24 s
   global route session     -> 21:27:56             34 min 19 s
   detailed route           -> 22:07:16             39 min 20 s (32 min 35 s
                                                    in the router, 22.2 GB
                                                    peak)
   ECO                      -> 22:14:07             6 min 51 s
   finishing, GDS           -> 22:19:17             5 min 10 s

From an empty build to B0's GDS took 1 h 58 min 43 s.

Placement and tree
------------------

The stages up to the global route's repairs have the same inputs as
route-12's and gave the same figures: after the tree stage's repair, setup
-10.6 ps and hold +7.4 ps, core_clk port registers 31.8 ps from the mean at
SS and 22.9 at FF, clock slew 45.5 ps at SS, 90,370 cells and macros.

Global route
------------

The first route, the slew, setup and hold repairs and the reroute match
route-12's (27.60% of the tracks at first, setup -61.2 -> +7.1 ps, 577 hold
buffers, 27.67% after). Then the two slew passes on the rerouted wires::

   pass 1     93 pins over 80 ps; 27 nets repaired, 50 buffers, 5 cells
              resized; 1,438,226 um
   pass 2     5 pins over; 2 nets repaired, 2 buffers
   after      2 pins over 80 ps: the output port peer_rx_credit (83.9 ps)
              and its output buffer (81.6 ps); route-12: 91 pins, worst
              115.3 ps
   timing     setup +5.1 ps, hold +8.4 ps; no overflow

The passes print their slack 10^12 times too large (``-31511806488037.1
ps`` for -31.5 ps); the decision counts pins only. This is listed in
``doc/design_review.rst``.

Detailed route, ECO and finishing
---------------------------------

Detailed routing ended with no DRC and no antenna violation: 1,257,613 um
of wire and 1,150,167 vias. On the extracted wires::

   setup SS           -20.9 ps
   hold               +4.9 ps
   port registers     core_clk 35.3 ps from the mean at SS, 27.4 at FF
                      (limit 55.6)
   clock slew         57.4 ps at SS, no clock pin over 75 ps

The flavour-swap ECO, now reading the SDC after the parasitics, changed
327 cells (326 for setup, 2 for hold, one cell in both): setup -20.9 ->
+6.8 ps, hold +4.9 -> +6.2 ps; its slew pass found no pin over 120 ps.
Finishing read setup +6.79 ps, hold +6.25 ps, no pin over 120 ps at either
corner, 92,720 cells and macros (31,379 um2 with the macros, 55%), and
41,017 RVT, 56,188 LVT and 4,180 SLVT of 101,402 instances.

.. image:: images/route-13.png

The finished block (``build/ote/final/ote.png``, reduced).

Sign-off
--------

``make signoff`` ran ``signoff run signoff/ote.toml --record -j 7`` on the
finished database from 22:19 to 23:37 (4,703 s), beside B0's hand-off views
and own checks and, at a lower priority, C0's stages::

   SIGNOFF PASS ote: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

   setup       +6.79 ps SS, +174.4 ps TT, +251.6 ps FF (func); shift mode
               +3.88 ns SS
   hold        +6.25 ps FF, +11.75 ps TT, +19.53 ps SS, both modes
   slew        every pin under 120 ps at every corner (sign-off's
               electrical check); worst 107.3 ps at SS on
               u_peer_tx recall_data[406]/D in the timing report
   port skew   33.2 ps (sign-off's port_skew figure; limit 55.6)
   IR drop     1.04% on VDD (7.28 mV), 0.99% on VSS; power 94.9 mW at TT
               on the workload run
   mutants     29 of 30 (96.7%), 20 of 20 in control logic; the survivor
               is port_ce stuck at 1 at u_stage's ce_in, as before
   bench       decision latency 7, peer-in latency 8, 1,000 commands and
               1,000 completions per 1,000 cycles, staging ship every 4
               cycles
   equiv, rtl, gatesim, drc, lvs, grid, macros, routing, clocks, sdc,
   constrained, exceptions, power, ir, goals: pass

The figures are in ``runs/signoff.csv`` (cell area 15,070 um2, wire
1,257,613 um).

Own checks
----------

``make signoff`` ran the own checks after the hand-off views, and none
failed: all 17 scan chains shift (16 of 1,133 or 1,134 flops on core_clk
and one of 88 on fab_clk); utilization 54.3% of the core (cells 15,070 um2,
macros 16,056 um2), core aspect 1.500, die aspect 1.489, SLVT 4.5% (4,180 of
92,720); core_clk port registers within 33.2 ps of the mean of all
registers at SS and 27.1 ps at FF (limit 55.6), fab_clk within 10.9 and
7.4 ps; clock slew 57.4 ps at SS (limit 75, DR-15); unknown states after
reset, the core reset gating, the power sources and the lane checks pass,
and every bad input is rejected.

Run time
--------

B0's part of ``make signoff``, from an empty build to the end of its
sign-off run and own checks, took 3 h 17 min (20:20:34 to 23:37:46). C0's
part started at 22:19 beside it at a lower priority; at 23:45 its
size-and-buffer stage, whose repair session had ended at 22:33, was still
routing every signal net again, and it had not reached C0's ECO, views,
own checks or sign-off run when the work landed. The whole ``make signoff``
of both revisions therefore has no measured time from this run.

Verdict
-------

B0 is signed off from one ``make signoff`` from an empty build: SIGNOFF PASS
for ``ote``, and the own checks pass. This replaces route-10, whose
SIGNOFF PASS came from a second run of the sign-off command and whose tree
missed DR-15's 75 ps at 80.9 ps.
