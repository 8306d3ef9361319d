SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_OUT ?= build/signoff

.PHONY: all check check-function signoff signoff-own signoff-command clean

all: place

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/c0.mk
include murphi/model.mk

# CHECKS RUN ON EVERY LANDING
# The function checks and the flow through global placement run side by side.
check:
	$(MAKE) -j2 --output-sync=target check-function ci-flow
	$(MAKE) check-xprop check-xprop-bad check-layout-bad check-clocks-bad check-scan-bad power-sources-bad check-eco-accept \
	  check-reset-gate check-reset-gate-bad check-lanes check-lanes-bad check-wires-bad

check-function:
	signoff run signoff/ote.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/check

# FULL SIGN-OFF
# The project's own checks run beside the command, and their misses stand in
# signoff/pending, so each one runs to the end. The run's figures go to runs/signoff.csv.
OWN_CHECKS := check-scan check-scan-bad check-layout check-layout-bad check-clocks check-clocks-bad \
  check-xprop check-xprop-bad check-power-sources power-sources-bad check-reset-gate check-reset-gate-bad \
  check-lanes check-lanes-bad

signoff: final handoff
	$(MAKE) -j2 --output-sync=target signoff-own signoff-command

signoff-own:
	@failed=""; for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	  echo "own checks failed:$${failed:- none}"

signoff-command:
	signoff run signoff/ote.toml --record --out $(SIGNOFF_OUT)/ote

clean:
	rm -rf build/*
