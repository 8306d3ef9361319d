route-4: the balanced clock tree at the frozen outline
=======================================================

The clean clone of route-3 (``build/`` kept with route-3's stages), fast-
forwarded to each commit below and run with ``make``; make's content keys
kept synthesis, floorplan, placement and scan from route-3, so every stage
from the clock tree on is new:

- commit ``35f904c``, ``make route FLOW_THREADS=8``: the clock tree stage
  (15 min with repair); the repair session of global routing then stopped
  after 66 min with GRT-0229 (an M5 edge beside ``u_stage`` at a usage of
  65,535 against 3,400) in its first setup pass.
- commit ``5f38c33``, ``make route FLOW_THREADS=12``: the same stop at the
  same place after 35 min; the route from scratch that this commit tried in
  the same session aborted (signal 6).
- commit ``b486636``, ``make route FLOW_THREADS=12``: the repair session
  writes its database and ends on that error, and make starts a new session
  that routes it from scratch and goes on.

Clock tree (commit ``35f904c``), placement estimates at SS unless named::

   clock gates resized to ICGx4: 321; leaf buffers among their registers: 2,005
   tree buffers among their loads: 2,711 (37 beside a load for a macro)
   branch buffers added by the split pass: 27; edge repeaters: 169
   port feeds: core_clk 121.1 um through 3 buffers, fab_clk 40.8 um through 1
   balancing: 644 + 396 + 450 + 329 buffers, core_clk target 584.6 -> 611.1 ps

   before repair: setup -285.1 ps, hold -77.2 ps
   after repair:  setup -85.0 ps, hold +8.1 ps (5,561 hold buffers)
   core_clk SS 573.3 / 612.0 / 638.8 ps, skew 65.6 ps
   core_clk FF 351.5 / 372.2 / 401.2 ps, skew 49.7 ps
   port registers up to 37.5 ps (SS) and 20.7 ps (FF) from the mean
   clock slew 47.1 ps at SS (clkbuf_repeat_29/A), none over 75 ps
   87,455 cells and macros, 53% utilization

Against route-3's tree: slew 99.7 -> 47.1 ps, skew 103.3 -> 65.6 ps, port
registers 75.5 -> 37.5 ps from the mean, mean insertion 396 -> 612 ps, hold
buffers 3,260 -> 5,561, setup after repair -48.7 -> -85.0 ps.

Global route, repair session (commit ``b486636``): the first route converged
with no overflow (29.61% of the derated tracks used, 7 min 18 s). At global
route, before repair: setup -339.2 ps (``u_stage`` ``wd_in[106]``; route-3:
-414.7 ps), hold -97.9 ps (route-3: -199.2 ps), and ``peer_link_up`` -108.9
ps. ``repair_design`` then mended 892 nets (1,881 buffers, 293 cells
resized). The first setup pass stopped at once with GRT-0229 (a vertical
edge at gcell (119, 264) at a usage of 65,535 against 3,400), in every
commit above. Each resumed session routed the design again from scratch
without overflow (6 min 47 s and 6 min 30 s) and read setup -257.4 ps, then
-254.3 ps, and its first setup pass stopped again: GRT-0229 at the same edge,
then GRT-0228 on a horizontal edge at (132, 182). The third resumed session
was stopped at 16:46 so that the work could land; no routed database, GDS or
sign-off run comes from this tree yet.

So at this commit ``make signoff`` from an empty build stops in the repair
session of global routing. The routed figures of the README stay those of
route-3 (commit ``3c4ffee``, the tree before this one).
