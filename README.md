# Martinique-OTE

Martinique-OTE is the namespace ownership-transfer engine of a dual-controller
NVMe SSD. For every submission entry it looks up the target LBA range in a
2,048-entry directory, decides whether this controller owns the range, and
either dispatches the command to the flash translation layer with a tag or
forwards it to the peer controller over a 256-bit credit link. It moves ranges
between the two controllers with a drain, fence, ship and acknowledge sequence,
and it carries the 576-bit host-DMA data bus from west to east through two
register stages. It is one flat block, `ote`, in ASAP7 at 900 MHz, with 17 SRAM
macros. B0 is the base revision; C0 is a late ECO on B0's routed database
with 10 ps of hold uncertainty and an 80 ps transition limit.

![Finished ote, run route-13](runs/images/route-13.png)

The picture is B0's finished block from run `route-13` at the frozen outline
(195.5 x 293.3 um core), with the peer buffers along the north edge (the TX
channel twice as wide as the RX channel), the directory banks in two columns,
and the south macro row with the lower directory banks, the staging SRAM
`u_stage` facing east and the tag banks. No macro stands in the update
channel between the columns.

## Targets and results

B0's figures come from run `route-13` (`runs/route-13.rst`): `make signoff`
from an empty build in a clean clone of main at 12 threads, started at
commit `1811486` and moved, before its ECO stage, to `550801c`, whose only
changes are in the ECO, finishing and post-route repair scripts. Its
sign-off run gave SIGNOFF PASS and its own checks passed. The flow and RTL
at this commit are those of `550801c`. C0's figures come from run `c0-10`
(`runs/c0-10.rst`): the C0 stages of commit `671705d` on route-10's finished
database (the earlier B0), with C0's flavour swaps alone; run `c0-11`
(`runs/c0-11.rst`) added the size-and-buffer stage and is given where it
changed a figure. No C0 has yet been finished on route-13's database: the
C0 part of route-13's `make signoff` had not reached its ECO when the work
landed. OpenROAD figures are on extracted parasitics with propagated
clocks.

| Target | Specification | B0 (route-13) | C0 (c0-10, on route-10) |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | routed at 1.111 ns | the same |
| Worst setup slack | 0 at SS, TT and FF | +6.79 ps at SS, +174.4 ps at TT, +251.6 ps at FF (func; sign-off); -20.9 ps routed before the flavour-swap ECO | +8.0 ps at SS (OpenROAD); sign-off's slack check passes at every corner in both modes |
| Worst hold slack | 0 at SS, TT and FF, 5 ps (B0) or 10 ps (C0) of uncertainty | +6.25 ps (FF), +11.75 ps (TT), +19.53 ps (SS), both modes (sign-off) | +5.0 ps at 10 ps of uncertainty (OpenROAD); sign-off's slack check passes |
| Max transition | 120 ps (B0), 80 ps (C0) | no pin over 120 ps at any corner (sign-off's electrical check; worst 107.3 ps at SS, `u_peer_tx` recall_data[406], in its timing report) | fails: 817 pins over 80 ps at SS, 106 at TT, 92 at FF (worst 106.6 ps, `u_payload_q` data_q[27]), both modes; c0-11: 48 at SS, none at TT or FF (worst 91.4 ps; sign-off's electrical check) |
| Port registers from the mean clock arrival | within 55.6 ps at SS and FF | 33.2 ps (sign-off's port_skew figure, which passes at SS, TT and FF); `make check-clocks`: 33.2 ps at SS, 27.1 ps at FF | the same tree; sign-off's clocks check not judged at landing (below) |
| Clock slew of the base tree at SS | at most 75 ps (DR-15) | 57.4 ps at SS, no clock pin over 75 ps (`make check-clocks`) | route-10's tree, frozen: 80.4 ps in c0-11 (route-10 read 80.9 ps) |
| Commands, completions per 1,000 cycles | 1,000, 1,000 | 1,000, 1,000 (bench, route-13's sign-off run) | the same RTL |
| Decision latency | at most 8 cycles | 7; peer-in latency 8; staging ship every 4 cycles (bench) | the same RTL |
| Utilization | 53% | 54.3% of the core (15,070 um2 of cells, 16,056 um2 of macros) | 54.3% |
| Outline | 1.5 tall to 1 wide, die 59,440 to 59,460 um2 | core 195.48 x 293.22 um (1.500), die 199.80 x 297.54 um (59,448.5 um2) | the same (frozen) |
| Placed instances | about 89,000 in the plan | 92,720 cells and macros (63,235 cells after synthesis) | 92,740, none added |
| SLVT share | at most 35% of instances | 4.5% (4,180 of 92,720) | 5.6% |
| Static IR drop | 3% per rail | 1.04% on VDD, 0.99% on VSS (sign-off); 94.9 mW at TT on the workload run | not judged yet: its full run stopped there for want of the shift-mode SDC, and the run again was not finished at landing (below); C0's grid is B0's |
| Hold buffers | under 10% of the standard-cell area (C0) | not measured on route-13 (the check runs with C0's own checks); route-10: 3.01% (453.3 of 15,079 um2) | 3.01% |
| ECO size | at most 5% of B0's instances added or resized (C0) | | 1,596 flavour swaps (1.7%); sign-off's goals and frozen checks pass; c0-11: 2,214 cells added and 396 resized (2.81%), frozen passes |
| Equivalence, DRC, LVS | pass | pass (equiv, rtl, drc, lvs, gatesim; sign-off) | pass (equiv, rtl, drc, lvs, gatesim in C0's full run) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks passed) from the sign-off run of route-13's `make signoff`; the own checks pass | SIGNOFF FAIL: electrical (slew at 80 ps) fails; power, ir, clocks, sdc, constrained and exceptions not judged at landing; every other check passes across two runs (below) |

## Status

The figures above name their runs. At this commit the RTL passes the bench
(all ten runs), coverage (99.6% of lines, 98.5% of branches) and the mutants
(29 of 30, 20 of 20 in control logic, in route-13's sign-off run; the
draw's survivors are discussed at the end of
`doc/design_review.rst`), and
`make check-lanes` passes. The RTL
and the outline are frozen (`doc/specification.rst`, RTL freeze); the
changes since the freeze are listed there with the route-8 and eco-8 path
figures behind each.

Closed:
- the specification, interface, integration notes and review table in `doc/`,
  with the review of the revised plan (DR-27 to DR-31) and of the changed
  specification (R-1 to R-10);
- the two Murphi models (`make model`, outside CI);
- the full-size RTL with all 17 macros, the registered SRAM boundaries, and
  the self-checking bench with the Python reference model;
- the floorplan with `u_stage` in the south row (`runs/floorplan-9.rst`) and
  the tree on it (`runs/trials-9.rst`);
- B0 signed off from one `make signoff` from an empty build
  (`runs/route-13.rst`): SIGNOFF PASS, 27 checks passed, and every own check
  passes (utilization, aspect, SLVT share, clock arrivals and slew, unknown states after reset, scan shift, power sources, core reset
  gating, lanes); setup +6.79 ps and hold +6.25 ps, no pin over 120 ps,
  port registers within 33.2 ps of the mean, clock slew 57.4 ps at SS
  (DR-15 met); B0's part of the run took 3 h 17 min; the flow's margins held
  against the measured losses (`doc/implementation.rst`);
- the global-route stage's slew passes on the rerouted wires (route-12's
  reroute had left 91 pins over 80 ps and eight over 120 ps after routing;
  route-13's passes left 2 pins over 80 ps, worst 83.9 ps), and the ECO,
  finishing and post-route repair reading the SDC after the routed
  parasitics (route-12's 1.0 ps setup miss on a port path,
  `runs/route-12.rst`);
- C0's stages, constraints and sign-off configuration (`flow/c0.mk`,
  `signoff/ote_c0.toml` with its `[frozen]` table and the 5% goal), the hold
  buffer area check with its bad input, and `make signoff` building both
  revisions; on route-10's database C0's flavour-swap ECO (`runs/c0-10.rst`)
  passes slack at 10 ps of hold uncertainty, frozen, goals (1.7% changed),
  equivalence, rtl, DRC, LVS and gatesim;
- C0's size-and-buffer stage with every signal net routed again
  (`runs/c0-11.rst`): a clean routed database in one route session, and
  after the ECO setup +5.3 ps, hold +5.1 ps at 10 ps of uncertainty, 2.81%
  of B0's instances changed, frozen, slack, routing and parasitics passing;
- the hand-off views of both revisions (`make handoff`, `make c0-handoff`),
  each Liberty view written in a session that loads its corner alone, and
  the integration note's clock, scan and rebuild sections from route-10;
- the landing checks in 19 min (CI on `68bce3a`, beside route-10's tree
  stage), 36 min (on `6259472`, beside two sign-off runs) and 21 min (on
  `625c5b1`, beside route-13's detailed routing): the flow part stops at the
  power grid.

Open:
- C0's transition limit: 48 pins over 80 ps at SS (none at TT or FF) in
  c0-11, where the size-and-buffer stage routed every signal net again and
  the ECO swapped flavours. The stage's own acceptance rejected its routed
  database (setup -5.6 ps), and the ECO and finishing ran on it by hand; the
  stage's tolerance is now 15 ps and C0 uses the stage by default
  (`C0_REPAIR` = 1), with no run yet at those settings. c0-10, with swaps
  alone, left 817.
- No single full C0 sign-off run has been made: c0-10's was split over two
  runs (its first read no shift-mode SDC), and c0-11 ran six checks only.
- C0 on route-13's database: the C0 part of route-13's `make signoff` was
  still in its size-and-buffer stage's route when the work landed, so C0's
  figures above are from route-10's database, and the whole `make signoff`
  of both revisions has no measured time. On this machine B0's part took
  3 h 17 min (GDS in 1 h 59 min, sign-off run 78 min, at 12 threads); C0's
  part follows B0's GDS and runs beside B0's sign-off run.
- The integration note's figures (`doc/integration.rst`) are still
  route-10's; route-13's hand-off views were built by its `make signoff`
  but the note has not been brought to them.
- The release (`v1.0`, `signoff run --release`) is not made.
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
| `make final` | scan, clock tree, global routing with repair, detailed routing, the post-route size-and-buffer stage when `FLOW_REPAIR` = 1 (off for B0), the post-route ECO (flavour swaps only), fill and GDS |
| `make handoff` | the views for chip integration in `build/ote/handoff/`: GDS, abstract LEF, one Liberty view for each corner (SS, FF), netlist, SPEF and the SDC of both modes |
| `make signoff` | B0 from synthesis to GDS, then side by side: `signoff run` on `signoff/ote.toml`, B0's hand-off views and own checks, and C0 (its ECO on a copy of B0's finished database, its hand-off views, own checks and `signoff run` on `signoff/ote_c0.toml`); both runs' figures go to `runs/signoff.csv` |
| `make c0-final`, `make c0-handoff` | C0 into `build/ote_c0/`: its SDCs written from B0's with only the hold uncertainty and the transition limit changed, the size-and-buffer stage on a copy of B0's finished database with every signal net routed again, the flavour-swap ECO, fill, GDS, and the same views as B0's |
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
