# The floorplan check seen failing on a bad layout, included by the top Makefile

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_PROJECT_DIR := $(abspath $(CHECKS_DIR)/..)
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

comma := ,

.PHONY: floorplan-check-bad

# The same check on a small layout that breaks each target: it must fail, and name the faults
FLOORPLAN_FAULTS = utilization,lies in the keep-out,no routing obstruction,no placement blockage,is on M4$(comma) not M5,\
	not on the west edge,beside the keep-out,is R0$(comma) not MY,is MY$(comma) not R0,not flush,\
	scan chain 0 has no scan_in,in no chain,has no tap,is routed on M8,crosses the keep-out on M3

floorplan-check-bad:
	@mkdir -p $(CHECKS_PROJECT_DIR)/build/flow/checks
	PLACED_DEF=$(CHECKS_PROJECT_DIR)/tests/cases/floorplan_bad.def FLOW_CONFIG=$(CHECKS_PROJECT_DIR)/flow/config.mk \
		$(OPENROAD) -exit -no_init $(CHECKS_DIR)/floorplan_check.tcl > $(CHECKS_PROJECT_DIR)/build/flow/checks/floorplan_bad.log 2>&1; \
		status=$$?; grep FAULT $(CHECKS_PROJECT_DIR)/build/flow/checks/floorplan_bad.log; \
		if [ $$status -eq 0 ]; then echo "floorplan check passed a bad layout"; exit 1; fi
	@echo '$(FLOORPLAN_FAULTS)' | tr ',' '\n' | sed 's/^ *//' | { missing=0; while read -r fault; do \
		grep -q "FAULT: .*$$fault" $(CHECKS_PROJECT_DIR)/build/flow/checks/floorplan_bad.log || { echo "not reported: $$fault"; missing=1; }; \
	done; test $$missing -eq 0; }
	@echo "floorplan check fails on the bad layout, as it should"
