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

![Placed ote, run place-9](runs/images/place-9.png)

The picture is the placement of run `place-9`: the post-freeze RTL on the
revised floorplan at the frozen outline (195.5 x 293.3 um core), with the
peer buffers along the north edge (the TX channel twice as wide as the RX
channel), the directory banks in two columns, and the south macro row with
the lower directory banks, the staging SRAM `u_stage` facing east and the
tag banks. No macro stands in the update channel between the columns.

## Targets and results

This commit changes the RTL (registers at the SRAM boundaries), the
floorplan and the flow after routed run route-8, and nothing has been routed
with them yet. The table therefore has two kinds of figures. The placement
and tree figures come from run `place-9` (`runs/trials-9.rst`): the RTL of
this commit but for the last sequencer change, placed on this floorplan with
this flow, OpenROAD at SS on placement estimates. The routed and sign-off
figures still come from run `eco-8` (`runs/eco-8.rst`), the routed database
of route-8 (commit `670cd54`) after the post-route ECO of commit `8d8eaf2`,
with the old RTL and the old floorplan. The bench figures come from
`signoff run signoff/ote.toml --only bench` at this commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | placed and routed at 1.111 ns | eco-8 |
| Worst setup slack after placement (SS) | within 5% of the period (-56 ps) | +20.6 ps with ideal clocks after repair to a 75 ps margin (route-8: -24.2 ps) | place-9 |
| Skew and port registers after the tree stage (SS, FF) | port registers within 5% of the period (55.6 ps) of the mean | core_clk skew 48.4 ps, port registers 30.0 ps from the mean at SS and 25.7 ps at FF after the stage's repairs (route-8: 229.5 ps, 73.2 ps); setup -15.5 ps, hold +7.9 ps | place-9 |
| Worst setup slack, routed (SS) | 0 | -75.7 ps at SS in sign-off (`u_fwd_lo` read data to `u_nsmap` any_match, now registered); TT, FF and output setup meet | eco-8 |
| Worst hold slack, routed | 0 | meets at SS, TT and FF in both modes in sign-off | eco-8 |
| Commands per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| Completions per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| Decision latency | at most 8 cycles | 7 (dispatch 6, first forward beat 7); peer-in latency 8 | bench `+test=workload` |
| Staging ship rate | one command every 4 cycles | 4 cycles | bench `+test=migrate` |
| Utilization | 53% | 51% of the core after placement (29,183 um2 of cells and macros); 53.3% routed in route-8 | place-9, route-8 |
| Outline | 1.5 tall to 1 wide, die 59,440 to 59,460 um2 | core 195.48 x 293.22 um (1.500), die 199.80 x 297.54 um (59,448.5 um2) | place-9 |
| Placed instances | about 50,000 (the plan now says about 89,000) | 63,468 cells after synthesis; 89,360 cells and macros routed in route-8 | place-9, route-8 |
| SLVT share | at most 35% of instances | 3.6% after placement; 5.9% routed in eco-8 | place-9, eco-8 |
| Max transition | 120 ps (B0), 80 ps (C0) | fails routed: 214 pins over 120 ps at SS in sign-off (worst 281 ps); the flow now repairs to 80 ps, and placement leaves 6 pins over 80 ps | eco-8, place-9 |
| Clock slew at SS (base tree) | at most 75 ps (DR-15) | 56.8 ps after the tree stage, none over 75; routed 121.3 ps on the `u_peer_tx` link clock in eco-8 | place-9, eco-8 |
| Port registers from the mean clock arrival, routed | 55.6 ps at SS and FF | fails: 40.5 ps at SS, 75.7 ps at FF (`make check-clocks`) | eco-8 |
| Global route overflow, DRC | 0, 0 | 0, 0 (sign-off DRC and LVS pass) | eco-8 |
| Static IR drop | 3% per rail | passes in sign-off | eco-8 |
| Hold buffers | under 10% of cell area (C0) | not measured yet | |
| Sign-off | SIGNOFF PASS for B0 and C0 | not signed off. Route-8: SIGNOFF FAIL, 24 checks pass; slack, clocks and electrical fail, each under a row in `signoff/pending`. Nothing of this commit has been through sign-off beyond the landing checks | route-8 |

## Status

The figures above name their runs. The RTL of this commit passes the bench
(all ten runs), coverage (99.6% of lines, 98.5% of branches) and the
mutants (29 of 30, 20 of 20 in control logic), and `make check-lanes`
passes all ten runs. The RTL and the outline are frozen
(`doc/specification.rst`, RTL freeze); the changes since the freeze are
listed there with the route-8 and eco-8 path figures behind each.

Closed:
- the specification, interface, integration notes and review table in `doc/`,
  with the review of the revised plan (DR-27 to DR-31) and of the changed
  specification (R-1 to R-10);
- the two Murphi models (`make model`, outside CI): both pass after the
  register changes (link model 2,903,903 states, update-loop model 804,349);
- the full-size RTL with all 17 macros, and the self-checking bench with the
  Python reference model;
- the SRAM boundaries that route-8 missed: the forward buffer's read data is
  registered beside the macro before the C1 select (recall), `u_stage` has a
  port register beside the macro and a read-ahead buffer before the ship
  select (one command every 4 cycles), parks in flight are counted (DR-27),
  and the payload-queue head select runs on a one-hot pointer. The peer-in
  read data stays unregistered (DR-28: +15.4 ps on route-8's routed wires);
- the malformed beat is counted in `LINK_MALFORMED` and its credit returned;
  one sequencer operation in the command lane at a time (M-13), held by
  `make check-lanes` with M-4's forward slots; the core reset's gating of the
  ports (`make check-reset-gate`); random-bank traffic's 973 to 979 per
  1,000 cycles traced to the bank refusal rule (`doc/verification.rst`);
- the floorplan with `u_stage` in the south row and the TX channel twice the
  RX channel (`runs/floorplan-9.rst`): at global route after the tree, setup
  -92.5 ps against route-8's -291.1, M6 at 17.88% of its tracks against
  21.76%, and the nets that crossed the old `u_stage` site at a median 1.18
  times their half-perimeter against 2.33, with no overflow;
- the tree on the new floorplan (`runs/trials-9.rst`): each correction was
  measured by leaving it out; the centring of tree buffers, the split of
  wide branch nets, the leaf centring and the port feeds no longer paid and
  are gone, and the feeds from a buffer on the load's own side are kept.
  Repairs after the tree keep off the tree's cells and nets;
- the flow's margins (`doc/implementation.rst`): data nets repaired to
  80 ps, setup margins of 75 ps at placement and the tree and 50 ps on the
  global routes, derived from route-8's losses; one global route, with the
  repaired nets rerouted incrementally;
- the landing checks run the function checks beside the flow at 12 threads.

Open:
- Nothing of this commit has been routed. The next run is `make signoff`
  from an empty build, which must fit 5 hours with the sign-off run.
- Post-route sizing and buffering (`flow/route_repair.tcl`, `make repair`)
  is written with its wire check (`flow/check_wires.py`, failing on the
  committed bad DEF pair), but its trial on route-8's database did not reach
  a routed result: detailed routing of the changed nets met DRT-1231 on an
  untouched pin and ran past 20 GB (`runs/repair-8.rst`). It is off by
  default (`FLOW_REPAIR` = 0), and the flavour-swap ECO runs on the routed
  database as before.
- The tree stage's setup repair with the tree frozen stalled in the pass
  over the critical cells' flavours; that pass is now left out
  (`runs/trials-9.rst`). The clock-gate enable paths are the worst paths
  after the tree (-191.6 ps on place-9's tree): the gates sit at the top of
  their subtrees and capture ahead of the registers.
- The route gate is still 250 ps of setup and 100 ps of hold.
- The single global-route session is untried to its end. On floorplan-9's
  tree (placement repaired to 120 ps) its `repair_design` to 80 ps took
  about 60 min, because each repeater reran the incremental router over the
  whole grid, and its setup repair then stalled (before `-skip_crit_vt_swap`
  was added) and was stopped (`runs/trials-9.rst`). Place-9's tree, whose
  placement already meets 80 ps, has not been routed.
- The landing checks took 46 min on a loaded machine (CI on `f0f11c5`),
  against the aim of about 20.
- The block is far over the planned 50,000 instances at every `TAGS` in the
  accepted range; the plan now states about 89,000.
- Hold buffers against the C0 budget, the hold endpoints within 5 ps of the
  limit, the C0 revision and its sign-off configuration are not done.
- The open weaknesses listed at the end of `doc/design_review.rst`.

## Use

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, and `rumur` for `make model`. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks; it runs `make check` |
| `make check` | `signoff run` on lock, design, bench, coverage and mutants beside `make ci-flow`, then the unknown-state check, the core reset gating check, the lane checks, the bad inputs of the own checks and the ECO acceptance cases (`make check-eco-accept`) |
| `make ci-flow` | synthesis, floorplan and power grid, the early sign-off on that database, and the floorplan check with its bad-input case |
| `make place` | through detailed placement, into `build/ote/` |
| `make final` | scan, clock tree, global routing with repair, detailed routing, the post-route repair when `FLOW_REPAIR` = 1 (off by default), the post-route ECO (flavour swaps only), fill and GDS |
| `make handoff` | the views for chip integration in `build/ote/handoff/`: GDS, abstract LEF, one Liberty view for each corner (SS, FF), netlist, SPEF and the SDC of both modes |
| `make signoff` | B0 from synthesis to GDS, then side by side: `signoff run` on `signoff/ote.toml`, B0's hand-off views and own checks, and C0 (its ECO on a copy of B0's finished database, its hand-off views, own checks and `signoff run` on `signoff/ote_c0.toml`); both runs' figures go to `runs/signoff.csv` |
| `make c0-final`, `make c0-handoff` | C0 into `build/ote_c0/`: its SDCs written from B0's with only the hold uncertainty and the transition limit changed, the ECO on a copy of B0's finished database, fill, GDS, and the same views as B0's |
| `make check-hold-area` | hold buffers against the standard-cell area of B0's and C0's finished databases (bar 10%); `check-hold-area-bad` rejects a committed bad layout |
| `make check-layout`, `check-clocks`, `check-scan`, `check-xprop`, `check-power-sources`, `check-reset-gate`, `check-lanes` | the own checks; each has a `-bad` target on a committed bad input (`check-power-sources` has `power-sources-bad`); `check-wires-bad` shows the post-route repair's wire check failing |
| `make route-estimate` | a global route without repair on a placed or tree database, for comparing floorplans (`runs/floorplan-9.rst`) |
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
| `constraints/` | one SDC for each mode (B0; C0's are written from them by `flow/c0.mk`) |
| `flow/` | the OpenROAD and Yosys stages and their make fragments |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification and notes |
| `runs/` | the table of runs and a record of each run that decided something |
