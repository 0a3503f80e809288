# Seashore-ATS build: function checks, synthesis, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF ?= signoff
CONFIG := signoff/ats_checker.toml
OUT := build/signoff

include tools/tools.mk
-include murphi/model.mk
include checks/checks.mk

.PHONY: ci function early floorplan-check floorplan-check-bad

# Function: lock, design, bench and mutants on the RTL
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(OUT)/function

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place.def --out $(OUT)/early

# Floorplan and scan targets on the placed design
floorplan-check: place
	PLACED_DEF=$(abspath build/flow/3_place.def) FLOW_CONFIG=$(abspath flow/config.mk) \
		openroad -exit -no_init checks/floorplan_check.tcl

CI_STEPS := function place equivalence early floorplan-check floorplan-check-bad

ci:
	@fail=0; for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then echo "CI PASS $$step"; else echo "CI FAIL $$step"; fail=1; fi; \
	done; exit $$fail
