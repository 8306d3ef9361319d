# OWN CHECKS
FLOW_BUILD ?= build/ote
CHECK_THREADS ?= 4
CHECK_DIR = $(FLOW_BUILD)/checks
CHECK_LAYOUT_DB ?= $(FLOW_BUILD)/final/ote.odb
CHECK_CLOCKS_DB ?= $(FLOW_BUILD)/final/ote.odb
CHECK_OPENROAD = timeout 1800 openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_PYTHON = timeout 1800 openroad -no_splash -python -exit
XPROP_RTL ?= $(FLOW_RTL)
XPROP_FILES = tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x256.v tb/macros/fakeram_256x128.v \
  tb/cells/ICGx1_ASAP7_75t_R.v tb/xprop/ote_xprop_tb.sv

.PHONY: check-layout check-layout-bad check-clocks check-clocks-bad check-xprop check-xprop-bad \
  power-sources power-sources-bad check-power-sources check-eco-accept

# Each committed bad input must fail, and on every one of its faults.
# $(1) log, $(2) command, $(3) the lines expected, each a quoted pattern
define check_bad
	@mkdir -p $(CHECK_DIR)
	@if $(2) > $(1) 2>&1; then echo "passed the bad input, see $(1)"; exit 1; fi
	@for item in $(3); do \
	  grep -m1 "$$item" $(1) || { echo "missed: $$item, see $(1)"; exit 1; }; \
	done
endef

# LAYOUT
check-layout:
	@mkdir -p $(CHECK_DIR)
	FLOW_IN=$(CHECK_LAYOUT_DB) $(CHECK_PYTHON) flow/check_layout.py 2>&1 | tee $(CHECK_DIR)/layout.log; \
	  exit $${PIPESTATUS[0]}

check-layout-bad:
	$(call check_bad,$(CHECK_DIR)/layout_bad.log,FLOW_IN=tests/cases/bad_layout.def $(CHECK_PYTHON) flow/check_layout.py,\
	  '^FAIL utilization' '^FAIL core aspect' '^FAIL die aspect' '^FAIL slvt share')
	@echo "bad layout rejected"

# CLOCKS
check-clocks:
	@mkdir -p $(CHECK_DIR)
	CHECK_DIR=$(CHECK_DIR) FLOW_IN=$(CHECK_CLOCKS_DB) FLOW_SDC=constraints/ote_func.sdc FLOW_THREADS=$(CHECK_THREADS) \
	  $(CHECK_OPENROAD) flow/check_clocks.tcl 2>&1 | tee $(CHECK_DIR)/clocks.log; exit $${PIPESTATUS[0]}

check-clocks-bad:
	$(call check_bad,$(CHECK_DIR)/clocks_bad.log,CHECK_DIR=$(CHECK_DIR) FLOW_IN=tests/cases/bad_clocks.def FLOW_SDC=tests/cases/bad_clocks.sdc \
	  FLOW_THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) flow/check_clocks.tcl,\
	  '^FAIL port registers core_clk ss' '^FAIL port registers core_clk ff' '^FAIL clock slew ss')
	@echo "bad clock tree rejected"

# UNKNOWNS AFTER RESET
# Icarus reads the RTL with the behavioural macro and clock-gate models.
$(CHECK_DIR)/xprop.vvp: $(XPROP_RTL) $(XPROP_FILES)
	@mkdir -p $(CHECK_DIR)
	@rm -f $@
	set -o pipefail; iverilog -g2012 -o $@ -s ote_xprop_tb $(XPROP_RTL) $(XPROP_FILES) 2>&1 \
	  | { grep -v 'sorry: constant selects' || true; }

check-xprop: $(CHECK_DIR)/xprop.vvp
	timeout 600 vvp -n $< > $(CHECK_DIR)/xprop.log 2>&1; status=$$?; cat $(CHECK_DIR)/xprop.log; \
	  test $$status -eq 0 && test "$$(grep '^XPROP' $(CHECK_DIR)/xprop.log | tail -1)" = "XPROP PASS"

# The committed variant of the ingress register leaves its occupancy out of reset.
$(CHECK_DIR)/xprop_bad.vvp: $(XPROP_RTL) $(XPROP_FILES) tests/cases/bad_xprop.sv
	@mkdir -p $(CHECK_DIR)
	@rm -f $@
	set -o pipefail; iverilog -g2012 -o $@ -s ote_xprop_tb $(filter-out rtl/ote_ingress.sv,$(XPROP_RTL)) \
	  tests/cases/bad_xprop.sv $(XPROP_FILES) 2>&1 | { grep -v 'sorry: constant selects' || true; }

check-xprop-bad: $(CHECK_DIR)/xprop_bad.vvp
	$(call check_bad,$(CHECK_DIR)/xprop_bad.log,timeout 600 vvp -n $<,'^XPROP FAIL ing_ready is x')
	@echo "unknown ingress ready caught"

# POWER SOURCES
# The sign-off's feed points follow the core and the M9 straps, so the committed file is
# written again from the power grid whenever the outline or flow/pdn.tcl changes.
power-sources: $(FB)/pdn/ote.odb
	FLOW_IN=$< FLOW_OUT=signoff/ote_power.toml $(CHECK_PYTHON) flow/power_sources.py

power-sources-bad:
	@rm -f $(CHECK_DIR)/power_bad.toml
	$(call check_bad,$(CHECK_DIR)/power_bad.log,FLOW_IN=tests/cases/bad_power.def \
	  FLOW_OUT=$(CHECK_DIR)/power_bad.toml $(CHECK_PYTHON) flow/power_sources.py,\
	  'VSS has no M9 straps' 'pad covers no M9 strap of VDD' 'is not on an M9 wire of VDD')
	@if test -e $(CHECK_DIR)/power_bad.toml; then echo "wrote sources for the bad grid"; exit 1; fi
	@echo "bad power grid rejected"

# The committed feed points must be those of the grid just built; only the first line, which
# names the database, may differ.
check-power-sources: $(FB)/pdn/ote.odb
	@mkdir -p $(CHECK_DIR)
	FLOW_IN=$< FLOW_OUT=$(CHECK_DIR)/ote_power.toml $(CHECK_PYTHON) flow/power_sources.py
	@if diff <(tail -n +2 signoff/ote_power.toml) <(tail -n +2 $(CHECK_DIR)/ote_power.toml); then \
	  echo "feed points match the grid"; else echo "signoff/ote_power.toml is out of date: make power-sources"; exit 1; fi

# ECO ACCEPTANCE
# The acceptance rule of the ECO stage on figures of earlier trials: the bad ones (setup or
# hold worse by more than the tolerance, or a figure missing) must be rejected, the good ones
# kept.
check-eco-accept:
	@mkdir -p $(CHECK_DIR)
	timeout 60 openroad -no_init -no_splash -exit tests/eco_accept_cases.tcl 2>&1 | tee $(CHECK_DIR)/eco_accept.log; \
	  exit $${PIPESTATUS[0]}

# PORT GATING BY THE CORE RESET
# The raw core_rst_n closes ing_ready, cpl_ready, peer_link_up and peer_rx_credit between
# edges, and the synchronized reset clears the port registers at the next edge. Icarus reads
# the RTL with the behavioural macro and clock-gate models.
RESET_GATE_FILES = tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x256.v tb/macros/fakeram_256x128.v \
  tb/cells/ICGx1_ASAP7_75t_R.v tb/reset/ote_reset_gate_tb.sv

.PHONY: check-reset-gate check-reset-gate-bad

$(CHECK_DIR)/reset_gate.vvp: $(FLOW_RTL) $(RESET_GATE_FILES)
	@mkdir -p $(CHECK_DIR)
	@rm -f $@
	set -o pipefail; iverilog -g2012 -o $@ -s ote_reset_gate_tb $(FLOW_RTL) $(RESET_GATE_FILES) 2>&1 \
	  | { grep -v 'sorry: constant selects' || true; }

check-reset-gate: $(CHECK_DIR)/reset_gate.vvp
	timeout 600 vvp -n $< > $(CHECK_DIR)/reset_gate.log 2>&1; status=$$?; cat $(CHECK_DIR)/reset_gate.log; \
	  test $$status -eq 0 && test "$$(grep '^RESET GATE' $(CHECK_DIR)/reset_gate.log | tail -1)" = "RESET GATE PASS"

# The committed variant of the ingress register drops the raw reset from ing_ready.
$(CHECK_DIR)/reset_gate_bad.vvp: $(FLOW_RTL) $(RESET_GATE_FILES) tests/cases/bad_reset_gate.sv
	@mkdir -p $(CHECK_DIR)
	@rm -f $@
	set -o pipefail; iverilog -g2012 -o $@ -s ote_reset_gate_tb $(filter-out rtl/ote_ingress.sv,$(FLOW_RTL)) \
	  tests/cases/bad_reset_gate.sv $(RESET_GATE_FILES) 2>&1 | { grep -v 'sorry: constant selects' || true; }

check-reset-gate-bad: $(CHECK_DIR)/reset_gate_bad.vvp
	$(call check_bad,$(CHECK_DIR)/reset_gate_bad.log,timeout 600 vvp -n $<,\
	  '^RESET GATE FAIL ing_ready high after core_rst_n fell' '^RESET GATE FAIL the ingress skid register took a transfer')
	@echo "ungated ingress ready caught"

# LANE CHECKS
# The sign-off bench may not reach inside the design, so the checks of the command lane
# (M-13, M-4 and the park timing of DR-27) are bound into the RTL in a build of their own,
# and every run of design.json must pass with them armed.
LANE_DIR   = $(CHECK_DIR)/lanes
LANE_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
LANE_RUNS  = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
LANE_MODELS = tb/macros/fakeram_256x64.v tb/macros/fakeram7_64x256.v tb/macros/fakeram_256x128.v \
  tb/cells/ICGx1_ASAP7_75t_R.v

LANE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(CHECK_THREADS) --top-module ote_tb -Itb -Irtl

.PHONY: check-lanes check-lanes-bad

$(LANE_DIR)/obj/lanes: $(LANE_FILES) $(LANE_MODELS) tb/ote_tb_lane.sv tb/lane/ote_tb_lane_check.sv
	@mkdir -p $(LANE_DIR)
	@rm -f $@
	$(LANE_VERILATOR) --Mdir $(LANE_DIR)/obj -o lanes $(LANE_MODELS) $(LANE_FILES) tb/lane/ote_tb_lane_check.sv \
	  > $(LANE_DIR)/build.log 2>&1 || { tail -20 $(LANE_DIR)/build.log; exit 1; }
	@if grep -q '%Error' $(LANE_DIR)/build.log; then grep '%Error' $(LANE_DIR)/build.log; rm -f $@; exit 1; fi

check-lanes: $(LANE_DIR)/obj/lanes
	@failed=""; for run in $(LANE_RUNS); do \
	  log=$(LANE_DIR)/$$run.log; \
	  timeout 300 $< $$(echo $$run | tr ',' ' ') +period_ns=1.111 > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && grep -q '^lane checks:' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "PASS $$run: $$(grep '^lane checks:' $$log)"; \
	  else echo "FAIL $$run: $$(grep -m1 'BENCH FAIL\|%Error' $$log), see $$log"; failed="$$failed $$run"; fi; \
	done; test -z "$$failed"

# The committed variant of the command lane admits ingress into the two reserved forward
# slots. The crossing run fills the forward buffer from ingress, and the M-4 check must
# stop it there.
LANE_BAD_DIR = $(CHECK_DIR)/lanes_bad

$(LANE_BAD_DIR)/obj/lanes: $(LANE_FILES) $(LANE_MODELS) tb/ote_tb_lane.sv tb/lane/ote_tb_lane_check.sv tests/cases/bad_lanes.sv
	@mkdir -p $(LANE_BAD_DIR)
	@rm -f $@
	$(LANE_VERILATOR) --Mdir $(LANE_BAD_DIR)/obj -o lanes $(LANE_MODELS) $(filter-out rtl/ote_cmd_lane.sv,$(LANE_FILES)) \
	  tests/cases/bad_lanes.sv tb/lane/ote_tb_lane_check.sv > $(LANE_BAD_DIR)/build.log 2>&1 \
	  || { tail -20 $(LANE_BAD_DIR)/build.log; exit 1; }
	@if grep -q '%Error' $(LANE_BAD_DIR)/build.log; then grep '%Error' $(LANE_BAD_DIR)/build.log; rm -f $@; exit 1; fi

check-lanes-bad: $(LANE_BAD_DIR)/obj/lanes
	$(call check_bad,$(LANE_BAD_DIR)/crossing.log,timeout 300 $< +test=crossing +period_ns=1.111,\
	  '^BENCH FAIL lane check: ingress and reissue hold')
	@echo "ingress in the reserved forward slots caught"

# BRIDGE HOLD-OFF
# The two halves of the register bridge, with the bridge_ready and bridge_req crossings each
# delayed by their bound in the functional constraints, and a core reset pulse swept in 10 ps
# steps against both clocks.
BRIDGE_RTL = rtl/ote_sync.sv rtl/ote_reset_sync.sv rtl/ote_bridge_fab.sv
BRIDGE_TB  = tb/bridge/ote_bridge_holdoff_tb.sv

.PHONY: check-bridge check-bridge-bad

$(CHECK_DIR)/bridge.vvp: $(BRIDGE_RTL) rtl/ote_bridge_core.sv $(BRIDGE_TB)
	@mkdir -p $(CHECK_DIR)
	@rm -f $@
	iverilog -g2012 -o $@ -s ote_bridge_holdoff_tb $^

check-bridge: $(CHECK_DIR)/bridge.vvp
	timeout 600 vvp -n $< > $(CHECK_DIR)/bridge.log 2>&1; status=$$?; cat $(CHECK_DIR)/bridge.log; \
	  test $$status -eq 0 && test "$$(grep '^BRIDGE HOLDOFF' $(CHECK_DIR)/bridge.log | tail -1)" = "BRIDGE HOLDOFF PASS"

# The committed variant of the core side trusts a low request one core cycle early.
$(CHECK_DIR)/bridge_bad.vvp: $(BRIDGE_RTL) tests/cases/bad_bridge_core.sv $(BRIDGE_TB)
	@mkdir -p $(CHECK_DIR)
	@rm -f $@
	iverilog -g2012 -o $@ -s ote_bridge_holdoff_tb $^

check-bridge-bad: $(CHECK_DIR)/bridge_bad.vvp
	$(call check_bad,$(CHECK_DIR)/bridge_bad.log,timeout 600 vvp -n $<,\
	  '^BRIDGE HOLDOFF FAIL core took the request of an access ended with ERROR')
	@echo "six-cycle hold-off caught"
