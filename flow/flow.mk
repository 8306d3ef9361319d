# GENERAL
FLOW_BUILD ?= build/ote
export FLOW_THREADS ?= 6
export FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_OPENROAD ?= openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_PYTHON ?= openroad -no_splash -python -exit
FLOW_SIGNOFF_CONFIG ?= signoff/ote.toml

# The RTL list comes from design.json once it exists.
FLOW_RTL ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/ote_pkg.sv $(filter-out rtl/ote_pkg.sv,$(wildcard rtl/*.sv)))

# LIBRARIES
FLOW_LIB_DIR := $(FLOW_PLATFORM)/lib/NLDM
FLOW_LEF_DIR := $(FLOW_PLATFORM)/lef
FLOW_VT ?= LVT RVT SLVT
FLOW_MACROS ?= fakeram_256x64 fakeram7_64x256 fakeram_256x128
flow_vt_tag = $(patsubst %VT,%,$(1))
flow_libs = $(foreach vt,$(FLOW_VT),\
  $(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export FLOW_LIBS_SS := $(call flow_libs,SS)
export FLOW_LIBS_FF := $(call flow_libs,FF)
export FLOW_MACRO_LIBS := $(FLOW_MACROS:%=$(FLOW_LIB_DIR)/%.lib)
export FLOW_LEFS := $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VT),$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(call flow_vt_tag,$(vt))_1x_220121a.lef) \
  $(FLOW_MACROS:%=$(FLOW_LEF_DIR)/%.lef)
export FLOW_TRACKS := $(FLOW_PLATFORM)/openRoad/make_tracks.tcl
export FLOW_RC := $(FLOW_PLATFORM)/setRC.tcl

# The first Vt gives the flops, ties and taps.
export FLOW_MAIN_VT := $(call flow_vt_tag,$(firstword $(FLOW_VT)))
export FLOW_DFF_LIB := $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(FLOW_VT))_SS_nldm_220123.lib
export FLOW_TIE_HI := TIEHIx1_ASAP7_75t_$(FLOW_MAIN_VT)
export FLOW_TIE_LO := TIELOx1_ASAP7_75t_$(FLOW_MAIN_VT)
export FLOW_TAP_CELL := TAPCELL_ASAP7_75t_$(FLOW_MAIN_VT)

# CONSTRAINTS
export FLOW_SDC ?= constraints/ote_func.sdc

# The image of the placed design needs Qt without a display.
export QT_QPA_PLATFORM ?= offscreen

# SYNTHESIS
export FLOW_TAGS ?= 768
export FLOW_SYNTH_PERIOD ?= 1111
export FLOW_CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_R
export FLOW_CLOCK_GATE_MIN ?= 8
export FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* *SRAM*

# FLOORPLAN
export FLOW_SITE ?= asap7sc7p5t
# The outline frozen with the RTL: 53% of the cell and macro area of run route-2 after repair,
# 1.5 tall to 1 wide (doc/specification.rst, Floorplan).
export FLOW_CORE_WIDTH ?= 195.5
export FLOW_CORE_HEIGHT ?= 293.3
export FLOW_CORE_MARGIN ?= 2.16
# Keep-outs round each macro: the pin edge keeps the pin-access width, with which route-8
# reached every SRAM pin without a DRC error, the other three edges just clear the macro
# power grid's 1.0 um halo (doc/specification.rst, Floorplan).
export FLOW_MACRO_PIN_HALO ?= 2.16
export FLOW_MACRO_HALO ?= 1.08
export FLOW_SLIVER ?= 14
export FLOW_TAP_DISTANCE ?= 25
export FLOW_PIN_LAYERS_SIDE ?= M4 M6
export FLOW_PIN_LAYERS_NORTH ?= M5 M7

# POWER GRID
export FLOW_PDN ?= flow/pdn.tcl

# PLACEMENT
export FLOW_PLACE_DENSITY ?= 0.55
# Timing-driven placement keeps its buffering. Keeping none (0), together with removing the
# synthesis buffers, left 23,000 buffers to repair_design and a 1 ns worse slack.
export FLOW_PLACE_KEEP_RESIZE ?= 1.0
# Routability mode (1) inflates cells where the placer's congestion estimate, with the global
# router's layer adjustments, runs over. It stays off: in trial place-7b its estimate read a
# weighted congestion of 1.17 to 1.19 against the target of 1.01, it inflated only 0.2 to 0.3%
# of the cell area (the hot tiles lie over u_stage, where no cell can move), and detailed
# placement then read -44.1 ps of setup against -16.0 ps without it (runs/trials-7.rst).
export FLOW_PLACE_ROUTABILITY ?= 0
# Margins and targets of the repairs (doc/implementation.rst, Margins). Setup at placement
# and after the tree covers the loss from the tree stage to the routed result in route-8
# (-46.7 to -121.0 ps); the placement's repair works through this share (percent) of the
# endpoints under the margin. Data nets are repaired to 80 ps, the late ECO's limit, while
# sign-off holds the base revision to the SDC's 120 ps.
export FLOW_PLACE_SETUP_MARGIN ?= 75
export FLOW_PLACE_REPAIR_TNS ?= 10
export FLOW_DATA_SLEW ?= 80
export FLOW_MIN_LAYER ?= M2
export FLOW_MAX_LAYER ?= M7
export FLOW_UTILIZATION ?= 53
export FLOW_UTILIZATION_TOLERANCE ?= 3
# Global placement lacks the clock tree and the repair and hold buffers, about 2,000 um2 in
# route-2, so its target is 3.5 points below the final one.
export FLOW_PLACE_UTILIZATION ?= 49.5

# STAGE INPUTS
# A stage reruns when the content of its inputs changes: its key file is rewritten only then.
FLOW_STAGE_SCRIPTS := flow/common.tcl
define flow_key
	@mkdir -p $(dir $@)
	@{ sha1sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FB := $(FLOW_BUILD)

.PHONY: synth floorplan pdn place global_place ci-flow flow-clean check-floorplan check-floorplan-bad FORCE
FORCE:

synth: $(FB)/synth/ote.v
floorplan: $(FB)/floorplan/ote.odb
pdn: $(FB)/pdn/ote.odb
global_place: $(FB)/place/global.odb
place: $(FB)/place/ote.odb

# SYNTHESIS
$(FB)/synth/inputs.key: FORCE
	$(call flow_key,$(FLOW_RTL) flow/synth.tcl,$(FLOW_TAGS) $(FLOW_VT) $(FLOW_SYNTH_PERIOD) $(FLOW_CLOCK_GATE_MIN) $(FLOW_DONT_USE))

$(FB)/synth/ote.v: $(FB)/synth/inputs.key
	TMPDIR=/tmp FLOW_RTL="$(FLOW_RTL)" FLOW_OUT=$(FB)/synth yosys -q -c flow/synth.tcl -l $(FB)/synth/yosys.log
	@grep -A3 'Chip area' $(FB)/synth/stat.txt | head -4

# FLOORPLAN
$(FB)/floorplan/inputs.key: $(FB)/synth/ote.v FORCE
	$(call flow_key,$< $(FLOW_STAGE_SCRIPTS) $(FLOW_SDC) flow/floorplan.tcl flow/scan_swap.py flow/macros.py flow/pins.py flow/taps.tcl,$(FLOW_VT) $(FLOW_SITE) $(FLOW_CORE_WIDTH) $(FLOW_CORE_HEIGHT) $(FLOW_CORE_MARGIN) $(FLOW_MACRO_PIN_HALO) $(FLOW_MACRO_HALO) $(FLOW_SLIVER) $(FLOW_TAP_DISTANCE) $(FLOW_PIN_LAYERS_SIDE) $(FLOW_PIN_LAYERS_NORTH))

$(FB)/floorplan/ote.odb: $(FB)/floorplan/inputs.key
	FLOW_IN=$(FB)/synth/ote.v FLOW_OUT=$(FB)/floorplan/init.odb $(FLOW_OPENROAD) -log $(FB)/floorplan/init.log flow/floorplan.tcl
	FLOW_IN=$(FB)/floorplan/init.odb FLOW_OUT=$(FB)/floorplan/scan.odb $(FLOW_PYTHON) flow/scan_swap.py > $(FB)/floorplan/scan.log
	FLOW_IN=$(FB)/floorplan/scan.odb FLOW_OUT=$(FB)/floorplan/macros.odb $(FLOW_PYTHON) flow/macros.py > $(FB)/floorplan/macros.log
	FLOW_IN=$(FB)/floorplan/macros.odb FLOW_OUT=$(FB)/floorplan/pins.odb $(FLOW_PYTHON) flow/pins.py > $(FB)/floorplan/pins.log
	FLOW_IN=$(FB)/floorplan/pins.odb FLOW_OUT=$@ $(FLOW_OPENROAD) -log $(FB)/floorplan/taps.log flow/taps.tcl

# POWER GRID
$(FB)/pdn/inputs.key: $(FB)/floorplan/ote.odb FORCE
	$(call flow_key,$< $(FLOW_STAGE_SCRIPTS) $(FLOW_PDN),$(FLOW_VT))

$(FB)/pdn/ote.odb: $(FB)/pdn/inputs.key
	FLOW_IN=$(FB)/floorplan/ote.odb FLOW_OUT=$@ $(FLOW_OPENROAD) -log $(FB)/pdn/pdn.log $(FLOW_PDN)

# PLACEMENT
$(FB)/place/global.key: $(FB)/pdn/ote.odb FORCE
	$(call flow_key,$< $(FLOW_STAGE_SCRIPTS) $(FLOW_SDC) flow/global_place.tcl,$(FLOW_VT) $(FLOW_DONT_USE) $(FLOW_PLACE_DENSITY) $(FLOW_PLACE_KEEP_RESIZE) $(FLOW_PLACE_ROUTABILITY) $(FLOW_ROUTE_ADJUSTMENT) $(FLOW_MIN_LAYER) $(FLOW_MAX_LAYER))

$(FB)/place/global.odb: $(FB)/place/global.key
	FLOW_IN=$(FB)/pdn/ote.odb FLOW_OUT=$@ $(FLOW_OPENROAD) -log $(FB)/place/global.log flow/global_place.tcl

$(FB)/place/detail.key: $(FB)/place/global.odb FORCE
	$(call flow_key,$< $(FLOW_STAGE_SCRIPTS) $(FLOW_SDC) flow/detail_place.tcl,$(FLOW_VT) $(FLOW_DONT_USE) $(FLOW_PLACE_SETUP_MARGIN) $(FLOW_PLACE_REPAIR_TNS) $(FLOW_DATA_SLEW) $(FLOW_MIN_LAYER) $(FLOW_MAX_LAYER))

$(FB)/place/ote.odb: $(FB)/place/detail.key
	FLOW_IN=$(FB)/place/global.odb FLOW_OUT=$@ $(FLOW_OPENROAD) -log $(FB)/place/detail.log flow/detail_place.tcl

# ROUTE ESTIMATE
# A global route from scratch without repair, for judging a placement or tree database
# against another one: overflow, track use, timing at SS, slew misses, the congestion map,
# and the detour of the nets that crossed a macro site in a reference placement.
FLOW_ESTIMATE_IN ?= $(FB)/place/ote.odb
FLOW_ESTIMATE_DIR ?= $(FB)/estimate
export FLOW_ESTIMATE_CLOCKS ?= ideal
export FLOW_ESTIMATE_CROSSING_DB ?=
export FLOW_ESTIMATE_CROSSING_MACRO ?= *u_stage.u_macro

.PHONY: route-estimate
route-estimate:
	@mkdir -p $(FLOW_ESTIMATE_DIR)
	FLOW_IN=$(FLOW_ESTIMATE_IN) FLOW_OUT=$(FLOW_ESTIMATE_DIR)/ote.odb $(FLOW_OPENROAD) \
	  -log $(FLOW_ESTIMATE_DIR)/estimate.log flow/route_estimate.tcl

# CI
# Through the power grid, then the early sign-off and the floorplan checks on that database.
# Global placement (about 25 min at 12 threads) is left to the full flow, so the early run
# judges the taps by the rows only, not by placed cells.
ci-flow: $(FB)/pdn/ote.odb
	signoff run $(FLOW_SIGNOFF_CONFIG) --early $(FB)/pdn/ote.odb --out $(FB)/early
	$(MAKE) check-floorplan check-floorplan-bad

check-floorplan: $(FB)/pdn/ote.odb
	FLOW_IN=$(FB)/pdn/ote.odb FLOW_UTILIZATION=$(FLOW_PLACE_UTILIZATION) $(FLOW_PYTHON) flow/check_floorplan.py

# The committed bad floorplan must fail on each of its faults.
check-floorplan-bad:
	@mkdir -p $(FB)
	@if FLOW_IN=tests/cases/bad_floorplan.def $(FLOW_PYTHON) flow/check_floorplan.py > $(FB)/check_bad.log 2>&1; then \
	  echo "check_floorplan.py passed the bad floorplan"; exit 1; fi
	@for item in 'macro orientation' 'macro legality' 'macro halos' 'rows clear of keep-outs: .*u_dir_bank5 pin edge' \
	    'pin channels' 'peer channels' 'update channel clear' 'pin edges'; do \
	  grep "^FAIL $$item" $(FB)/check_bad.log || { echo "check_floorplan.py missed: $$item"; exit 1; }; \
	done
	@echo "bad floorplan rejected"

flow-clean:
	rm -rf $(FB)/synth $(FB)/floorplan $(FB)/pdn $(FB)/place $(FB)/early
