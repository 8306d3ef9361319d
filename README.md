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

![Routed ote, run route-3](runs/images/route-3.png)

The picture is the routed block of run `route-3` at the frozen outline
(195.5 x 293.3 um core): the peer buffers along the north edge, the directory
banks in two columns, the tag banks in the south and the staging SRAM as an
island.

## Targets and results

The placement figures are from run `place-5`, made from the work tree of the
commit that set `TAGS` = 768 for good (see `runs/README.rst`); its timing is
OpenROAD's after detailed placement with ideal clocks at the slow corner (SS,
5% OCV, 33 ps setup uncertainty). The routed figures are from run `route-3`,
`make signoff` in a clean clone at commit `3c4ffee` (see
`runs/route-3.rst` for the three attempts that it took); figures named
"sign-off" come from its `signoff run`, the others from OpenROAD on the routed
database with extracted parasitics. The figures "after the tree" marked
route-4 come from the clock tree of this flow (commit `35f904c`, placement
estimates), whose run has not yet passed global routing (`runs/route-4.rst`). The bench figures come from
`signoff run signoff/ote.toml --only bench`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | placed and routed at 1.111 ns | route-3 |
| Worst setup slack after placement (SS) | within 5% of the period (-56 ps) | +1.2 ps (`u_cmd_lane` range register); every group meets | place-5 |
| Worst setup slack, routed (SS) | 0 | -292 ps at SS in sign-off (`u_peer_tx` link registers; 641 of 36,021 endpoints), -40 ps at TT | route-3 |
| Worst hold slack, routed | 0 | -39.5 ps at FF in sign-off (33 endpoints, scan inputs) | route-3 |
| Commands per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| Completions per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| Decision latency | at most 8 cycles | 7 (dispatch 6, first forward beat 7) | bench `+test=workload` |
| Utilization | 53% | 53.0% of the core after routing (cells 14,333 um2, macros 16,056 um2; `make check-layout`) | route-3 |
| Outline | 1.5 tall to 1 wide | core 195.48 x 293.22 um (1.500), die 199.80 x 297.54 um | route-3 |
| Placed instances | about 50,000 | 87,690 cells and macros after routing (61,065 after synthesis) at `TAGS` = 768 | route-3 |
| SLVT share | at most 35% of instances | 4.3% (3,755 of 87,690) | route-3 |
| Max transition | 120 ps (B0), 80 ps (C0) | fails: 1,500 pins over 120 ps at SS in sign-off (worst 842 ps) | route-3 |
| Clock slew at SS (base tree) | at most 75 ps (DR-15) | 47.1 ps after the tree, none over 75 (route-4); 289.1 ps routed with the earlier tree (74 pins over 75, route-3) | route-4, route-3 |
| Port registers from the mean clock arrival | at most 5% of the period (55.6 ps) | 37.5 ps at SS after the tree (route-4); 116.2 ps routed with the earlier tree (`make check-clocks`, route-3) | route-4, route-3 |
| Global route overflow, DRC | 0, 0 | 0, 0 (sign-off DRC and LVS pass) | route-3 |
| Static IR drop | 3% per rail | passes in sign-off | route-3 |
| Hold buffers | under 10% of cell area (C0) | not measured yet | |
| Sign-off | SIGNOFF PASS for B0 and C0 | SIGNOFF OPEN: 24 checks pass; slack, clocks and electrical fail, each under a row in `signoff/pending` | route-3 |

## Status

The figures above are from runs `place-5` (commit `3e22117`), `route-3`
(commit `3c4ffee`) and, for the clock tree, `route-4` (commit `35f904c`).
The RTL and the outline are frozen (`doc/specification.rst`, RTL freeze).

Closed:
- the specification, interface, integration notes and review table in `doc/`;
- the two Murphi models (`make model`, outside CI): both pass, and the four
  faults they found are fixed in the RTL (`doc/models.rst`);
- the full-size RTL with all 17 macros, and the self-checking bench with the
  Python reference model: all ten runs pass, coverage is 98.7% of lines and
  97.2% of branches, and every drawn mutant is caught (30 of 30, 20 of 20);
- constraints for `func` and `shift`, and the flow through detailed placement
  at 1.111 ns with `TAGS` = 768;
- the back-end stages to GDS at the frozen outline, run once from one
  `make signoff` with the earlier clock tree (`route-3`): scan stitching (17
  chains, checked by a shift simulation of the final netlist), clock trees,
  global routing with repair, detailed routing with no overflow and no DRC
  violation, finishing and GDS;
- a full `signoff run` in both modes on that GDS (`route-3`), with every
  failure in `signoff/pending`, and the own checks (utilization, aspect, SLVT,
  clock arrivals and slew, unknown states after reset, scan shift, bump feed
  points), each seen to fail on a committed bad input;
- a base clock tree within 75 ps at SS after the tree (DR-15): 47.1 ps, with
  the port registers within 37.5 ps of the mean (`route-4`, placement
  estimates). Tree buffers stand at the centre of their loads, long edges get
  repeaters, the ports feed their roots through a chain, and the subtrees of
  the clock gates are balanced from the port down (`flow/cts.tcl`).

Open:
- At this commit `make signoff` from an empty build stops in the repair
  session of global routing: with the new tree, the incremental router's
  usage counters wrap (GRT-0229, then GRT-0228, a usage of 65,535) in the
  first setup pass of every session, three sessions in a row
  (`runs/route-4.rst`). So the new tree has not been routed, and the routed
  and sign-off figures are still route-3's, with the earlier tree. That tree
  put a branch buffer of the `u_peer_tx` link clock across `u_stage` from its
  leaves (289 ps routed slew, port registers up to 116 ps from the mean).
- Sign-off fails on slack, clocks and electrical (`signoff/pending`, from
  route-3).
- Setup misses by up to 292 ps at SS after routing in route-3, and the
  routed design has slew misses that the global-route estimates did not
  show; all of the 25 worst lie on nets that cross `u_stage` or pass between
  it and `u_fwd_lo`, routed 2 to 7 times their bounding box.
- The new tree costs insertion and hold buffers: mean insertion 612 ps
  against 396, and 5,561 hold buffers after the tree against 3,260; setup
  after the tree's repair is -85.0 ps against -48.7.
- The ECO stage is written but off, and now fails rather than keep a worse
  result. Three trials on route-3's routed database failed: an incremental
  route stalled at 11,715 violations, a full route from the stored guides took
  setup from -292 to -766 ps, and a route from scratch kept setup (-290.5 ps)
  but took hold from -39.5 to -73.1 ps (`runs/trials-4.rst`).
- The route gate is open to 250 ps of setup and 100 ps of hold; the target
  is 56 ps and 5 ps.
- The wall time of one `make signoff` from an empty build is only known as
  the sum of route-3's stages: about 14 min to placement, 15 min for the
  tree, 68 min for the repair session of global routing, 7 min for its
  route session, 25 min of detailed routing on 12 threads, 4 min to finish,
  a few minutes of own checks and 37 min of sign-off.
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
| `make final` | scan, clock tree, global routing with repair, detailed routing, ECO (off by default), fill and GDS |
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
