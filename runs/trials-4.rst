trials-4: clock-tree and ECO trials on route-3's databases
==========================================================

Short trials that led to the tree of commit ``35f904c`` and to the ECO
stage's acceptance check (commit ``5916f8b``). Each ran in the clean clone of
route-3 (``make --eval`` giving the flow's environment) on a copy of a
route-3 database; none of them is a stage output, and the scripts were the
committed ``flow/cts.tcl`` or ``flow/eco.tcl`` of the time with the changes
named below.

Clock tree
----------

Each tree trial ran ``flow/cts.tcl`` up to its timing repair on route-3's
scan database (6 threads), and its figures are the script's own clock report
before repair, with placement estimates at SS (clock wires on M5). Route-3's
tree, for comparison: worst clock slew 99.7 ps (20 pins over 75), core_clk
registers 349.9 / 396.2 / 453.3 ps (skew 103.3 ps), port registers up to
75.5 ps from the mean.

Columns: worst clock slew, core_clk skew over all registers, port
registers' largest distance from the mean, and mean insertion, all in ps.

=====  ==============================================================  =====  =====  =====  =====
trial  change                                                          slew   skew   port   mean
=====  ==============================================================  =====  =====  =====  =====
t1     tree buffers at the centre of their loads, deepest first;       109.9  143.7  94.5   445.6
       port feeds
t2     t1 and latency balancing (rounded counts, 15 ps a step, three   97.6   72.3   36.8   633.6
       passes)
t3     t2, centring again after the split pass, repeaters on tree      43.7   84.1   40.5   645.4
       edges over 35 um
t4     t3 at 21 ps a step, four passes                                 48.2   82.1   44.4   612.9
t5     t4, counts rounded down unless within a quarter step            40.2   93.4   57.4   562.2
t6     t5, counts taken from the port down with the rounding carried   --     --     --     --
t7     t6, only clock inputs are tree edges and only the port buffers  47.1   65.6   37.1   611.4
       are roots (committed)
=====  ==============================================================  =====  =====  =====  =====

Findings:

- t1: the slew fault of route-2 and route-3 (a branch buffer across a macro
  from its loads) is gone; the one pin left over 75 ps was a branch edge of
  about 90 um, which the repeaters of t3 cut. Without balancing the subtrees
  of the clock gates hang at different depths (d11 to d17 buffers) and the
  skew rises.
- t2 to t5: balancing each edge to its parent's latest arrival raised the
  tree's target whenever a rounded count overshot (t2 and t4), and rounding
  down left up to three quarters of a step on each level (t5).
- t2 also hung SRAM feeds on the last, BUFx2, balancing buffer (88 ps at the
  feed's input); balancing buffers are no longer feeder candidates.
- t6 counted a data buffer that drives a clock gate's enable as a tree node
  and so as a root: it added 2,273, 4,534, 22,304 and 51,471 buffers in its
  four passes and was stopped. t2 to t5 had the same fault in the edge list,
  so some of their balancing buffers may have stood on enable paths.
- t7 added 1,819 balancing buffers (644, 396, 450, 329 in four passes; a
  step of 21.0 to 23.9 ps) and 169 repeaters; the target rose from 584.6 to
  611.1 ps over the passes. Before repair its worst setup was -285 ps at the
  enable of ``u_payload_q`` entry 3's data gate (route-3's tree: -245 ps at
  entry 5's), and hold -65.8 ps (-72.8 ps).

ECO
---

On route-3's routed database with route-3's extracted parasitics read in
place of a new extraction (10 threads). The repair was the same in both
(``repair_design``, setup, then hold on the incremental global routes):
640 cells added, 860 resized or moved, estimated setup -292 -> -38 ps and
hold -80.7 -> +10.0 ps before routing.

- eco-3a: the wires of only the 2,482 changed nets taken out and routed
  incrementally. The detailed router stopped four times with DRT-1231 on
  pins of untouched registers (their nets were then taken out too), and its
  last run stayed at 11,715 violations (5,647 shorts, 3,865 end-of-line
  keep-outs) from the fifth pass to the 64th. No routed result.
- eco-3b: every signal wire taken out and the design routed again from the
  stored guides (the committed stage). No violations; on the extracted wires
  setup -292 -> -766 ps (``u_fwd_lo`` ``rd_out[33]`` to
  ``u_nsmap.winner[28]``, 829 ps on the 109 fF read-data net), hold
  -39.5 -> -0.5 ps, slew misses 1,500 -> 841 with up to 1,700 ps.
- eco-3c: the repair of eco-3a and eco-3b written to a database, then a new
  session that took out every signal wire, routed the design globally from
  scratch (no overflow) and in detail (no violations after six passes). On
  the extracted wires: setup -290.5 ps against -292.3 ps before the ECO, hold
  -73.1 ps against -39.5 ps. Its figures come from a script of its own that
  read no slack before the repair, so the acceptance check printed 0.0 for
  "before"; measured against the routed database it would have failed the
  check on hold.
