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

![Finished ote, B0, run route-20](runs/images/route-20.png)

The picture is B0's finished block from run `route-20` at the frozen outline
(195.5 x 293.3 um core), with the peer buffers along the north edge (the TX
channel twice as wide as the RX channel), the directory banks in two columns,
and the south macro row with the lower directory banks, the staging SRAM
`u_stage` facing east and the tag banks. No macro stands in the update
channel between the columns.

## Where main stands

The figures below come from run `route-20` (`runs/route-20.rst`): B0 and C0
built from an empty build at commit `6089827` by `make signoff
FLOW_THREADS=12` (C0 on that run's finished B0 database), with the hand-off
views of both, and each revision signed by `signoff run --record`. The
commits after `6089827` change documents, run records and
`signoff/pending` only; the run's `--record` wrote to `runs/signoff.csv`
the figures that it already held for both revisions.

- **B0 is not signed off**: SIGNOFF OPEN, 26 checks passed and one open,
  the throughput goals: with ranges in random order over the banks the
  bench measures 978 commands and 978 completions per 1,000 cycles, at
  least 1,000 asked (1,000 and 1,000 when consecutive commands take the
  banks in turn). The miss stands in `signoff/pending`. Every other check,
  the netlist runs of every test included, and every own check passes.
- **C0 is not signed off**: SIGNOFF OPEN, 26 checks passed and two open,
  both listed in `signoff/pending`: the 80 ps transition limit (43 pins over
  it at SS in both modes, worst 109.3 ps at `wire62554/A`, and 1 at TT,
  83.0 ps) and the throughput goals, as B0. Routing passes with no pending
  row (no violation, short or open); every clock net kept its B0 wires (0
  of 4,495 changed, and the wire check passes); setup meets at every
  corner, hold meets at 10 ps of uncertainty, the ECO size is 2.69%, and
  the frozen tree and logic, equivalence, DRC, LVS, IR drop and the netlist
  runs pass. Every own check passes.
- Release 1.0 (`33a0043`, tag `v1.0`, run `route-14`) is the last release.
  Its B0 is signed off (SIGNOFF PASS, 27 checks, `signoff run --release`
  passes), and its C0 is not (38 pins over the 80 ps transition limit at
  SS). Its RTL has the faults mended since (below), its throughput figure
  was measured with the banks taken in turn, and its C0 route re-laid 161
  clock nets.

Mended since release 1.0, each with a case that fails before the mend (a
bench case for the first two, an own check for the bridge and the wire
check's bad input for C0's route; `doc/verification.rst`):

- A migration whose range turns uncorrectable while it drains is aborted
  (`ote_migrate`), so `MIG_START` is accepted again and firmware can install
  the range.
- The AHB slave keeps `ahb_hreadyout` high in reset and serves an address
  phase taken at either of the two edges of the reset hold (`ote_ahb_slave`,
  flop `held`); a bad access there ends with ERROR.
- The bridge's hold-off after a core reset is seven core cycles
  (`ote_bridge_core`), so the two crossings may take 2.78 ns together
  against the 2.22 ns that the functional constraints allow them, with the
  arithmetic in the SDC. `make check-bridge` simulates the bridge with both
  crossings at their bounds (worst margin 0.556 ns) and fails on the
  six-cycle hold-off.
- C0's route holds every clock net's wires, and the wire check fails on any
  change to a clock net. C0's size-and-buffer stage is described in
  `doc/implementation.rst` (The C0 revision).

## Targets and results

OpenROAD figures are on extracted parasitics with propagated clocks;
"sign-off" marks the figures of `signoff run`.

| Target | Specification | B0 (route-20, `6089827`) | C0 (route-20, `6089827`) |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | routed at 1.111 ns | the same |
| Worst setup slack | 0 at SS, TT and FF | +6.76 ps at SS, +180.7 ps at TT, +250.8 ps at FF (func; sign-off); -53.9 ps routed before the flavour-swap ECO | +6.16 ps at SS, +184.8 ps at TT, +255.5 ps at FF (func; sign-off); -9.7 ps at SS after the held route, before the flavour-swap ECO |
| Worst hold slack | 0 at SS, TT and FF, 5 ps (B0) or 10 ps (C0) of uncertainty | +5.06 ps (FF), +8.70 ps (TT), +18.34 ps (SS), both modes (sign-off) | +5.00 ps (FF), +9.14 ps (TT), +18.79 ps (SS) at 10 ps of uncertainty, both modes (sign-off) |
| Max transition | 120 ps (B0), 80 ps (C0) | no pin over 120 ps at any corner (sign-off's electrical check) | **fails**: 43 pins over 80 ps at SS in both modes (worst 109.3 ps, `wire62554/A`), 1 at TT (83.0 ps), none at FF (sign-off's electrical check; pending) |
| Port registers from the mean clock arrival | within 55.6 ps at SS and FF | 33.3 ps (sign-off's port_skew figure, which passes at SS, TT and FF); `make check-clocks`: 33.3 ps at SS, 28.9 ps at FF | 33.4 ps (sign-off); `make c0-check-clocks`: 33.4 ps at SS, 29.0 ps at FF |
| Clock slew of the base tree at SS | at most 75 ps (DR-15) | 54.1 ps at SS, no clock pin over 75 ps (`make check-clocks`) | 52.8 ps at SS (`make c0-check-clocks`); B0's tree cells and clock wires: 0 of 4,497 clock nets changed (wire check) |
| Commands, completions per 1,000 cycles | 1,000, 1,000 with ranges spread across banks | **fails**: 978, 978 with ranges spread evenly over the banks in random order (bench in B0's sign-off run; pending); 1,000, 1,000 when consecutive commands take the banks in turn | **fails**: 978, 978, as B0 (bench in C0's sign-off run; pending) |
| Decision latency | at most 8 cycles | 7; peer-in latency 8; staging ship every 4 cycles (bench) | the same |
| Utilization | 53% | 54.5% of the core (15,200 um2 of cells, 16,056 um2 of macros) | 54.9% (15,397 um2 of cells) |
| Outline | 1.5 tall to 1 wide, die 59,440 to 59,460 um2 | core 195.48 x 293.22 um (1.500), die 199.80 x 297.54 um (59,448.5 um2) | the same (frozen) |
| Placed instances | about 89,000 in the plan | 93,692 cells and macros (63,428 cells after synthesis) | 95,754 |
| SLVT share | at most 35% of instances | 5.2% (4,865 of 93,692) | 5.9% (5,610 of 95,754) |
| Static IR drop | 3% per rail | 1.13% on VDD, 1.19% on VSS (sign-off); 98.3 mW at TT on the workload run | 1.13% on VDD, 1.19% on VSS (sign-off); 98.5 mW |
| Hold buffers | under 10% of the standard-cell area (C0) | 3.50% (532.6 um2; not a B0 target) | 3.55% (545.8 um2; `make check-hold-area`) |
| ECO size | at most 5% of B0's instances added or resized (C0) | not applicable | 2.69%: 2,062 cells added and 461 resized (sign-off's frozen figures) |
| Equivalence, DRC, LVS, routing | pass | pass (equiv, rtl, drc, lvs, gatesim, routing; sign-off) | pass (equiv, rtl, drc, lvs, gatesim; routing with no violation, short or open and no pending row; sign-off) |
| Sign-off | SIGNOFF PASS | **not signed off**: SIGNOFF OPEN, 26 checks passed, goals open on the listed throughput miss; the own checks pass | **not signed off**: SIGNOFF OPEN, 26 checks passed, electrical (slew) and goals open on listed misses; the own checks pass |

## Status

At `6089827` the RTL passes the bench (all ten runs), coverage (99.6% of
lines, 98.7% of branches) and the mutants (29 of 30, 19 of 20 in control
logic; both survivors are discussed in `doc/verification.rst`, Mutants), and
`make check-lanes` passes. The outline is frozen (`doc/specification.rst`,
RTL freeze).

Closed:
- the specification, interface, integration notes and review table in `doc/`,
  with the review of the revised plan (DR-27 to DR-31) and of the changed
  specification (R-1 to R-10);
- the two Murphi models (`make model`, outside CI);
- the full-size RTL with all 17 macros, the registered SRAM boundaries, and
  the self-checking bench with the Python reference model;
- the floorplan with `u_stage` in the south row (`runs/floorplan-9.rst`) and
  the tree on it (`runs/trials-9.rst`);
- B0 laid out from an empty build (`runs/route-20.rst`): every sign-off
  check but the throughput goals passes, and every own check passes
  (utilization, aspect, SLVT share, clock arrivals and slew, unknown states
  after reset, scan shift, power sources, core reset gating, bridge
  hold-off, lanes);
- B0's hand-off views (`make handoff`, each Liberty view written in a
  session that loads its corner alone), and the integration note
  (`doc/integration.rst`) with route-20's figures;
- C0 built on that B0 (`runs/route-20.rst`), with its views and own checks
  (none failed): the clock-tree freeze holds with every clock net's wires
  kept (0 changed), and routing, setup, hold, the ECO size, IR drop, DRC,
  LVS and the netlist runs pass sign-off;
- release 1.0 with B0 signed off (above);
- the landing checks (`bash .ci/run`), about 20 min; the flow part stops at
  the power grid.

Open:
- The throughput goals with ranges in random order over the banks (978 and
  978, at least 1,000; `signoff/pending`), in both revisions. A bank read
  four times in eight cycles is refused, because its write buffer retires
  only in a cycle without a read of that bank (`doc/verification.rst`,
  Random banks).
- C0's transition limit at 80 ps: 43 pins over 80 ps at SS in route-20
  (worst 109.3 ps at `wire62554/A`), 1 at TT, none at FF; route-14, release
  1.0, whose route held no signal net: 38, worst 87.15 ps. 36 are on nets
  kept for slew that rose from 72-80 ps over 80 ps through the route, 21
  of them on nets from scan flops' QN, whose masters the frozen tree keeps;
  5 are on two nets that the repair changed and judged on estimates (worst
  `wire62554/A`, on `u_engine.fwd_data[17]`), 2 on a net laid anew. The
  attempts (`signoff/pending` lists them with their figures): flavour
  swaps alone; every signal net routed again; unchanged nets near the
  limit keeping their wires; those over 80 ps sized on their extracted
  wires first; a resize stage on the routed database (off); sizing from
  77 ps with buffers on scan flops, whose route did not converge.
- Run time: `make signoff` of both revisions took 5 h 40 min (03:59 to 09:39) in route-20,
  against the 5 hours that the run-time target allows.
- `signoff run --release` on either configuration at this commit.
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
| `make c0-final`, `make c0-handoff` | C0 into `build/ote_c0/`: its SDCs written from B0's with only the hold uncertainty and the transition limit changed, the size-and-buffer stage on a copy of B0's finished database (drivers of unchanged nets over 80 ps on their extracted wires sized first, or buffered when they have no larger size) with every signal net routed again while the clock nets and the unchanged nets with a pin over 72 ps at SS are held fixed (the cells that it adds or resizes legalized clear of their M2 wires), then rounds that route again the nets in the router checker's markers against held wires and give a net in a marker that no round moved its B0 wires, the resize stage when `C0_RESIZE` = 1 (off), the flavour-swap ECO, fill, GDS, and the same views as B0's |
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
