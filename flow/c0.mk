# REVISION C0
# The ECO revision starts from a copy of B0's finished database, with 10 ps of hold
# uncertainty and an 80 ps transition limit. B0's stages and files stay as they are.
C0 := build/ote_c0
C0_HANDOFF := $(C0)/handoff
C0_SDC_FUNC := $(C0)/constraints/ote_c0_func.sdc
C0_SDC_SHIFT := $(C0)/constraints/ote_c0_shift.sdc

.PHONY: c0-constraints c0-repair c0-resize c0-eco c0-final c0-handoff c0-check-scan c0-check-layout c0-check-clocks \
  check-hold-area check-hold-area-bad c0-clean

c0-constraints: $(C0_SDC_FUNC) $(C0_SDC_SHIFT)
c0-repair: $(C0)/repair/ote.odb
c0-resize: $(C0)/resize/ote.odb
c0-eco: $(C0)/eco/ote.odb
c0-final: $(C0)/final/ote.gds $(C0_SDC_SHIFT)

# CONSTRAINTS
# Each mode's SDC is B0's with three lines changed: the hold uncertainty of both clocks and the
# transition limit. Every edit must match exactly one line, and no other hold uncertainty or
# transition limit may be left at B0's value.
define C0_SDC_EDIT
import re
import sys

source, target = sys.argv[1:]
edits = {
    "set_clock_uncertainty -hold 5 [get_clocks core_clk]": "set_clock_uncertainty -hold 10 [get_clocks core_clk]",
    "set_clock_uncertainty -hold 5 [get_clocks fab_clk]": "set_clock_uncertainty -hold 10 [get_clocks fab_clk]",
    "set_max_transition 120 [current_design]": "set_max_transition 80 [current_design]",
}
lines = open(source).read().split("\n")
for old, new in edits.items():
    count = lines.count(old)
    if count != 1:
        sys.exit(f"{source}: '{old}' is on {count} lines, not on one")
    lines[lines.index(old)] = new
for line in lines:
    limit = re.match(r"\s*(set_clock_uncertainty|set_max_transition)\b", line)
    if limit and "-setup" not in line and line not in edits.values():
        sys.exit(f"{source}: '{line.strip()}' is left as in B0")
with open(target, "w") as file:
    file.write("\n".join(lines))
endef
export C0_SDC_EDIT

$(C0_SDC_FUNC) $(C0_SDC_SHIFT): $(C0)/constraints/ote_c0_%.sdc: constraints/ote_%.sdc flow/c0.mk
	@mkdir -p $(dir $@)
	@rm -f $@
	python3 -c "$$C0_SDC_EDIT" $< $@
	@diff $< $@ || true

# START
# B0's finished database and its parasitics, copied.
# The repair stage's inner make runs with C0's folder as B0's, so there these rules would
# copy C0's own final database and call the inner make again. It takes backend.mk's repair
# recipe and the copy as it is.
ifneq ($(FB),$(C0))
$(C0)/start/ote.odb: $(FB)/final/ote.odb
	@mkdir -p $(dir $@)
	cp $(FB)/final/ote.spef $(C0)/start/ote.spef
	cp $< $@
endif

# POST-ROUTE REPAIR
# The functional SDC, read with scan_en free, times the shift paths as well, so hold is
# repaired in both modes. The hold margin is 5 ps above C0's 10 ps of uncertainty, the same
# 15 ps as B0's 10 ps margin above 5 ps.
C0_HOLD_MARGIN ?= 5
# The transition target is the limit itself. At 75 ps the repair changed 4,939 cells (5.3% of
# B0's, over the budget before any flavour swap), and at 80 ps 2,344. Pins that the route
# leaves over 80 ps go to the ECO's flavour swaps.
C0_DATA_SLEW ?= 80
# The full route costs setup that the ECO after it wins back with flavour swaps: c0-11 read
# -5.6 ps after the route, 13.6 ps below its start, and +5.3 ps after 37 swaps. With the
# clock nets and the nets kept for slew held, the route costs more: route-15 read -9.9 ps and
# route-16 -10.7 ps at SS, 16.7 and 17.5 ps below the start of 6.8 ps, while B0's ECO of
# route-15 took -53.9 ps to +6.8 ps by swaps alone. The stage therefore keeps a result up to
# 25 ps below its start, and the ECO's own acceptance and sign-off judge the slack that C0
# ships with.
C0_REPAIR_TOLERANCE ?= 25
# Every signal net is routed again, since the incremental route of the changed nets stopped on
# pins without access points at untouched nets (runs/repair-9.rst). The clock nets, and the nets
# kept for slew below, are held fixed through that route, since the router's passes around
# violations otherwise rip up and lay again some that kept their wires (c0-11: 108 clock nets;
# c0-13: 608 nets), and the wire check fails on any change to a clock net.
C0_REPAIR_ROUTE ?= all
# Unchanged signal nets with a pin over this transition at SS keep their wires through that
# route. In c0-12 (route-13's database, target 80 ps) 848 pins were over 80 ps after the route:
# 713 on nets that the repair had not changed and that read 72 to 80 ps before it (645 of them
# 75 to 80 ps), 42 on unchanged nets that read 65 to 72 ps or over 80 ps, and 93 on changed
# nets. On route-13's database 2,711 unchanged nets have a pin over 72 ps at SS.
C0_KEEP_SLEW ?= 72

# B0's repair recipe is reused with C0's build folder, input and settings. With C0_REPAIR = 0
# the ECO reads B0's finished database and only swaps flavours (run c0-10).
C0_REPAIR ?= 1
# With C0_RESIZE = 1 the resize stage follows on the repaired database (flow/backend.mk,
# RESIZE) and the ECO reads its database; with 0, the default, the ECO reads the repaired one.
# The stage is off: on route-17's routed database (a trial, runs/route-18.rst) it sized 154
# drivers, whose nets, routed again, came out longer, and after the ECO 33 pins were over
# 80 ps at SS against route-17's 44 (worst 98.3 ps against 109.3 ps), 12 of them on nets that
# it had sized or moved. No C0 of record has run it.
C0_RESIZE ?= 0
C0_ECO_FROM := $(if $(filter 1,$(C0_REPAIR)),$(if $(filter 1,$(C0_RESIZE)),$(C0)/resize,$(C0)/repair),$(C0)/start)

ifneq ($(FB),$(C0))
$(C0)/repair/ote.odb: $(C0)/start/ote.odb $(C0_SDC_FUNC) FORCE
	$(MAKE) --no-print-directory FLOW_BUILD=$(C0) FLOW_REPAIR_IN=$(C0)/start/ote.odb \
	  FLOW_REPAIR_SPEF=$(C0)/start/ote.spef FLOW_SDC=$(C0_SDC_FUNC) FLOW_HOLD_MARGIN=$(C0_HOLD_MARGIN) \
	  FLOW_DATA_SLEW=$(C0_DATA_SLEW) FLOW_REPAIR_ROUTE=$(C0_REPAIR_ROUTE) FLOW_REPAIR_KEEP_SLEW=$(C0_KEEP_SLEW) \
	  FLOW_REPAIR_TOLERANCE=$(C0_REPAIR_TOLERANCE) $@

$(C0)/resize/ote.odb: $(C0)/repair/ote.odb $(C0_SDC_FUNC) FORCE
	$(MAKE) --no-print-directory FLOW_BUILD=$(C0) FLOW_REPAIR_IN=$(C0)/start/ote.odb \
	  FLOW_REPAIR_SPEF=$(C0)/start/ote.spef FLOW_SDC=$(C0_SDC_FUNC) FLOW_HOLD_MARGIN=$(C0_HOLD_MARGIN) \
	  FLOW_DATA_SLEW=$(C0_DATA_SLEW) FLOW_REPAIR_ROUTE=$(C0_REPAIR_ROUTE) FLOW_REPAIR_KEEP_SLEW=$(C0_KEEP_SLEW) \
	  FLOW_REPAIR_TOLERANCE=$(C0_REPAIR_TOLERANCE) $@
endif

# ECO
# The tree is frozen, and sign-off counts a flavour swap of a tree cell as a change of the
# tree, so the ECO keeps every tree cell.
$(C0)/eco/inputs.key: $(C0_ECO_FROM)/ote.odb $(C0_SDC_FUNC) FORCE
	$(call flow_key,$< $(C0_ECO_FROM)/ote.spef $(BACKEND_SCRIPTS) $(C0_SDC_FUNC) flow/eco.tcl flow/eco_accept.tcl,$(FLOW_MIN_LAYER) $(FLOW_MAX_LAYER) $(FLOW_CLOCK_MIN_LAYER) $(FLOW_ROUTE_ADJUSTMENT) $(C0_HOLD_MARGIN) $(FLOW_HOLD_CELLS) $(FLOW_HOLD_DISPLACEMENT) $(FLOW_DONT_USE) $(FLOW_RCX_RULES) $(FLOW_ECO_TOLERANCE) $(FLOW_ECO_PORT_SPREAD) 0 $(FLOW_ECO_CLOCK_PASSES) $(FLOW_ECO_CLOCK_STEP) $(FLOW_ECO_CLOCK_FLOOR) $(FLOW_ECO_SETUP_MARGIN) $(FLOW_ECO_SETUP_PASSES) $(FLOW_ECO_SLEW_HOLD_ROOM) $(FLOW_ECO_HOLD_MARGIN) $(FLOW_ECO_HOLD_SETUP_ROOM) $(FLOW_ECO_HOLD_PASSES))

$(C0)/eco/ote.odb: $(C0)/eco/inputs.key
	FLOW_IN=$(C0_ECO_FROM)/ote.odb FLOW_ROUTE_SPEF=$(C0_ECO_FROM)/ote.spef FLOW_OUT=$@ FLOW_SDC=$(C0_SDC_FUNC) \
	  FLOW_ECO_TREE=0 \
	  $(FLOW_OPENROAD) -log $(C0)/eco/eco.log flow/eco.tcl

# FINISHING
$(C0)/final/inputs.key: $(C0)/eco/ote.odb $(C0_SDC_FUNC) FORCE
	$(call flow_key,$< $(BACKEND_SCRIPTS) $(C0_SDC_FUNC) flow/finish.tcl $(FLOW_LAYOUT_TECH),$(FLOW_FILL_CELLS) $(FLOW_GDS) $(FLOW_GDS_ALLOW_EMPTY) $(FLOW_RCX_RULES))

$(C0)/final/ote.odb: $(C0)/final/inputs.key
	FLOW_IN=$(C0)/eco/ote.odb FLOW_OUT=$@ FLOW_SDC=$(C0_SDC_FUNC) \
	  $(FLOW_OPENROAD) -log $(C0)/final/final.log flow/finish.tcl

$(C0)/final/ote.lyt: $(C0)/final/inputs.key
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(FLOW_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(FLOW_LAYOUT_TECH) > $@

$(C0)/final/ote.gds: $(C0)/final/ote.odb $(C0)/final/ote.lyt
	GDS_ALLOW_EMPTY='$(FLOW_GDS_ALLOW_EMPTY)' klayout -zz \
	  -rd design_name=ote \
	  -rd in_def=$(C0)/final/ote.def \
	  -rd in_files="$(FLOW_GDS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(C0)/final/ote.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(C0)/final/gds.log 2>&1 || { tail -20 $(C0)/final/gds.log; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(C0)/final/gds.log || true

# HAND-OFF VIEWS
# The same views as B0's, from C0's database and with C0's constraints.
c0-handoff: $(C0_HANDOFF)/ote.gds $(C0_HANDOFF)/ote.lef $(HANDOFF_CORNERS:%=$(C0_HANDOFF)/ote_%.lib) \
  $(C0_HANDOFF)/ote.v $(C0_HANDOFF)/ote.spef $(C0_HANDOFF)/ote_func.sdc $(C0_HANDOFF)/ote_shift.sdc

$(C0_HANDOFF)/ote.gds $(C0_HANDOFF)/ote.v $(C0_HANDOFF)/ote.spef: $(C0_HANDOFF)/%: $(C0)/final/%
	@mkdir -p $(C0_HANDOFF)
	cp $< $@

$(C0_HANDOFF)/ote_func.sdc $(C0_HANDOFF)/ote_shift.sdc: $(C0_HANDOFF)/ote_%.sdc: $(C0)/constraints/ote_c0_%.sdc
	@mkdir -p $(C0_HANDOFF)
	cp $< $@

$(C0)/final/ote.v $(C0)/final/ote.spef: $(C0)/final/ote.odb

$(C0_HANDOFF)/ote.lef: $(C0)/final/ote.odb flow/handoff.tcl
	@mkdir -p $(C0_HANDOFF)
	FLOW_IN=$< FLOW_OUT=$@ FLOW_HANDOFF_VIEW=lef $(FLOW_OPENROAD) -log $(C0_HANDOFF)/lef.log flow/handoff.tcl

$(C0_HANDOFF)/ote_%.lib: $(C0)/final/ote.odb $(C0)/final/ote.spef flow/handoff.tcl $(C0_SDC_FUNC)
	@mkdir -p $(C0_HANDOFF)
	FLOW_IN=$< FLOW_OUT=$@ FLOW_HANDOFF_VIEW=lib FLOW_HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) \
	  FLOW_HANDOFF_SPEF=$(C0)/final/ote.spef FLOW_SDC=$(C0_SDC_FUNC) \
	  $(FLOW_OPENROAD) -log $(C0_HANDOFF)/lib_$*.log flow/handoff.tcl

# OWN CHECKS ON C0
# The scan shift, the layout targets and the clock check, run on C0's final database as on
# B0's. The chains are B0's, since the ECO stitches nothing.
C0_CHECK_DIR = $(C0)/checks

c0-check-scan:
	python3 flow/check_scan.py --netlist $(C0)/final/ote.v --chains $(FB)/scan/chains.json \
	  --work $(C0)/check_scan

c0-check-layout:
	@mkdir -p $(C0_CHECK_DIR)
	FLOW_IN=$(C0)/final/ote.odb $(CHECK_PYTHON) flow/check_layout.py 2>&1 | tee $(C0_CHECK_DIR)/layout.log; \
	  exit $${PIPESTATUS[0]}

c0-check-clocks:
	@mkdir -p $(C0_CHECK_DIR)
	CHECK_DIR=$(C0_CHECK_DIR) FLOW_IN=$(C0)/final/ote.odb FLOW_SDC=$(C0_SDC_FUNC) FLOW_THREADS=$(CHECK_THREADS) \
	  $(CHECK_OPENROAD) flow/check_clocks.tcl 2>&1 | tee $(C0_CHECK_DIR)/clocks.log; exit $${PIPESTATUS[0]}

# HOLD BUFFER AREA
# The bar is C0's. B0's final database is measured too, since C0 starts with its hold buffers.
CHECK_HOLD_AREA_DBS ?= $(FB)/final/ote.odb $(C0)/final/ote.odb

check-hold-area:
	@mkdir -p $(C0_CHECK_DIR)
	@rm -f $(C0_CHECK_DIR)/hold_area.log
	@failed=0; for db in $(CHECK_HOLD_AREA_DBS); do \
	  FLOW_IN=$$db $(CHECK_PYTHON) flow/check_hold_area.py 2>&1 | tee -a $(C0_CHECK_DIR)/hold_area.log; \
	  test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	done; exit $$failed

# The committed bad layout must fail, and so must a database that does not exist.
check-hold-area-bad:
	$(call check_bad,$(CHECK_DIR)/hold_area_bad.log,FLOW_IN=tests/cases/bad_hold_area.def $(CHECK_PYTHON) flow/check_hold_area.py,\
	  '^FAIL hold buffer area: 4 cells' '16.55% of the standard-cell area')
	$(call check_bad,$(CHECK_DIR)/hold_area_unread.log,FLOW_IN=tests/cases/bad_hold_area_missing.odb $(CHECK_PYTHON) flow/check_hold_area.py,\
	  '^FAIL cannot read tests/cases/bad_hold_area_missing.odb')
	@echo "bad hold buffer area and missing database rejected"

c0-clean:
	rm -rf $(C0)
