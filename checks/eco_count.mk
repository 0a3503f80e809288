# ECO instance count against the frozen routed layout, included by tools/eco.mk

ECO_COUNT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_COUNT_PROJECT := $(abspath $(ECO_COUNT_DIR)/..)
ECO_COUNT_BUILD := $(ECO_COUNT_PROJECT)/build/eco/checks
# The specification's limit on the instances that the ECO touches, in percent
ECO_COUNT_LIMIT := 2

.PHONY: eco-count eco-count-bad

eco-count: eco-layout
	@mkdir -p $(ECO_COUNT_BUILD)
	tclsh $(ECO_COUNT_DIR)/eco_count.tcl $(ECO_COUNT_PROJECT)/build/flow/results/6_final.def \
		$(ECO_COUNT_PROJECT)/build/eco/flow/results/6_final.def $(ECO_COUNT_LIMIT) $(ECO_COUNT_BUILD)/touched.txt \
		| tee $(ECO_COUNT_BUILD)/eco_count.log; exit $${PIPESTATUS[0]}

# The frozen cells that the ECO removed or moved, into the ECO level's [frozen] except list
.PHONY: eco-frozen-except
eco-frozen-except: eco-layout
	@mkdir -p $(ECO_COUNT_BUILD)
	-tclsh $(ECO_COUNT_DIR)/eco_count.tcl $(ECO_COUNT_PROJECT)/build/flow/results/6_final.def \
		$(ECO_COUNT_PROJECT)/build/eco/flow/results/6_final.def $(ECO_COUNT_LIMIT) $(ECO_COUNT_BUILD)/touched.txt > /dev/null
	tclsh $(ECO_COUNT_PROJECT)/eco/frozen_except.tcl $(ECO_COUNT_BUILD)/touched.txt $(ECO_COUNT_PROJECT)/signoff/ats_checker_eco.toml

# A small ECO that touches 5 of 20 instances, with fillers laid anew and a tap moved
ECO_COUNT_FAULT = FAULT: 5 of 20 frozen instances touched (25.00%), above 2%

eco-count-bad:
	@mkdir -p $(ECO_COUNT_BUILD)
	@tclsh $(ECO_COUNT_DIR)/eco_count.tcl $(ECO_COUNT_PROJECT)/tests/cases/eco_count_frozen.def \
		$(ECO_COUNT_PROJECT)/tests/cases/eco_count_bad.def $(ECO_COUNT_LIMIT) > $(ECO_COUNT_BUILD)/eco_count_bad.log 2>&1; \
		status=$$?; cat $(ECO_COUNT_BUILD)/eco_count_bad.log; \
		if [ $$status -eq 0 ]; then echo "ECO count check passed a bad ECO"; exit 1; fi
	@grep -qF '$(ECO_COUNT_FAULT)' $(ECO_COUNT_BUILD)/eco_count_bad.log || { echo "not reported: $(ECO_COUNT_FAULT)"; exit 1; }
	@echo "ECO count check fails on the bad ECO, as it should"
