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

![Finished ote, B0, run route-14](runs/images/route-14.png)

The picture is B0's finished block from run `route-14` at the frozen outline
(195.5 x 293.3 um core), with the peer buffers along the north edge (the TX
channel twice as wide as the RX channel), the directory banks in two columns,
and the south macro row with the lower directory banks, the staging SRAM
`u_stage` facing east and the tag banks. No macro stands in the update
channel between the columns.

## Release 1.0

Release 1.0 is commit `33a0043`, tagged `v1.0`. Run `route-14`
(`runs/route-14.rst`) is `make signoff FLOW_THREADS=12` from an empty build
in a clean clone of that commit, left alone from start to end. It built B0
and C0, their hand-off views and own checks, and ran `signoff run` on both
configurations, and ended with exit status 0 after 5 h 42 min. Every figure
in the table below comes from it.

- **B0 is signed off**: SIGNOFF PASS, 27 checks passed, and every own check
  passes.
- **C0 is not signed off**: SIGNOFF OPEN, 27 checks passed and one open,
  the 80 ps transition limit at SS (38 pins, worst 87.15 ps), which stands
  in `signoff/pending`. Every own check of C0 passes.
- `signoff run signoff/ote.toml --release`, run in a clone of `v1.0` on
  route-14's build: **SIGNOFF PASS**, 28 checks passed (record: the figures
  lie within 2% of `runs/signoff.csv`); lock not applicable there, since that
  clone has no copy of the specification's lock to compare with.
- `signoff run signoff/ote_c0.toml --release` has **not been run**: with
  `electrical` failing on the listed transition miss it cannot pass, and
  the machine's memory went to C0's third attempt instead. It is open.

The commits after `v1.0` on main add the records and documents of the
release and C0's third attempt at the transition limit
(`FLOW_REPAIR_KEEP_SLEW`), which changes C0's size-and-buffer stage only;
B0's stages have the inputs of `v1.0`.

## Targets and results

OpenROAD figures are on extracted parasitics with propagated clocks;
"sign-off" marks the figures of `signoff run`. B0's figures equal those of
route-13 (`runs/route-13.rst`) and C0's those of c0-12 (`runs/c0-12.rst`),
the same stages at `550801c`; route-14 repeated every one of them.

| Target | Specification | B0 (route-14, `33a0043`) | C0 (route-14, `33a0043`) |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | routed at 1.111 ns | the same |
| Worst setup slack | 0 at SS, TT and FF | +6.79 ps at SS, +174.4 ps at TT, +251.6 ps at FF (func; sign-off); -20.9 ps routed before the flavour-swap ECO | +11.3 ps at SS, +174.5 ps at TT, +251.5 ps at FF (func; sign-off) |
| Worst hold slack | 0 at SS, TT and FF, 5 ps (B0) or 10 ps (C0) of uncertainty | +6.25 ps (FF), +11.75 ps (TT), +19.53 ps (SS), both modes (sign-off) | +5.06 ps (FF), +8.82 ps (TT), +15.57 ps (SS) at 10 ps of uncertainty, both modes (sign-off) |
| Max transition | 120 ps (B0), 80 ps (C0) | no pin over 120 ps at any corner (sign-off's electrical check; worst 107.3 ps at SS, `u_peer_tx` recall_data[406], in its timing report) | **fails**: 38 pins over 80 ps at SS in both modes (worst 87.15 ps, `place37552/A`), none at TT or FF (sign-off's electrical check; pending) |
| Port registers from the mean clock arrival | within 55.6 ps at SS and FF | 33.2 ps (sign-off's port_skew figure, which passes at SS, TT and FF); `make check-clocks`: 33.2 ps at SS, 27.1 ps at FF | 32.8 ps at SS, 26.9 ps at FF (`make c0-check-clocks`); sign-off's clocks check passes |
| Clock slew of the base tree at SS | at most 75 ps (DR-15) | 57.4 ps at SS, no clock pin over 75 ps (`make check-clocks`) | 57.2 ps on B0's frozen tree |
| Commands, completions per 1,000 cycles | 1,000, 1,000 | 1,000, 1,000 (bench in B0's sign-off run) | 1,000, 1,000 (bench in C0's sign-off run; the same RTL) |
| Decision latency | at most 8 cycles | 7; peer-in latency 8; staging ship every 4 cycles (bench) | the same |
| Utilization | 53% | 54.3% of the core (15,070 um2 of cells, 16,056 um2 of macros) | 54.6% (15,268 um2 of cells) |
| Outline | 1.5 tall to 1 wide, die 59,440 to 59,460 um2 | core 195.48 x 293.22 um (1.500), die 199.80 x 297.54 um (59,448.5 um2) | the same (frozen) |
| Placed instances | about 89,000 in the plan | 92,720 cells and macros (63,235 cells after synthesis) | 94,792 |
| SLVT share | at most 35% of instances | 4.5% (4,180 of 92,720) | 5.2% (4,929 of 94,792) |
| Static IR drop | 3% per rail | 1.04% on VDD, 0.99% on VSS (sign-off); 94.9 mW at TT on the workload run | 1.04% on VDD (sign-off); 95.0 mW |
| Hold buffers | under 10% of the standard-cell area (C0) | 3.01% (453.7 of 15,070 um2; `make check-hold-area`) | 3.04% (464.8 um2; `make check-hold-area`) |
| ECO size | at most 5% of B0's instances added or resized (C0) | | 2.70%: 2,072 cells added and 435 resized (sign-off's frozen figures); sign-off's goals and frozen checks pass |
| Equivalence, DRC, LVS | pass | pass (equiv, rtl, drc, lvs, gatesim; sign-off) | pass |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (27 checks passed); the own checks pass | **not signed off**: SIGNOFF OPEN, 27 checks passed, electrical open on the listed transition miss; the own checks pass |

## Status

The figures above name their runs. At `v1.0` the RTL passes the bench (all
ten runs), coverage (99.6% of lines, 98.5% of branches) and the mutants (29
of 30, 20 of 20 in control logic; the draw's survivor is discussed at the
end of `doc/design_review.rst`), and `make check-lanes` passes. The RTL and
the outline are frozen (`doc/specification.rst`, RTL freeze); the changes
since the freeze are listed there with the route-8 and eco-8 path figures
behind each.

Closed:
- the specification, interface, integration notes and review table in `doc/`,
  with the review of the revised plan (DR-27 to DR-31) and of the changed
  specification (R-1 to R-10);
- the two Murphi models (`make model`, outside CI);
- the full-size RTL with all 17 macros, the registered SRAM boundaries, and
  the self-checking bench with the Python reference model;
- the floorplan with `u_stage` in the south row (`runs/floorplan-9.rst`) and
  the tree on it (`runs/trials-9.rst`);
- B0 signed off from one `make signoff` of the release commit from an empty
  build (`runs/route-14.rst`), with every own check passing (utilization,
  aspect, SLVT share, clock arrivals and slew, unknown states after reset,
  scan shift, power sources, core reset gating, lanes); B0's GDS took
  1 h 57 min and its sign-off run 85 min;
- C0 on B0's routed database under the rules of the late change: the frozen
  tree, equivalence with the RTL, 2.70% of B0's instances changed (at most
  5%), setup at every corner, hold at 10 ps of uncertainty, hold buffers at
  3.04% of the standard-cell area; every sign-off check but the transition
  limit passes, and every own check of C0 passes;
- the hand-off views of both revisions, built by `make signoff`
  (`make handoff`, `make c0-handoff`), each Liberty view written in a
  session that loads its corner alone, and the integration note
  (`doc/integration.rst`) with route-14's figures;
- the landing checks (`bash .ci/run`), 14 to 36 min depending on what
  shares the machine; the flow part stops at the power grid.

Open:
- C0's transition limit at 80 ps (`signoff/pending`): 38 pins over 80 ps at
  SS in route-14, none at TT or FF. Attempts, each with its run: c0-10,
  flavour swaps alone (817 pins); c0-11 and c0-12, size-and-buffer with every
  signal net routed again, then swaps (48 and 38 pins; route-14 repeats
  c0-12). The third, keeping the wires of unchanged nets near the limit
  through that route (`FLOW_REPAIR_KEEP_SLEW`, in the flow after `v1.0`),
  has a run up to C0's ECO (`runs/c0-13.rst`): 634 pins over 80 ps after
  the route (c0-12: 846) and 31 before the ECO's last slew pass (c0-12:
  45), so it lowers the count without removing it; its finishing and
  sign-off run were not made.
- Run time: `make signoff` of both revisions took 5 h 42 min in route-14,
  against the 5 hours that the run-time target allows. B0's part took
  3 h 22 min (GDS 1 h 57 min, sign-off run 85 min); C0's stages took 2 h 2 min
  after B0's GDS (87 min of it the route of every signal net) and its
  sign-off run 102 min, beside other runs.
- `signoff run --release` on C0's configuration (above).
- The open weaknesses listed at the end of `doc/design_review.rst`.

## Use

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, and `rumur` for `make model`. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks; it runs `make check` |
| `make check` | `signoff run` on lock, design, bench, coverage and mutants beside `make ci-flow`, then the unknown-state check, the core reset gating check, the bridge hold-off check, the lane checks, the bad inputs of the own checks and the ECO acceptance cases (`make check-eco-accept`) |
| `make ci-flow` | synthesis, floorplan and power grid, the early sign-off on that database, and the floorplan check with its bad-input case |
| `make place` | through detailed placement, into `build/ote/` |
| `make final` | scan, clock tree, global routing with repair, detailed routing, the post-route size-and-buffer stage when `FLOW_REPAIR` = 1 (off for B0), the post-route ECO (flavour swaps only), fill and GDS |
| `make handoff` | the views for chip integration in `build/ote/handoff/`: GDS, abstract LEF, one Liberty view for each corner (SS, FF), netlist, SPEF and the SDC of both modes |
| `make signoff` | B0 from synthesis to GDS, then side by side: `signoff run` on `signoff/ote.toml`, B0's hand-off views and own checks, and C0 (its ECO on a copy of B0's finished database, its hand-off views, own checks and `signoff run` on `signoff/ote_c0.toml`); both runs' figures go to `runs/signoff.csv` |
| `make c0-final`, `make c0-handoff` | C0 into `build/ote_c0/`: its SDCs written from B0's with only the hold uncertainty and the transition limit changed, the size-and-buffer stage on a copy of B0's finished database with every signal net routed again except the unchanged nets with a pin over 72 ps at SS, the flavour-swap ECO, fill, GDS, and the same views as B0's |
| `make check-hold-area` | hold buffers against the standard-cell area of B0's and C0's finished databases (bar 10%); `check-hold-area-bad` rejects a committed bad layout |
| `make check-layout`, `check-clocks`, `check-scan`, `check-xprop`, `check-power-sources`, `check-reset-gate`, `check-bridge`, `check-lanes` | the own checks; each has a `-bad` target on a committed bad input (`check-power-sources` has `power-sources-bad`); `check-wires-bad` shows the post-route repair's wire check failing |
| `make route-estimate` | a global route without repair on a placed or tree database, for comparing floorplans (`runs/floorplan-9.rst`) |
| `make model` | the two Murphi models (about 3 minutes) |
| `python3 flow/port_timing.py build/signoff/ote` | after a sign-off run, the port timing table of `doc/integration.rst` (worst setup at SS and hold at FF by interface) |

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
