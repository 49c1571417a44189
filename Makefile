# Aegirine-EQ build
SHELL := /bin/bash
.DEFAULT_GOAL := all

CONFIG := signoff/aegirine_eq.toml
SIGNOFF_JOBS ?= 8

include model/model.mk
include tb/bench.mk
include tb/lockstep.mk
include tb/reset/reset.mk
include tb/formal/loader_tap_write.mk
include tb/formal/trellis_decision_gate.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include eco/layout.mk

.PHONY: all test check-function check-mutants check-early signoff

all: final

# run the landing checks
test: check-function check-mutants bench8 model-check check-first-access ci-place check-floorplan check-early
	@echo "make test: every landing check passed"

# check design.json, the lock, the bench and coverage on the RTL
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

# draw mutants and run the bench on each
check-mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

# judge constraints on the placed database
check-early: ci-place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_JOBS) --out build/signoff/early

# sign off from a clean checkout: both revisions to GDS, the views, both sign-off runs and the own checks
# Every step runs even after a failure, so that one run shows every miss, and the target fails on any.
# The second revision starts from the first revision's final layout, and is laid out and signed off
# beside the first revision's views and sign-off run.
OWN_CHECKS := check-clocks check-scan check-idle-power check-four-state
# sign-off's extraction of each corner, for the clock report
SIGNOFF_PARASITICS := build/signoff/aegirine_eq/parasitics
signoff:
	status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	$(MAKE) --no-print-directory closure || status=1; \
	mkdir -p build/logs; \
	$(MAKE) --no-print-directory signoff-eco > build/logs/signoff_eco.log 2>&1 & \
	eco=$$!; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECKS_RESULTS=$(FLOW_FINAL) CLOCK_SPEF=$(SIGNOFF_PARASITICS) || status=1; \
	done; \
	wait $$eco || status=1; \
	cat build/logs/signoff_eco.log; \
	echo "make signoff: exit status $$status"; \
	exit $$status
