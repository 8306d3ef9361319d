SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_OUT ?= build/signoff
# Cores of each sign-off run. B0's and C0's runs go side by side in make signoff.
SIGNOFF_JOBS ?= 7

.PHONY: all check check-function signoff signoff-views signoff-c0 signoff-own signoff-command signoff-own-c0 \
  signoff-command-c0 clean

all: place

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/c0.mk
include murphi/model.mk

# CHECKS RUN ON EVERY LANDING
# The function checks and the flow through the power grid run side by side.
check:
	$(MAKE) -j2 --output-sync=target check-function ci-flow
	$(MAKE) check-xprop check-xprop-bad check-layout-bad check-clocks-bad check-scan-bad power-sources-bad check-eco-accept \
	  check-reset-gate check-reset-gate-bad check-bridge check-bridge-bad check-lanes check-lanes-bad check-wires-bad \
	  check-hold-area-bad

check-function:
	signoff run signoff/ote.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/check

# FULL SIGN-OFF
# The project's own checks run beside the command, and their misses stand in
# signoff/pending, so each one runs to the end. The run's figures go to runs/signoff.csv.
OWN_CHECKS := check-scan check-scan-bad check-layout check-layout-bad check-clocks check-clocks-bad \
  check-xprop check-xprop-bad check-power-sources power-sources-bad check-reset-gate check-reset-gate-bad \
  check-bridge check-bridge-bad check-lanes check-lanes-bad

# After B0's finishing, three jobs run side by side: B0's sign-off run, B0's hand-off views
# and own checks, and C0 (its build from B0's final database, hand-off views, own checks and
# sign-off run). B0's results stand whatever becomes of C0.
C0_OWN_CHECKS := c0-check-scan c0-check-layout c0-check-clocks check-hold-area check-hold-area-bad

signoff: final
	$(MAKE) -k -j3 --output-sync=target signoff-command signoff-views signoff-c0

signoff-views: handoff
	$(MAKE) --no-print-directory signoff-own

# C0's stages run at a lower scheduling priority, so that B0's sign-off run beside them gets the
# cores first; the thread counts are pinned either way, so the results do not change.
signoff-c0:
	nice -n 10 $(MAKE) c0-final c0-handoff
	$(MAKE) -k -j2 --output-sync=target signoff-own-c0 signoff-command-c0

signoff-own:
	@failed=""; for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	  echo "own checks failed:$${failed:- none}"

signoff-command:
	signoff run signoff/ote.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ote

signoff-own-c0:
	@failed=""; for target in $(C0_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	  echo "own checks of C0 failed:$${failed:- none}"

# The change budget of C0 is a share of B0's instances, as B0's finishing counted them.
C0_B0_INSTANCES = $(shell sed -n 's/^instances: \([0-9]*\) cells and macros.*/\1/p' $(FB)/final/final.log 2>/dev/null | tail -1)

signoff-command-c0: $(C0_SDC_FUNC) $(C0_SDC_SHIFT)
	@test -n "$(C0_B0_INSTANCES)" || { echo "no instance count in $(FB)/final/final.log"; exit 1; }
	signoff run signoff/ote_c0.toml --record -j $(SIGNOFF_JOBS) -D b0_instances=$(C0_B0_INSTANCES) --out $(SIGNOFF_OUT)/ote_c0

clean:
	rm -rf build/*
