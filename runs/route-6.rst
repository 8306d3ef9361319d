route-6: tree edges laid round the macros
=========================================

A clean clone with the content of commit ``96c45e0`` (``flow/cts.tcl`` and
``flow/backend.mk`` of that commit over ``afd7ecc``), whose ``build/`` was
given route-5's synthesis, floorplan, power grid, placement and scan stages;
make's content keys kept them, so every stage from the clock tree on is new.
``make signoff FLOW_THREADS=8``, started at 19:38. The clock tree stage
took 71 min (its setup repair 58 min), the repair session of global routing
62 min, the route session 12 min.

The change (``flow/cts.tcl``, MACRO CROSSINGS): a tree edge whose ends lie
on opposite sides of a macro's blocked box (with its halo), both within its
span, is laid round the nearer end of the box, 2 um beyond it
(``FLOW_CTS_DETOUR_MARGIN``), with a buffer at each corner and at most
``FLOW_CTS_SRAM_SPACING`` (35 um) between buffers. Before that, a net's loads
on the far side of a macro are gathered under one buffer per side, and its
near-side loads under one of their own. Port feeds and SRAM feeds follow the
same ways round. The balancing runs eight passes instead of four.

A first trial of the same code without the near-side buffer and with four
balancing passes (stopped during its setup repair) read, after the tree:
core_clk skew 161.9 ps at SS, port registers up to 111.9 ps from the mean,
clock slew 40.3 ps. The 400 earliest registers of its tree database hung on
about 50 different leaf nets, most of them under the clock gate of
``u_pass`` stage 2, so the near-side buffer alone does not explain the
spread.

Clock tree, placement estimates at SS
-------------------------------------

::

   loads gathered beyond a macro under 53 buffers
   tree edge repeaters: 226; edges laid round a macro: 40, ways round refused: 2
   balancing: 938 + 360 + 372 + 416 + 390 + 312 + 450 + 489 buffers,
              core_clk target 694.4 -> 754.0 ps (about +10 ps in each pass)
   before repair: setup -328.6 ps (u_payload_q entry 5 data gate enable)

   core_clk SS 691.4 / 762.9 / 805.2 ps, skew 113.7 ps
   core_clk FF 427.4 / 455.9 / 485.9 ps, skew 58.5 ps
   port registers up to 67.8 ps (SS) and 30.1 ps (FF) from the mean
   clock slew 40.5 ps at SS, none over 75 ps

The count of edges round a macro printed after the SRAM feeds (329, with 434
refused) also counted every candidate feeder that the SRAM search measured;
commit ``ab18817`` counts built edges only. Against route-4's tree: slew
47.1 -> 40.5 ps, but skew 65.6 -> 113.7 ps, port registers 37.5 -> 67.8 ps
from the mean (limit 55.6), mean insertion 612 -> 763 ps.

Global route and the gate
-------------------------

::

   first route: no overflow
   at global route:   setup -421.1 ps, hold -84.0 ps   (route-5: -339.2, -97.9)
   repair_design:     908 slew violations, 1,914 buffers in 908 nets, 278 resized
   setup repair:      -226.4 -> -89.7 ps (1,058 resized, 103 buffers, 12 clones;
                      41 endpoints left, RSZ-0062)      (route-5: -108.3)
   hold repair:       885 endpoints, 2 buffers and 87 resized, +2.4 ps (route-5: -23.6)

   route session, global route from scratch: no overflow, 30.10% used
   setup -401.0 ps (u_stage wd_in[68]), hold -8.3 ps
   core_clk SS 710.1 / 790.3 / 887.0 ps, skew 176.8 ps; port registers up to
   73.8 ps from the mean; clock slew 158.4 ps at clkbuf_repeat_14/A, 11 pins over 75
   93,952 cells and macros

The route gate (250 ps of setup) stopped the run at 22:08, before detailed
routing, with ``timing is too far from met to start detailed routing``. The
repair session had brought setup to -89.7 ps on its own global routes; the
route session's fresh route laid other nets round the hot area, and the
worst path now ends in ``u_stage`` write data through an AO21x1 that drives
40.65 fF (663 ps of slew, 214 ps of delay), a net that the repair had not
seen long. The clock nets too still read up to 158.4 ps of slew on the
global routes: the edges laid round ``u_stage`` are estimated short, but
their routes are not. The congestion map of the route session:

.. image:: images/route-6-congestion.png

What followed: the tree trials t8 and t9 (``trials-6.rst``). Global
placement runs without its routability mode (``flow/global_place.tcl``),
and the cells round ``u_stage`` are the next thing to spread; that needs the
stages from placement on, which did not fit in this session.
