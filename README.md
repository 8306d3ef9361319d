# Martinique-OTE

Martinique-OTE is the namespace ownership-transfer engine of a dual-controller
NVMe SSD. For every submission entry it looks up the target LBA range in a
2,048-entry directory, decides whether this controller owns the range, and
either dispatches the command to the flash translation layer with a tag or
forwards it to the peer controller over a 256-bit credit link. It moves ranges
between the two controllers with a drain, fence, ship and acknowledge sequence,
and it carries the 576-bit host-DMA data bus from west to east through two
register stages. It is one flat block, `ote`, in ASAP7 at 900 MHz, with 17 SRAM
macros.

![Finished ote, run eco-8](runs/images/eco-8.png)

The picture is the finished block of run `eco-8` (route-8's routed database
after the post-route ECO, which moves nothing) at the frozen outline
(195.5 x 293.3 um core): the peer buffers along the north edge, the directory
banks in two columns, the tag banks in the south and the staging SRAM as an
island facing east.

## Targets and results

The placement figures are from run `place-5`, made from the work tree of the
commit that set `TAGS` = 768 for good (see `runs/README.rst`); its timing is
OpenROAD's after detailed placement with ideal clocks at the slow corner (SS,
5% OCV, 33 ps setup uncertainty). The figures "after the tree" marked
route-4 come from the clock tree of this flow (commit `35f904c`, placement
estimates). The routed figures are from run `eco-8`: route-8's routed database
(`make signoff` from an empty build in a clean clone brought to commit
`670cd54`, `runs/route-8.rst`) after the post-route ECO of commit `b1da300`,
finished and signed off by `make signoff` in the same clone
(`runs/eco-8.rst`). Figures named "sign-off" come from its `signoff run`,
the others from OpenROAD on the finished database with extracted
parasitics. The bench figures come from
`signoff run signoff/ote.toml --only bench`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | placed and routed at 1.111 ns | route-5 |
| Worst setup slack after placement (SS) | within 5% of the period (-56 ps) | +1.2 ps (`u_cmd_lane` range register); every group meets | place-5 |
| Worst setup slack, routed (SS) | 0 | -75.7 ps at SS in sign-off (`u_fwd_lo` read data to `u_nsmap` any_match); TT, FF and output setup meet (route-8: -121.0 ps, 306 endpoints) | eco-8 |
| Worst hold slack, routed | 0 | meets at SS, TT and FF in both modes in sign-off; +3.2 ps in OpenROAD after the ECO (route-8: -3.5 ps at FF) | eco-8 |
| Commands per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| Completions per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| Decision latency | at most 8 cycles | 7 (dispatch 6, first forward beat 7) | bench `+test=workload` |
| Utilization | 53% | 53.3% of the core after routing (cells 14,478 um2, macros 16,056 um2; `make check-layout`) | route-8 |
| Outline | 1.5 tall to 1 wide | core 195.48 x 293.22 um (1.500), die 199.80 x 297.54 um | route-8 |
| Placed instances | about 50,000 | 89,360 cells and macros after routing (61,048 after synthesis) at `TAGS` = 768 | route-8 |
| SLVT share | at most 35% of instances | 5.9% (5,237 of 89,360) | eco-8 |
| Max transition | 120 ps (B0), 80 ps (C0) | fails: 214 pins over 120 ps at SS in sign-off (worst 281 ps), 94 at TT, 96 at FF (route-8: 544) | eco-8 |
| Clock slew at SS (base tree) | at most 75 ps (DR-15) | 44.7 ps after the tree, none over 75 (route-8); fails routed: 121.3 ps, 2 pins over 75, on the `u_peer_tx` link clock (`make check-clocks`); sign-off's clock slew item passed in route-8 | route-8, eco-8 |
| Port registers from the mean clock arrival | at most 5% of the period (55.6 ps) | 37.5 ps at SS after the tree (route-4); routed after the ECO 40.5 ps at SS, fails at FF with 75.7 ps (`make check-clocks`; route-8 in sign-off: 119.4 ps at SS) | route-4, eco-8 |
| Global route overflow, DRC | 0, 0 | 0, 0 (sign-off DRC and LVS pass) | route-8, eco-8 |
| Static IR drop | 3% per rail | passes in sign-off | eco-8 |
| Hold buffers | under 10% of cell area (C0) | not measured yet | |
| Sign-off | SIGNOFF PASS for B0 and C0 | route-8: SIGNOFF FAIL, 24 checks pass; slack, clocks and electrical fail, each under a row in `signoff/pending`. eco-8's run had not ended at this commit (DRC, LVS, gate-level simulation, IR pass; slack fails on setup) | route-8, eco-8 |

## Status

The figures above are from runs `place-5` (commit `3e22117`), `route-4`
(commit `35f904c`, the tree) and `eco-8` (commit `8d8eaf2`, routed and
signed off). Run `route-8` (`make signoff` from an empty build in a clean
clone of `3a46e1a`, brought to `670cd54` before its repair session, 6 h 54 min
in all) is the first to route the floorplan with `u_stage` facing east: it
reached GDS with no DRC violation, and sign-off read setup -121.0 ps at SS,
hold -3.45 ps at FF, 544 slew pins and port registers up to 119.4 ps from
the mean (`runs/route-8.rst`). Run `eco-8` took its routed database through
the post-route ECO, which changes cell flavours only and moves no wire:
OpenROAD then read setup -75.7 ps at SS, hold +3.2 ps, 214 slew pins and
port registers within 40.5 ps of the mean at SS but 75.7 ps at FF
(`runs/eco-8.rst`). In its `signoff run`, which had not ended at this
commit, DRC, LVS, gate-level simulation and IR pass, and slack fails on
setup at SS only; hold now meets at every corner. The RTL and the outline are frozen
(`doc/specification.rst`, RTL freeze).

Closed:
- the specification, interface, integration notes and review table in `doc/`;
- the two Murphi models (`make model`, outside CI): both pass, and the four
  faults they found are fixed in the RTL (`doc/models.rst`);
- the full-size RTL with all 17 macros, and the self-checking bench with the
  Python reference model: all ten runs pass, coverage is 98.7% of lines and
  97.2% of branches, and every drawn mutant is caught (30 of 30, 20 of 20);
- constraints for `func` and `shift`, and the flow through detailed placement
  at 1.111 ns with `TAGS` = 768;
- the back-end stages to GDS at the frozen outline, run through from one
  `make signoff` with this flow's balanced tree (`route-5`, and `route-3`
  with the earlier tree): scan stitching (17 chains, checked by a shift
  simulation of the final netlist), clock trees, global routing with repair,
  detailed routing with no overflow and no DRC violation, finishing, GDS and
  the hand-off views (`make handoff`: GDS, abstract LEF, a Liberty view for
  each of SS and FF, netlist, SPEF, SDC);
- a full `signoff run` in both modes on that GDS (`route-5`), with every
  failure in `signoff/pending`, and the own checks (utilization, aspect, SLVT,
  clock arrivals and slew, unknown states after reset, scan shift, bump feed
  points), each seen to fail on a committed bad input;
- a base clock tree within 75 ps at SS after the tree (DR-15): 47.1 ps, with
  the port registers within 37.5 ps of the mean (`route-4`, placement
  estimates). Tree buffers stand at the centre of their loads, long edges get
  repeaters, the ports feed their roots through a chain, and the subtrees of
  the clock gates are balanced from the port down (`flow/cts.tcl`);
- the global-route repair runs through: its setup repair leaves out buffer
  removal, which had wrapped the incremental router's usage counters in
  every session of route-4 (`runs/route-5.rst`).
- the post-route ECO on the routed database (`flow/eco.tcl`, run `eco-8`):
  port-register clock branches, setup paths, slew drivers and hold paths
  take R, L or SL twins of the same outline, 1,453 cells in all, and the
  result is kept only if neither worst slack gets worse.

Open:
- Route-8 (`runs/route-8.rst`) took 6 h 54 min from an empty build to the
  verdict on 12 threads, 1 h 57 min of it in `signoff run`, which is too
  long for one session to land its record: the tree stage 53 min, the repair
  session 69 min, the route session 38 min and detailed routing 58 min. To
  fit a session on this machine, the tree stage's setup repair now works on
  the worst endpoint only (commit `e1fe9c2`), and the setup repairs on
  global routes on the worst 10% of the violating endpoints
  (`FLOW_ROUTE_REPAIR_TNS`, commit `670cd54`). The TNS they leave is larger:
  on the route session's global routes 21 endpoints still failed after the
  touch-up's setup repair.
- Route-8's tree has a core_clk skew of 173.3 ps after the tree (route-7,
  `u_stage` facing west: 85.1 ps) and 249.2 ps routed. With `u_stage`
  facing east its logic and the `u_migrate` and `u_peer_tx` pointer
  registers stand east of the macro, but they hang on a subtree west of
  it, whose edges go round the south end of the macro (up to 776 ps of
  insertion against a mean of 578 ps). The core_clk port registers read
  up to 114.8 ps from the mean routed (limit 55.6), and one `u_peer_tx`
  link-clock repeater reads 122.7 ps of clock slew.
- Sign-off fails (`signoff/pending`, from eco-8): setup -75.7 ps at SS,
  214 slew pins at SS, port registers 75.7 ps from the mean at FF. The
  ECO cannot reach what is wire-bound: the `u_fwd_lo` read paths into
  `u_nsmap` are SL already (-75.7 ps), seven `u_peer_tx` port registers
  stay 75.7 ps late at FF on a branch that is mostly wire, and the 214 slew
  pins left lie on long nets. Sizing and buffering after detailed routing
  are not in the flow (see below).
- A tree-stage trial of feeding loads across a macro from a buffer on their
  own side brought skew after the tree from 173.3 to 60.4 ps, but the tree
  stage's setup repair then made 27 tree cells SLVT and took it back to
  112.8 ps (`doc/design_review.rst`). The change is not in the flow yet.
- The cause found for most of it: over an SRAM only M6 runs east-west, and
  round `u_stage` it is full. 750 signal nets with pins east and west of
  `u_stage` were routed at a median 1.78 and a 90th percentile 3.87 times
  their half-perimeter (nets across the directory banks: 1.00), and the worst
  slew pins lie on them. Clock nets across it were routed 2.6 to 4.3 times
  their length, so the tree that read 65.6 ps of skew after the tree read
  259 ps routed, with 230.5 ps of clock slew. Commit `f0b1481` turns
  `u_stage` to face east (MY), towards the forward link and dispatch, which
  read the payload queue's head as it does: at global route with ideal
  clocks the worst setup went from -220.5 to -151.7 ps and the wirelength
  fell 1.8% (trial place-7c, `runs/trials-7.rst`), although more nets now
  have pins on both sides of the macro (1,100 against 943). Route-8 routed
  that floorplan: the `u_stage` write data is now the second worst routed
  path (-75.3 ps), after `u_fwd_lo` read data into `u_nsmap` (-121.0 ps).
  Routability mode in global
  placement did not help: it inflated 0.2 to 0.3% of the cell area, since
  the hot tiles lie over the macro (trial place-7b).
- Commit `96c45e0` lays every tree edge across a macro round it with a buffer
  at each corner. Its tree (run `route-6`, placement estimates) reads 40.5 ps
  of clock slew but 113.7 ps of skew and port registers up to 67.8 ps from
  the mean (over 55.6): the balancing target rose by about 10 ps in each of
  its eight passes. Two tree trials since (`runs/trials-6.rst`) hold the
  target (commit `41858e9`) and give the registers of mixed tree nets a
  buffer of their own (commit `119d49f`): skew 84.6 ps, port registers 68.6
  ps from the mean. What is left are whole subtrees of clock gates that end
  up to 66 ps after the mean, beyond the percentile that sets the target;
  their gates would need an earlier feed. The trees of the two trials are
  not routed.
- Route-6 stopped at the route gate: its repair session brought setup to
  -89.7 ps and hold to +2.4 ps on its own global routes, but the route
  session's fresh route read -401.0 ps (an `u_stage` write-data net of
  40.65 fF that the repair had not seen long) and 158.4 ps of clock slew
  (`runs/route-6.rst`). Each fresh route lays other nets round the area of
  `u_stage`, so the repair does not carry over. The route session now
  touches up the repair on its own fresh route and reroutes only the
  changed nets (commit `33a659b`, `FLOW_ROUTE_TOUCHUP`): on a placement with
  ideal clocks one round took setup from -220.5 to -112.1 ps, but the
  reroute of 22,829 nets left 155 slew misses and 32 failing endpoints;
  with `u_stage` facing east, -151.7 to -46.7 ps, 120 slew misses and 21
  endpoints (`runs/trials-7.rst`). In route-8, with a tree, one round took
  the fresh route from -228.1 to -26.0 ps on incremental routes and the
  reroute of 1,992 nets brought it back to -72.9 ps, hold +2.8 ps. A second
  round is possible and untried.
- Post-route sizing and buffering are left out, because no route after
  them was usable: on route-3's routed database an incremental route
  stalled at 11,715 violations, a full route from the stored guides took
  setup from -292 to -766 ps, and a route from scratch kept setup (-290.5 ps)
  but took hold from -39.5 to -73.1 ps (`runs/trials-4.rst`). The ECO's
  acceptance rule is checked in CI on the figures of those trials.
- The route gate is open to 250 ps of setup and 100 ps of hold; the target
  is 56 ps and 5 ps. Route-5 passed it at -191.5 ps and -28.1 ps, route-8
  at -72.9 ps and +2.8 ps.
- The block is far over the planned 50,000 instances at every `TAGS` in the
  accepted range (`doc/specification.rst`, Size); `TAGS` = 768 comes nearest.
- Traffic that falls on banks at random runs at 973 to 979 commands per 1,000
  cycles, below the plan's 1,000 (`doc/verification.rst`).
- The open weaknesses listed at the end of `doc/design_review.rst`.

## Use

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, and `rumur` for `make model`. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks; it runs `make check` |
| `make check` | `signoff run` on lock, design, bench, coverage and mutants, then `make ci-flow`, the unknown-state check, the bad inputs of the own checks and the ECO acceptance cases (`make check-eco-accept`) |
| `make ci-flow` | synthesis, floorplan, power grid and global placement, the early sign-off on that database, and the floorplan check with its bad-input case |
| `make place` | through detailed placement, into `build/ote/` |
| `make final` | scan, clock tree, global routing with repair, detailed routing, the post-route ECO (flavour swaps only), fill and GDS |
| `make handoff` | the views for chip integration in `build/ote/handoff/`: GDS, abstract LEF, one Liberty view for each corner (SS, FF), netlist, SPEF and the SDC of both modes |
| `make signoff` | everything from synthesis to GDS and the hand-off views, the own checks, then `signoff run` with every check, whose figures go to `runs/signoff.csv` |
| `make check-layout`, `check-clocks`, `check-scan`, `check-xprop`, `check-power-sources` | the own checks; each has a `-bad` target on a committed bad input (`check-power-sources` has `power-sources-bad`) |
| `make model` | the two Murphi models (about 3 minutes) |

`build/` holds every generated file and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `ote` |
| `tb/` | the top-level bench; `tb/macros/` holds the plain-write SRAM models |
| `model/` | the Python reference model and its vector generator |
| `tests/` | `tests/cases/`: vectors from the model and bad inputs for the flow's own checks; `eco_accept_cases.tcl`: the ECO acceptance cases |
| `murphi/` | the link and update-loop models |
| `constraints/` | one SDC for each mode |
| `flow/` | the OpenROAD and Yosys stages and their make fragments |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification and notes |
| `runs/` | the table of runs and a record of each run that decided something |
