# SCAN
export FLOW_SCAN_CORE_CHAINS ?= 16
export FLOW_SCAN_COLUMN ?= 2.0
export FLOW_SCAN_PORT_BUFFER ?= BUFx2_ASAP7_75t_$(FLOW_MAIN_VT)
export FLOW_SCAN_ENABLE_BUFFERS ?= BUFx4f_ASAP7_75t_$(FLOW_MAIN_VT) BUFx8_ASAP7_75t_$(FLOW_MAIN_VT) BUFx12_ASAP7_75t_$(FLOW_MAIN_VT)
export FLOW_SCAN_ENABLE_FANOUT ?= 24 12

# CLOCK TREE
export FLOW_CLOCK_LAYER ?= M5
export FLOW_CLOCK_SLEW ?= 75
export FLOW_CTS_MAX_SLEW ?= 60
export FLOW_CTS_MAX_FANOUT ?= 10
# Loads of one tree net beyond which its driver is copied (flow/cts.tcl, WIDE NETS). The gated
# subtree of u_pass (10 loads) stays whole: split, it came 19 ps later, since its gate then
# drove two BUFx24, and it holds the latest registers of the tree.
export FLOW_CTS_WIDE_LOADS ?= 12
export FLOW_CTS_ROOT_BUFFER ?= BUFx24_ASAP7_75t_$(FLOW_MAIN_VT)
export FLOW_CTS_BUFFERS ?= BUFx8_ASAP7_75t_$(FLOW_MAIN_VT) BUFx12_ASAP7_75t_$(FLOW_MAIN_VT) BUFx16f_ASAP7_75t_$(FLOW_MAIN_VT)
export FLOW_CTS_CLUSTER_SIZE ?= 20
export FLOW_CTS_CLUSTER_DIAMETER ?= 50
export FLOW_CTS_BUFFER_DISTANCE ?= 60
export FLOW_CTS_GATE_CELL ?= ICGx4_ASAP7_75t_R
export FLOW_CTS_PORT_BUFFER ?= BUFx16f_ASAP7_75t_$(FLOW_MAIN_VT)
export FLOW_CTS_SRAM_BUFFER ?= BUFx12f_ASAP7_75t_$(FLOW_MAIN_VT)
export FLOW_CTS_SRAM_SPACING ?= 35
export FLOW_CTS_SRAM_STAGE ?= 25
# A tree repeater on a 35 um leg read 28 to 32 ps at SS (flow/cts.tcl, FEEDS ON THE FAR SIDE OF A MACRO).
export FLOW_CTS_FEED_STAGE ?= 30
# Tree edges across a macro go around it this far beyond its halo (flow/cts.tcl, MACRO CROSSINGS).
export FLOW_CTS_DETOUR_MARGIN ?= 2
# Latency balancing (flow/cts.tcl): a BUFx2 stage with its short wire read 21 to 24 ps at SS.
export FLOW_CTS_BALANCE_BUFFER ?= BUFx2_ASAP7_75t_$(FLOW_MAIN_VT)
export FLOW_CTS_BALANCE_STEP ?= 21
export FLOW_CTS_BALANCE_PASSES ?= 8
export FLOW_HOLD_MARGIN ?= 10
# Setup margin of the tree stage's repair (doc/implementation.rst, Margins).
export FLOW_TREE_SETUP_MARGIN ?= 75
# Trials of the tree: corrections left out by name (flow/cts.tcl, CORRECTIONS), and a run
# that ends after the tree, before any repair.
export FLOW_CTS_OMIT ?=
export FLOW_CTS_TREE_ONLY ?= 0
export FLOW_HOLD_CELLS ?= HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export FLOW_HOLD_DISPLACEMENT ?= 60 60

# ROUTING
# With the stock 0.25 on every layer the first global route left 5,831 overflow on M4 and
# 5,255 on M6, under 250 on each other layer, and M7 at 16% use. The upper layers are derated
# less, and M2 and M3 keep 0.25 for pin access. The tree is built and estimated for M5
# wires, and M2 and M3 have twice that resistance, so clock nets start at M4. M4 was 34% used
# in the first global route with these adjustments.
export FLOW_CLOCK_MIN_LAYER ?= M4
export FLOW_ROUTE_ADJUSTMENT ?= M2 0.25 M3 0.25 M4 0.10 M5 0.15 M6 0.05 M7 0.10
export FLOW_ROUTE_ITERATIONS ?= 30
export FLOW_ANTENNA_ITERATIONS ?= 3
export FLOW_ROUTE_REPAIR ?= 1
export FLOW_ROUTE_MAX_OVERFLOW ?= 0
# Share of the violating endpoints, in percent, that the setup repairs on global routes work
# through after the worst one (repair_timing -repair_tns). On this machine the full repair
# took about 2 s per move, and route-7's ran 45 min on 970 endpoints without finishing; the
# worst slack settles in the first moves and the rest only lowers TNS.
export FLOW_ROUTE_REPAIR_TNS ?= 10
# The setup repair on global routes can be left out (flow/route_global.tcl, REPAIR ON GLOBAL
# ROUTES).
export FLOW_ROUTE_SETUP_REPAIR ?= 1
# Parasitics of the nets that the slew repair on global routes changes: routes or steiner
# (flow/route_global.tcl, REPAIR ON GLOBAL ROUTES).
export FLOW_ROUTE_REPAIR_ESTIMATE ?= steiner
# Passes of the slew repair on the rerouted nets at the end of the session (flow/route_global.tcl,
# SLEW ON THE REROUTED NETS); each one runs only where a pin is still over the target.
export FLOW_ROUTE_SLEW_PASSES ?= 2
# Setup margin of the repair on the global routes: the loss from the global routes to the
# extracted wires in route-8 (-72.9 to -121.0 ps; doc/implementation.rst, Margins).
export FLOW_ROUTE_SETUP_MARGIN ?= 50
# Detailed routing starts only within these limits of met timing after repair on the global
# routes. The target is 5% of the period for setup (56 ps) and 5 ps for hold, which no run has
# met yet: the tree's skew (119 ps over all registers in route-2) costs the namespace map's C1
# compare up to 170 ps, and at the frozen outline hold repair stopped at -73.9 ps on the
# peer_tx link registers (RSZ-0064), whose paths have no setup margin left to give. Until the
# tree is balanced, the gate is set to what the runs reached with some room, so that the full
# pass runs to a routed database and sign-off, and the misses stand in signoff/pending.
export FLOW_ROUTE_SETUP_LIMIT ?= 250
export FLOW_ROUTE_HOLD_LIMIT ?= 100

# POST-ROUTE REPAIR
# Between detailed routing and the ECO, the routed database is repaired by resizing and
# buffer insertion where slew, setup or hold need it, and only the changed nets are routed
# again (flow/route_repair.tcl). Every other net must keep exactly its wires, which
# flow/check_wires.py holds against the routing stage's database before the stage's database
# is kept. With FLOW_REPAIR = 0 the ECO reads the routed database as it is. The stage is off
# by default, since no trial has yet written a repaired database. On route-8's database a
# probe of 40 nets (runs/repair-9.rst) held its route session at 15.4 GB with 3-gcell clips
# (over 17 GB and rising at the stock 7). By its progress the router's first pass takes about
# an hour on the whole die however few nets change, and it stopped three times on DRT-1231
# at pins of untouched nets that cross a clip edge with their access points beyond it. Each
# stop costs 20 to 55 min before the next route session can start.
export FLOW_REPAIR ?= 0
# Setup margin of this stage's repair, on extracted parasitics (ps).
export FLOW_REPAIR_SETUP_MARGIN ?= 0
# Share of the violating endpoints, in percent, that the setup repair works through after the
# worst one, as on the global routes (FLOW_ROUTE_REPAIR_TNS).
export FLOW_REPAIR_TNS ?= 10
# A trial repair: with a count above zero only the nets of that many of the slowest pins at SS
# are repaired for slew, and setup and hold are left alone.
export FLOW_REPAIR_NETS ?= 0
# Added and resized cells move at most this far (um) to a legal site. Every other cell is held
# in place, since a moved cell would lose the wires of all its nets.
export FLOW_REPAIR_DISPLACEMENT ?= 20
# While they are legalized, the changed cells keep clear of every M2 shape of a wire that the
# route step holds (clock nets, nets kept for slew), widened by this much (um) on both sides
# along the row: one M2 pitch, so that a held wire's end does not meet a new pin's landing.
export FLOW_REPAIR_HELD_CLEARANCE ?= 0.036
# A net that the repair leaves unchanged with a pin over the target at SS on its extracted
# parasitics gets a larger driver, under which its pins read this much (ps) below the target
# (flow/route_repair.tcl, DRIVERS SIZED ON EXTRACTED WIRES).
export FLOW_REPAIR_SIZE_MARGIN ?= 5
# The nets taken are those with a pin over this transition (ps), and a driver that cannot take
# a larger size drives the buffer below, placed at its pin. An unchanged net that keeps its
# wires moves with the wires laid anew beside it (in route-17, 31 of the 36 pins over 80 ps at
# sign-off on such nets read 77 ps or more in the repair), but from 77 ps the repair sized 610
# drivers and buffered 235 scan flops, and the route of route-18 did not converge (65
# violations after 28 passes, runs/route-18.rst), so the nets taken are those over the target.
export FLOW_REPAIR_SIZE_ABOVE ?= 80
export FLOW_REPAIR_SIZE_BUFFER ?= BUFx3_ASAP7_75t_$(FLOW_MAIN_VT)
# After the route, the router's checker runs over the die twice, with tiles of these sizes
# (um), and each marker found by both with a net that the route laid anew sends that net, and
# a net kept for slew in it, to another round of the route, at most this many rounds, and
# fewer when every marker left came back unchanged from the round before and none of its nets
# laid anew can take back its wires of the start database (flow/route_repair.tcl, HELD-WIRE
# SPACING STEP).
export FLOW_REPAIR_SPACING_TILES ?= 14 19
export FLOW_REPAIR_SPACING_ROUNDS ?= 4
# While a later round routes, a square round the clock net's corner in each marker of the check
# before it, as wide on each side as its layer's corner spacing (um, the kit's technology LEF),
# is a routing obstruction on that layer.
export FLOW_REPAIR_SPACING_KEEPOUT ?= M2 0.02 M3 0.02 M4 0.04 M5 0.04 M6 0.04 M7 0.04
# The first detailed-route pass works in clips of this many gcells, against the router's 7, to
# bound its memory (runs/repair-9.rst).
export FLOW_REPAIR_CLIP ?= 3
# A route session that stops on a pin without an access point (DRT-1231) lists that pin's net,
# whose wire the next session takes out, at most this many times.
export FLOW_REPAIR_ACCESS_RETRIES ?= 4
# The route step routes only the changed nets (incremental), or takes out the wires of every
# signal net and routes them all again on their guides (all), while the clock nets keep theirs.
export FLOW_REPAIR_ROUTE ?= incremental
# The result is kept only if neither worst slack is worse than the routed database's by more
# than this (ps), as in the ECO's acceptance.
export FLOW_REPAIR_TOLERANCE ?= 0
# With the route step in its all mode, a signal net that the repair did not change keeps its
# wires when one of its pins is over this transition (ps) at SS on the extracted parasitics,
# as the clock nets do; 0 keeps none. A net routed again moves by a few ps: in C0 on route-13
# (runs/c0-12.rst), 645 of the 848 pins left over 80 ps after the route were on unchanged nets
# that had read 75 to 80 ps before it.
export FLOW_REPAIR_KEEP_SLEW ?= 0
# Hold endpoints within this many ps of the limit at SS or FF are counted: the C0 revision adds
# 5 ps of hold uncertainty, so these are the endpoints its hold repair must reach.
export FLOW_REPAIR_HOLD_WATCH ?= 5
# Hold is repaired at the typical corner as well, so the stage reads its libraries.
export FLOW_LIBS_TT := $(call flow_libs,TT)

# ECO
# The post-route repair runs between detailed routing and finishing, and changes only cell
# flavours, so no wire moves (flow/eco.tcl). With FLOW_ECO = 0 the routed database goes to
# finishing as it is. Its earlier form resized and buffered and then routed the whole design
# again from the guides, which was far longer than the first route: on route-3's routed
# database (trial eco-3b, 640 cells added and 860 resized or moved) hold went from -39.5 to
# -0.5 ps and slew misses from 1,500 to 841, but setup fell from -292 to -766 ps. The stage
# fails rather than keep a result that is worse (FLOW_ECO_TOLERANCE, ps).
export FLOW_ECO ?= 1
export FLOW_ECO_TOLERANCE ?= 5
# Tree cells may change flavour (0 keeps the tree as it is).
export FLOW_ECO_TREE ?= 1
# Port registers are brought within this many ps of the mean arrival over all registers (the
# limit is 5% of the period, 55.6 ps), in at most so many passes; a flavour step of a tree
# cell is counted as this many ps at SS.
export FLOW_ECO_PORT_SPREAD ?= 45
export FLOW_ECO_CLOCK_PASSES ?= 6
export FLOW_ECO_CLOCK_STEP ?= 4
# A tree cell is changed only while every register below it stays on its side of the mean
# or within this many ps of it.
export FLOW_ECO_CLOCK_FLOOR ?= 20
# Setup: paths under this slack at SS (ps) are made faster, a flavour a pass.
export FLOW_ECO_SETUP_MARGIN ?= 5
export FLOW_ECO_SETUP_PASSES ?= 4
# Slew: drivers of pins over the limit take a faster flavour where hold keeps this much (ps).
export FLOW_ECO_SLEW_HOLD_ROOM ?= 15
# Hold: paths under this slack (ps) take a slower flavour where setup keeps this much.
export FLOW_ECO_HOLD_MARGIN ?= 5
export FLOW_ECO_HOLD_SETUP_ROOM ?= 30
export FLOW_ECO_HOLD_PASSES ?= 6

# FINISHING
export FLOW_FILL_CELLS ?= $(foreach vt,$(FLOW_VT),$(foreach cell,FILLERxp5 FILLER,$(cell)_ASAP7_75t_$(call flow_vt_tag,$(vt))))
export FLOW_GDS := $(foreach vt,$(FLOW_VT),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(call flow_vt_tag,$(vt))_220121a.gds)
export FLOW_LAYOUT_TECH := $(FLOW_PLATFORM)/KLayout/asap7.lyt
export FLOW_RCX_RULES := $(FLOW_PLATFORM)/rcx_patterns.rules
export FLOW_GDS_ALLOW_EMPTY ?= fakeram.*

BACKEND_SCRIPTS := $(FLOW_STAGE_SCRIPTS) flow/backend.tcl

.PHONY: scan cts route route_global repair eco final handoff check-scan check-scan-bad check-wires-bad \
  backend-clean

scan: $(FB)/scan/ote.odb
cts: $(FB)/cts/ote.odb
route_global: $(FB)/route/global.odb
route: $(FB)/route/ote.odb
repair: $(FB)/repair/ote.odb
eco: $(FB)/eco/ote.odb
final: $(FB)/final/ote.gds

# SCAN
$(FB)/scan/inputs.key: $(FB)/place/ote.odb FORCE
	$(call flow_key,$< $(FLOW_STAGE_SCRIPTS) flow/scan_stitch.py,$(FLOW_SCAN_CORE_CHAINS) $(FLOW_SCAN_COLUMN) $(FLOW_SCAN_PORT_BUFFER) $(FLOW_SCAN_ENABLE_BUFFERS) $(FLOW_SCAN_ENABLE_FANOUT))

$(FB)/scan/ote.odb: $(FB)/scan/inputs.key
	FLOW_IN=$(FB)/place/ote.odb FLOW_OUT=$@ FLOW_CHAINS=$(FB)/scan/chains.json \
	  $(FLOW_PYTHON) flow/scan_stitch.py > $(FB)/scan/scan.log

# CLOCK TREE
$(FB)/cts/inputs.key: $(FB)/scan/ote.odb FORCE
	$(call flow_key,$< $(BACKEND_SCRIPTS) $(FLOW_SDC) flow/cts.tcl,$(FLOW_CLOCK_LAYER) $(FLOW_CLOCK_SLEW) $(FLOW_CTS_ROOT_BUFFER) $(FLOW_CTS_BUFFERS) $(FLOW_CTS_CLUSTER_SIZE) $(FLOW_CTS_CLUSTER_DIAMETER) $(FLOW_CTS_BUFFER_DISTANCE) $(FLOW_CTS_MAX_SLEW) $(FLOW_CTS_MAX_FANOUT) $(FLOW_CTS_WIDE_LOADS) $(FLOW_CTS_GATE_CELL) $(FLOW_CTS_PORT_BUFFER) $(FLOW_CTS_SRAM_BUFFER) $(FLOW_CTS_SRAM_SPACING) $(FLOW_CTS_SRAM_STAGE) $(FLOW_CTS_FEED_STAGE) $(FLOW_CTS_DETOUR_MARGIN) $(FLOW_CTS_BALANCE_BUFFER) $(FLOW_CTS_BALANCE_STEP) $(FLOW_CTS_BALANCE_PASSES) $(FLOW_CTS_OMIT) $(FLOW_CTS_TREE_ONLY) $(FLOW_TREE_SETUP_MARGIN) $(FLOW_DATA_SLEW) $(FLOW_HOLD_MARGIN) $(FLOW_HOLD_CELLS) $(FLOW_HOLD_DISPLACEMENT) $(FLOW_DONT_USE))

$(FB)/cts/ote.odb: $(FB)/cts/inputs.key
	FLOW_IN=$(FB)/scan/ote.odb FLOW_OUT=$@ $(FLOW_OPENROAD) -log $(FB)/cts/cts.log flow/cts.tcl

# GLOBAL ROUTE
# A session that meets a wrapped usage counter of the incremental router ends with status 3
# after writing resume.odb, and the next session routes that database from scratch and goes
# on from there (at most three more).
$(FB)/route/global.key: $(FB)/cts/ote.odb FORCE
	$(call flow_key,$< $(BACKEND_SCRIPTS) $(FLOW_SDC) flow/route_global.tcl flow/congestion_map.py,$(FLOW_MIN_LAYER) $(FLOW_MAX_LAYER) $(FLOW_CLOCK_MIN_LAYER) $(FLOW_ROUTE_ADJUSTMENT) $(FLOW_ROUTE_ITERATIONS) $(FLOW_ROUTE_MAX_OVERFLOW) $(FLOW_ROUTE_SETUP_LIMIT) $(FLOW_ROUTE_HOLD_LIMIT) $(FLOW_ROUTE_SETUP_MARGIN) $(FLOW_DATA_SLEW) $(FLOW_CLOCK_SLEW) $(FLOW_HOLD_MARGIN) $(FLOW_HOLD_CELLS) $(FLOW_HOLD_DISPLACEMENT) $(FLOW_DONT_USE) $(FLOW_ROUTE_REPAIR) $(FLOW_ROUTE_REPAIR_TNS) $(FLOW_ROUTE_SETUP_REPAIR) $(FLOW_ROUTE_REPAIR_ESTIMATE) $(FLOW_ROUTE_SLEW_PASSES))

$(FB)/route/global.odb: $(FB)/route/global.key
	rm -f $(FB)/route/resume.odb $(FB)/route/global_*.log
	status=0; FLOW_IN=$(FB)/cts/ote.odb FLOW_OUT=$@ FLOW_ROUTE_RESUME=0 \
	  FLOW_ROUTE_RESUME_DB=$(FB)/route/resume.odb FLOW_ROUTE_RESUME_STATUS=3 \
	  $(FLOW_OPENROAD) -log $(FB)/route/global.log flow/route_global.tcl || status=$$?; \
	for session in 1 2 3; do \
	  [ $$status -eq 3 ] || break; \
	  mv $(FB)/route/resume.odb $(FB)/route/resume_in.odb; status=0; \
	  FLOW_IN=$(FB)/route/resume_in.odb FLOW_OUT=$@ FLOW_ROUTE_RESUME=1 \
	    FLOW_ROUTE_RESUME_DB=$(FB)/route/resume.odb FLOW_ROUTE_RESUME_STATUS=3 \
	    $(FLOW_OPENROAD) -log $(FB)/route/global_$$session.log flow/route_global.tcl || status=$$?; \
	done; \
	exit $$status

# DETAILED ROUTE
$(FB)/route/detail.key: $(FB)/route/global.odb FORCE
	$(call flow_key,$< $(BACKEND_SCRIPTS) $(FLOW_SDC) flow/route_detail.tcl,$(FLOW_MIN_LAYER) $(FLOW_MAX_LAYER) $(FLOW_CLOCK_MIN_LAYER) $(FLOW_ANTENNA_ITERATIONS) $(FLOW_RCX_RULES) $(FLOW_DONT_USE))

$(FB)/route/ote.odb: $(FB)/route/detail.key
	FLOW_IN=$(FB)/route/global.odb FLOW_OUT=$@ $(FLOW_OPENROAD) -log $(FB)/route/detail.log flow/route_detail.tcl

# POST-ROUTE REPAIR
# The stage reads the routing stage's database and SPEF, or any routed database and its SPEF
# given as FLOW_REPAIR_IN and FLOW_REPAIR_SPEF (the C0 revision starts from B0's final one).
# It runs as three sessions: the repair, the detailed route of the changed nets, started
# again while it stops on pins without access points (status 2), and the report. The report
# session writes accepted.odb only when the result is no worse than the routed database, and
# the database is kept once the wire check has compared it with the routed one.
FLOW_REPAIR_IN ?= $(FB)/route/ote.odb
FLOW_REPAIR_SPEF ?= $(patsubst %.odb,%.spef,$(FLOW_REPAIR_IN))
FLOW_REPAIR_RUN = FLOW_REPAIR_START=$(FLOW_REPAIR_IN) $(FLOW_OPENROAD)

$(FB)/repair/inputs.key: $(FLOW_REPAIR_IN) FORCE
	$(call flow_key,$< $(FLOW_REPAIR_SPEF) $(BACKEND_SCRIPTS) $(FLOW_SDC) flow/route_repair.tcl flow/eco_accept.tcl flow/check_wires.py,$(FLOW_MIN_LAYER) $(FLOW_MAX_LAYER) $(FLOW_CLOCK_MIN_LAYER) $(FLOW_ROUTE_ADJUSTMENT) $(FLOW_ROUTE_MAX_OVERFLOW) $(FLOW_REPAIR_SETUP_MARGIN) $(FLOW_HOLD_MARGIN) $(FLOW_HOLD_CELLS) $(FLOW_DONT_USE) $(FLOW_RCX_RULES) $(FLOW_DATA_SLEW) $(FLOW_REPAIR_TNS) $(FLOW_REPAIR_NETS) $(FLOW_REPAIR_DISPLACEMENT) $(FLOW_REPAIR_HELD_CLEARANCE) $(FLOW_REPAIR_SIZE_MARGIN) $(FLOW_REPAIR_SIZE_ABOVE) $(FLOW_REPAIR_SIZE_BUFFER) $(FLOW_REPAIR_SPACING_TILES) $(FLOW_REPAIR_SPACING_ROUNDS) $(FLOW_REPAIR_SPACING_KEEPOUT) $(FLOW_REPAIR_CLIP) $(FLOW_REPAIR_ACCESS_RETRIES) $(FLOW_REPAIR_ROUTE) $(FLOW_REPAIR_TOLERANCE) $(FLOW_REPAIR_HOLD_WATCH) $(FLOW_REPAIR_KEEP_SLEW))

# The route rounds in folder $(1), started with round $(2) on $(3).odb, as one shell command:
# each round's route sessions, started again while one stops on pins without access points
# (status 2), then its spacing check, which asks for another round with status 3.
define flow_route_rounds
round=$(2); input=$(3); while :; do \
	  attempt=0; while :; do status=0; log=route_$$attempt; [ $$round -gt 0 ] && log=route_$${round}_$$attempt; \
	    FLOW_REPAIR_STEP=route FLOW_REPAIR_ROUND=$$round FLOW_REPAIR_ATTEMPT=$$attempt \
	      FLOW_IN=$(1)/$$input.odb FLOW_OUT=$(1)/accepted.odb \
	      $(FLOW_REPAIR_RUN) -log $(1)/$$log.log flow/route_repair.tcl || status=$$?; \
	    [ $$status -eq 0 ] && break; \
	    [ $$status -eq 2 ] && [ $$attempt -lt $(FLOW_REPAIR_ACCESS_RETRIES) ] || exit 1; \
	    attempt=$$((attempt + 1)); done; \
	  status=0; FLOW_REPAIR_STEP=spacing FLOW_REPAIR_ROUND=$$round FLOW_IN=$(1)/routed.odb \
	    FLOW_OUT=$(1)/accepted.odb $(FLOW_REPAIR_RUN) -log $(1)/spacing_$$round.log flow/route_repair.tcl \
	    || status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  [ $$status -eq 3 ] || exit 1; \
	  round=$$((round + 1)); input=routed; done
endef

# The report session of folder $(1), which extracts the wires and writes accepted.odb when the
# result is accepted, and the wire check of that database against the stage's start.
define flow_route_report
FLOW_REPAIR_STEP=report FLOW_REPAIR_ROUND=0 FLOW_IN=$(1)/routed.odb FLOW_OUT=$(1)/accepted.odb \
	  $(FLOW_REPAIR_RUN) -log $(1)/report.log flow/route_repair.tcl
	$(FLOW_PYTHON) flow/check_wires.py --before $(FLOW_REPAIR_IN) --after $(1)/accepted.odb \
	  --rerouted $(1)/rerouted.txt --report $(1)/rerouted_wires.tsv 2>&1 \
	  | tee $(1)/wires.log; exit $${PIPESTATUS[0]}
endef

$(FB)/repair/ote.odb: $(FB)/repair/inputs.key
	rm -f $(FB)/repair/accepted.odb $(FB)/repair/routable.odb $(FB)/repair/routed.odb \
	  $(FB)/repair/access*.txt $(FB)/repair/rerouted.txt $(FB)/repair/detail_*.log $(FB)/repair/spacing_*
	FLOW_REPAIR_STEP=repair FLOW_REPAIR_ROUND=0 FLOW_IN=$(FLOW_REPAIR_IN) FLOW_ROUTE_SPEF=$(FLOW_REPAIR_SPEF) \
	  FLOW_OUT=$(FB)/repair/accepted.odb $(FLOW_REPAIR_RUN) -log $(FB)/repair/repair.log flow/route_repair.tcl
	$(call flow_route_rounds,$(FB)/repair,0,routable)
	$(call flow_route_report,$(FB)/repair)
	mv $(FB)/repair/accepted.odb $@

# RESIZE
# On the repaired and routed database, the drivers of nets over the target at SS on the
# extracted wires get a larger size, and their nets are routed again in rounds as above
# (flow/route_repair.tcl, RESIZE STEP). The stage starts from copies of the repair stage's
# lists of held and rerouted nets, its figures before the repair and its counts, and its report
# judges the result against the repair stage's start. With no driver sized the resize step
# writes the database as it read it, and only the report and the wire check run. With
# FLOW_RESIZE = 0 the ECO reads the repaired database.
export FLOW_RESIZE ?= 0

$(FB)/resize/inputs.key: $(FB)/repair/ote.odb FORCE
	$(call flow_key,$< $(FB)/repair/ote.spef $(FLOW_REPAIR_IN) $(BACKEND_SCRIPTS) $(FLOW_SDC) flow/route_repair.tcl flow/eco_accept.tcl flow/check_wires.py,$(FLOW_MIN_LAYER) $(FLOW_MAX_LAYER) $(FLOW_CLOCK_MIN_LAYER) $(FLOW_ROUTE_ADJUSTMENT) $(FLOW_ROUTE_MAX_OVERFLOW) $(FLOW_DONT_USE) $(FLOW_RCX_RULES) $(FLOW_DATA_SLEW) $(FLOW_REPAIR_DISPLACEMENT) $(FLOW_REPAIR_HELD_CLEARANCE) $(FLOW_REPAIR_SIZE_MARGIN) $(FLOW_REPAIR_SPACING_TILES) $(FLOW_REPAIR_SPACING_ROUNDS) $(FLOW_REPAIR_SPACING_KEEPOUT) $(FLOW_REPAIR_ACCESS_RETRIES) $(FLOW_REPAIR_ROUTE) $(FLOW_REPAIR_TOLERANCE) $(FLOW_REPAIR_HOLD_WATCH))

$(FB)/resize/ote.odb: $(FB)/resize/inputs.key
	rm -rf $(FB)/resize/*.odb $(FB)/resize/*.txt $(FB)/resize/*.tcl $(FB)/resize/*.log $(FB)/resize/*.rpt \
	  $(FB)/resize/*.spef $(FB)/resize/*.tsv $(FB)/resize/before $(FB)/resize/after
	cp $(FB)/repair/clock_nets.txt $(FB)/repair/kept_nets.txt $(FB)/repair/repaired.txt \
	  $(FB)/repair/rerouted.txt $(FB)/repair/route.tcl $(FB)/repair/before.tcl $(FB)/repair/changes.tcl \
	  $(FB)/resize/
	status=0; FLOW_REPAIR_STEP=resize FLOW_REPAIR_ROUND=0 FLOW_IN=$(FB)/repair/ote.odb \
	  FLOW_ROUTE_SPEF=$(FB)/repair/ote.spef FLOW_OUT=$(FB)/resize/accepted.odb $(FLOW_REPAIR_RUN) \
	  -log $(FB)/resize/resize.log flow/route_repair.tcl || status=$$?; \
	[ $$status -eq 0 ] || [ $$status -eq 3 ] || exit 1; \
	if [ $$status -eq 3 ]; then $(call flow_route_rounds,$(FB)/resize,1,routed); fi
	$(call flow_route_report,$(FB)/resize)
	mv $(FB)/resize/accepted.odb $@

# The committed pair of DEF files holds a net moved, a via lost, a net gone and a net made
# without being listed as rerouted, and a clock net moved that is listed as rerouted by the
# router, and the check must report each of them. A database that cannot be read must fail as
# well.
check-wires-bad:
	@mkdir -p $(FB)
	@if $(FLOW_PYTHON) flow/check_wires.py --before tests/cases/bad_wires_before.def \
	  --after tests/cases/bad_wires_after.def --rerouted tests/cases/bad_wires_rerouted.txt \
	  --clock-nets tests/cases/bad_wires_clock_nets.txt \
	  > $(FB)/check_wires_bad.log 2>&1; then echo "check_wires.py passed the bad wires"; exit 1; fi
	@for item in 'FAIL net n_moved changed' 'FAIL net n_via changed' 'FAIL net n_gone is gone' \
	  'FAIL net n_new is new' 'FAIL clock net n_clock changed, listed as rerouted (router)'; do \
	  grep "^$$item" $(FB)/check_wires_bad.log || { echo "check_wires.py missed: $$item"; exit 1; }; \
	done
	@if $(FLOW_PYTHON) flow/check_wires.py --before tests/cases/bad_wires_before.def \
	  --after tests/cases/bad_wires_missing.odb --rerouted tests/cases/bad_wires_rerouted.txt \
	  --clock-nets tests/cases/bad_wires_clock_nets.txt \
	  > $(FB)/check_wires_unread.log 2>&1; then echo "check_wires.py passed a missing database"; exit 1; fi
	@grep '^FAIL cannot read' $(FB)/check_wires_unread.log
	@echo "bad wires rejected"

# ECO
# The ECO reads the repaired database and its parasitics, or the routed ones with
# FLOW_REPAIR = 0.
FLOW_ECO_FROM := $(if $(filter 1,$(FLOW_REPAIR)),$(FB)/repair,$(FB)/route)

$(FB)/eco/inputs.key: $(FLOW_ECO_FROM)/ote.odb FORCE
	$(call flow_key,$< $(FLOW_ECO_FROM)/ote.spef $(BACKEND_SCRIPTS) $(FLOW_SDC) flow/eco.tcl flow/eco_accept.tcl,$(FLOW_MIN_LAYER) $(FLOW_MAX_LAYER) $(FLOW_CLOCK_MIN_LAYER) $(FLOW_ROUTE_ADJUSTMENT) $(FLOW_HOLD_MARGIN) $(FLOW_HOLD_CELLS) $(FLOW_HOLD_DISPLACEMENT) $(FLOW_DONT_USE) $(FLOW_RCX_RULES) $(FLOW_ECO_TOLERANCE) $(FLOW_ECO_PORT_SPREAD) $(FLOW_ECO_TREE) $(FLOW_ECO_CLOCK_PASSES) $(FLOW_ECO_CLOCK_STEP) $(FLOW_ECO_CLOCK_FLOOR) $(FLOW_ECO_SETUP_MARGIN) $(FLOW_ECO_SETUP_PASSES) $(FLOW_ECO_SLEW_HOLD_ROOM) $(FLOW_ECO_HOLD_MARGIN) $(FLOW_ECO_HOLD_SETUP_ROOM) $(FLOW_ECO_HOLD_PASSES))

$(FB)/eco/ote.odb: $(FB)/eco/inputs.key
	FLOW_IN=$(FLOW_ECO_FROM)/ote.odb FLOW_ROUTE_SPEF=$(FLOW_ECO_FROM)/ote.spef FLOW_OUT=$@ \
	  $(FLOW_OPENROAD) -log $(FB)/eco/eco.log flow/eco.tcl

# FINISHING
FLOW_FINAL_FROM := $(if $(filter 1,$(FLOW_ECO)),$(FB)/eco/ote.odb,$(FLOW_ECO_FROM)/ote.odb)

# The layout viewer's technology names every LEF by its full path, so the GDS keeps its vias
# wherever the DEF lies.
$(FB)/final/inputs.key: $(FLOW_FINAL_FROM) FORCE
	$(call flow_key,$< $(BACKEND_SCRIPTS) $(FLOW_SDC) flow/finish.tcl $(FLOW_LAYOUT_TECH),$(FLOW_FILL_CELLS) $(FLOW_GDS) $(FLOW_GDS_ALLOW_EMPTY) $(FLOW_RCX_RULES))

$(FB)/final/ote.odb: $(FB)/final/inputs.key
	FLOW_IN=$(FLOW_FINAL_FROM) FLOW_OUT=$@ $(FLOW_OPENROAD) -log $(FB)/final/final.log flow/finish.tcl

$(FB)/final/ote.lyt: $(FB)/final/inputs.key
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(FLOW_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(FLOW_LAYOUT_TECH) > $@

$(FB)/final/ote.gds: $(FB)/final/ote.odb $(FB)/final/ote.lyt
	GDS_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' klayout -zz \
	  -rd design_name=ote \
	  -rd in_def=$(FB)/final/ote.def \
	  -rd in_files="$(FLOW_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(FB)/final/ote.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FB)/final/gds.log 2>&1 || { tail -20 $(FB)/final/gds.log; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(FB)/final/gds.log || true

# HAND-OFF VIEWS
# GDS, abstract LEF, one Liberty view for each corner, netlist, SPEF and the SDC of both
# modes, in one folder for chip integration (flow/handoff.tcl writes the LEF and each Liberty
# view in a session of its own).
HANDOFF := $(FB)/handoff
HANDOFF_CORNERS := ss ff

handoff: $(HANDOFF)/ote.gds $(HANDOFF)/ote.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/ote_%.lib) \
  $(HANDOFF)/ote.v $(HANDOFF)/ote.spef $(HANDOFF)/ote_func.sdc $(HANDOFF)/ote_shift.sdc

$(HANDOFF)/ote.gds $(HANDOFF)/ote.v $(HANDOFF)/ote.spef: $(HANDOFF)/%: $(FB)/final/%
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/ote_func.sdc $(HANDOFF)/ote_shift.sdc: $(HANDOFF)/%: constraints/%
	@mkdir -p $(HANDOFF)
	cp $< $@

$(FB)/final/ote.v $(FB)/final/ote.spef: $(FB)/final/ote.odb

$(HANDOFF)/ote.lef: $(FB)/final/ote.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	FLOW_IN=$< FLOW_OUT=$@ FLOW_HANDOFF_VIEW=lef $(FLOW_OPENROAD) -log $(HANDOFF)/lef.log flow/handoff.tcl

$(HANDOFF)/ote_%.lib: $(FB)/final/ote.odb $(FB)/final/ote.spef flow/handoff.tcl $(FLOW_SDC)
	@mkdir -p $(HANDOFF)
	FLOW_IN=$< FLOW_OUT=$@ FLOW_HANDOFF_VIEW=lib FLOW_HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) \
	  FLOW_HANDOFF_SPEF=$(FB)/final/ote.spef $(FLOW_OPENROAD) -log $(HANDOFF)/lib_$*.log flow/handoff.tcl

# SCAN SHIFT
# A shift through every chain of the final netlist, and the committed broken netlist, which
# must fail on each of its faults. The broken netlist is shifted with a protocol that starts
# four shift periods after scan_en rises, which the scan enable check must catch.
check-scan: $(FB)/final/ote.odb
	python3 flow/check_scan.py --netlist $(FB)/final/ote.v --chains $(FB)/scan/chains.json \
	  --work $(FB)/check_scan

check-scan-bad:
	@mkdir -p $(FB)
	@if python3 flow/check_scan.py --netlist tests/cases/bad_scan.v --chains tests/cases/bad_scan.json \
	  --protocol tests/cases/bad_scan_protocol.json \
	  --work $(FB)/check_scan_bad > $(FB)/check_scan_bad.log 2>&1; then \
	  echo "check_scan.py passed the bad chains"; exit 1; fi
	@for item in 'chain 0' 'chain 1' 'chain 2' 'chain 4' 'scan_en'; do \
	  grep "^FAIL $$item" $(FB)/check_scan_bad.log || { echo "check_scan.py missed: $$item"; exit 1; }; \
	done
	@echo "bad chains and shift protocol rejected"

backend-clean:
	rm -rf $(FB)/scan $(FB)/cts $(FB)/route $(FB)/repair $(FB)/resize $(FB)/eco $(FB)/final $(FB)/handoff $(FB)/check_scan $(FB)/check_scan_bad \
  $(FB)/check_wires_bad.log $(FB)/check_wires_unread.log
