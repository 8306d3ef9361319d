SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_OUT ?= build/signoff

.PHONY: all check signoff clean

all: place

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include murphi/model.mk

# CHECKS RUN ON EVERY LANDING
check:
	signoff run signoff/ote.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/check
	$(MAKE) ci-flow
	$(MAKE) check-xprop check-xprop-bad check-layout-bad check-clocks-bad check-scan-bad power-sources-bad check-eco-accept

# FULL SIGN-OFF
# The project's own checks run first and their misses stand in signoff/pending, so each one
# runs to the end and the command's verdict comes last. The run's figures go to
# runs/signoff.csv.
OWN_CHECKS := check-scan check-scan-bad check-layout check-layout-bad check-clocks check-clocks-bad \
  check-xprop check-xprop-bad check-power-sources power-sources-bad

signoff: final handoff
	@failed=""; for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	  echo "own checks failed:$${failed:- none}"
	signoff run signoff/ote.toml --record --out $(SIGNOFF_OUT)/ote

clean:
	rm -rf build/*
