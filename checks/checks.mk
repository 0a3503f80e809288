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

# The compact layout with a short ECO room, and copies written at run time: a
# frozen layout with two west pins swapped, and a compact layout with the
# tracker macro on a tag macro, a register file 1 um off its neighbour, a
# short channel row and an east pin beside the register files
.PHONY: compact-floorplan-check-bad
COMPACT_BAD_DIR := $(CHECKS_PROJECT_DIR)/build/checks/compact_floorplan_bad
COMPACT_FLOORPLAN_FAULTS = overlaps macro u_inv_tracker,stand 1.000 um apart$(comma) within the 2 um halo,\
	um long$(comma) under 14 um,in the reverse of the frozen order along the west edge,\
	mmu_desc\[0\] stands above the lowest hold queue register file,um2 of free rows$(comma) under 1365 um2

compact-floorplan-check-bad:
	@rm -rf $(COMPACT_BAD_DIR) && mkdir -p $(COMPACT_BAD_DIR)
	tclsh $(CHECKS_PROJECT_DIR)/tests/cases/compact_floorplan_bad.tcl $(CHECKS_PROJECT_DIR)/build/compact/flow/3_place.def \
		$(CHECKS_PROJECT_DIR)/build/flow/3_place.def $(COMPACT_BAD_DIR)
	PLACED_DEF=$(COMPACT_BAD_DIR)/placed_bad.def FROZEN_DEF=$(COMPACT_BAD_DIR)/frozen_swapped.def \
		ECO_ROOM_FILE=$(CHECKS_PROJECT_DIR)/tests/cases/eco_room_short.tcl FLOW_CONFIG=$(CHECKS_PROJECT_DIR)/flow/config_compact.mk \
		$(OPENROAD) -exit -no_init $(CHECKS_DIR)/floorplan_check.tcl > $(COMPACT_BAD_DIR).log 2>&1; \
		status=$$?; grep FAULT $(COMPACT_BAD_DIR).log; \
		if [ $$status -eq 0 ]; then echo "floorplan check passed a bad compact layout"; exit 1; fi
	@echo '$(COMPACT_FLOORPLAN_FAULTS)' | tr ',' '\n' | sed 's/^ *//' | { missing=0; while read -r fault; do \
		grep -q "FAULT: .*$$fault" $(COMPACT_BAD_DIR).log || { echo "not reported: $$fault"; missing=1; }; \
	done; test $$missing -eq 0; }
	@echo "floorplan check fails on the bad compact layout, as it should"

# Routed layout: keep-out, pins, macros, chains and routing layers
.PHONY: routed-check routed-check-bad clock-tree-check clock-tree-check-bad slvt-check slvt-check-bad
ROUTED_DEF := $(CHECKS_PROJECT_DIR)/build/flow/6_final.def
ROUTED_FLOW_CONFIG := $(CHECKS_PROJECT_DIR)/flow/config.mk
# The grade and the derivative hold their pin order to the frozen placed DEF
ROUTED_FROZEN_DEF :=
CHECKS_BUILD := $(CHECKS_PROJECT_DIR)/build/checks

routed-check: layout
	@mkdir -p $(CHECKS_BUILD)
	PLACED_DEF=$(ROUTED_DEF) ROUTED=1 FLOW_CONFIG=$(ROUTED_FLOW_CONFIG) $(if $(ROUTED_FROZEN_DEF),FROZEN_DEF=$(ROUTED_FROZEN_DEF)) \
		$(OPENROAD) -exit -no_init $(CHECKS_DIR)/floorplan_check.tcl > $(CHECKS_BUILD)/routed.log 2>&1; \
		status=$$?; grep -E 'FAULT|utilization|ECO room|channel of|scan chain|floorplan check' $(CHECKS_BUILD)/routed.log; exit $$status

ROUTED_FAULTS = lies in the keep-out,crosses the keep-out on M3,crosses the keep-out on M4,is routed on M8,\
	ECO room density 75.0% is above 50%

routed-check-bad:
	@mkdir -p $(CHECKS_BUILD)
	PLACED_DEF=$(CHECKS_PROJECT_DIR)/tests/cases/routed_bad.def ROUTED=1 FLOW_CONFIG=$(CHECKS_PROJECT_DIR)/flow/config.mk \
		$(OPENROAD) -exit -no_init $(CHECKS_DIR)/floorplan_check.tcl > $(CHECKS_BUILD)/routed_bad.log 2>&1; \
		status=$$?; grep FAULT $(CHECKS_BUILD)/routed_bad.log; \
		if [ $$status -eq 0 ]; then echo "routed check passed a bad layout"; exit 1; fi
	@if grep -q 'patch_beside_keepout' $(CHECKS_BUILD)/routed_bad.log; then echo "a patch beside the keep-out was taken for a wire in it"; exit 1; fi
	@echo '$(ROUTED_FAULTS)' | tr ',' '\n' | { missing=0; while read -r fault; do \
		grep -q "FAULT: .*$$fault" $(CHECKS_BUILD)/routed_bad.log || { echo "not reported: $$fault"; missing=1; }; \
	done; test $$missing -eq 0; }
	@echo "routed check fails on the bad layout, as it should"

# Clock insertion and skew at SS, SRAM clock pins included
clock-tree-check: layout
	@mkdir -p $(CHECKS_BUILD)
	LAYOUT_DEF=$(ROUTED_DEF) REPORT=$(CHECKS_BUILD)/clock_tree.rpt \
		$(OPENROAD) -exit -no_init $(CHECKS_DIR)/clock_tree_check.tcl > $(CHECKS_BUILD)/clock_tree.log 2>&1; \
		status=$$?; grep -E 'FIGURE|FAULT|insertion|clock tree check' $(CHECKS_BUILD)/clock_tree.log; exit $$status

CLOCK_TREE_FAULTS = unclocked_ram/clk gets no rising edge,none of the 1 SRAM macros is clocked,skew 126.2 ps is above 40 ps

clock-tree-check-bad:
	@mkdir -p $(CHECKS_BUILD)
	LAYOUT_DEF=$(CHECKS_PROJECT_DIR)/tests/cases/clock_tree_bad.def REPORT=$(CHECKS_BUILD)/clock_tree_bad.rpt \
		$(OPENROAD) -exit -no_init $(CHECKS_DIR)/clock_tree_check.tcl > $(CHECKS_BUILD)/clock_tree_bad.log 2>&1; \
		status=$$?; grep FAULT $(CHECKS_BUILD)/clock_tree_bad.log; \
		if [ $$status -eq 0 ]; then echo "clock tree check passed a bad layout"; exit 1; fi
	@echo '$(CLOCK_TREE_FAULTS)' | tr ',' '\n' | { missing=0; while read -r fault; do \
		grep -q "FAULT: .*$$fault" $(CHECKS_BUILD)/clock_tree_bad.log || { echo "not reported: $$fault"; missing=1; }; \
	done; test $$missing -eq 0; }
	@echo "clock tree check fails on the bad layout, as it should"

# SLVT share of the cells, at most 25%
slvt-check: layout
	tclsh $(CHECKS_DIR)/slvt_share.tcl $(ROUTED_DEF)

slvt-check-bad:
	@mkdir -p $(CHECKS_BUILD)
	@tclsh $(CHECKS_DIR)/slvt_share.tcl $(CHECKS_PROJECT_DIR)/tests/cases/slvt_bad.def > $(CHECKS_BUILD)/slvt_bad.log 2>&1; \
		status=$$?; cat $(CHECKS_BUILD)/slvt_bad.log; \
		if [ $$status -eq 0 ]; then echo "SLVT check passed a bad layout"; exit 1; fi
	@grep -q "FAULT: SLVT share 75.00% is above 25%" $(CHECKS_BUILD)/slvt_bad.log
	@echo "SLVT check fails on the bad layout, as it should"

# Hand-off views of each level: every view there, pins, corners and modes consistent
.PHONY: handoff-check handoff-check-frozen handoff-check-eco handoff-check-grade handoff-check-compact handoff-check-bad
handoff-check: handoff-check-frozen handoff-check-eco handoff-check-grade handoff-check-compact

# The ECO's and the grade's abstracts are also held to the frozen one. The
# compact derivative's outline and pin places are its own.
HANDOFF_REFERENCE_eco := $(CHECKS_PROJECT_DIR)/build/handoff/frozen
HANDOFF_REFERENCE_grade := $(CHECKS_PROJECT_DIR)/build/handoff/frozen
HANDOFF_PERIOD_frozen := 1111
HANDOFF_PERIOD_eco := 1111
HANDOFF_PERIOD_grade := 1000
HANDOFF_PERIOD_compact := 1111
# The keep-out that each abstract must leave open is read from the level's routed layout
HANDOFF_LAYOUT_frozen := $(CHECKS_PROJECT_DIR)/build/flow/results/6_final.def
HANDOFF_LAYOUT_eco := $(CHECKS_PROJECT_DIR)/build/eco/flow/results/6_final.def
HANDOFF_LAYOUT_grade := $(CHECKS_PROJECT_DIR)/build/grade/flow/results/6_final.def
HANDOFF_LAYOUT_compact := $(CHECKS_PROJECT_DIR)/build/compact/flow/results/6_final.def

handoff-check-frozen handoff-check-eco handoff-check-grade handoff-check-compact: handoff-check-%:
	@mkdir -p $(CHECKS_BUILD)
	HANDOFF_FUNC_PERIOD_PS=$(HANDOFF_PERIOD_$*) HANDOFF_LAYOUT_DEF=$(HANDOFF_LAYOUT_$*) \
		tclsh $(CHECKS_DIR)/handoff_check.tcl $(CHECKS_PROJECT_DIR)/build/handoff/$* $(HANDOFF_REFERENCE_$*) > $(CHECKS_BUILD)/handoff_$*.log 2>&1; \
		status=$$?; grep -v ' bytes$$' $(CHECKS_BUILD)/handoff_$*.log; exit $$status

HANDOFF_FAULTS = ats_checker_ss.spef is empty|ats_checker_func_ff.lib is missing|ats_checker.lef has no ground pin|\
	port reg_addr[1] has no pin in ats_checker.lef|ats_checker.lef pin reg_ready is no port|\
	ats_checker.gds has top cells {ats_checker_eco}, not ats_checker alone|port reg_addr[1] has no label in ats_checker.gds|\
	ats_checker_tt.spef pin reg_ack is input, the port is output|ats_checker_ff.spef is of design 'ats_top'|\
	ats_checker_ff.spef has no parasitics|ats_checker_func.sdc gives clk a period of 10000 ps, not 1111 ps|\
	ats_checker_func.sdc: get_ports tl_* matches no port|ats_checker_shift.sdc holds scan_en at 1, which the mode leaves free|\
	ats_checker_func_tt.lib is at '0.77' V and '0.0' C, not TT|\
	ats_checker_shift_tt.lib holds library 'ats_checker_func_tt'|ats_checker_shift_ff.lib pin reg_addr[2] is no port|\
	ats_checker_shift_ff.lib does not mark clk as a clock|ats_checker_shift_ff.lib has no timing arc on reg_ack|\
	ats_checker_shift_ss.lib has the same content as ats_checker_func_ss.lib|ats_checker_shift_ff.lib has no clock-to-output arc|\
	ats_checker_shift_tt.lib clock-to-output 453.0 to 453.0 ps is not below ats_checker_shift_ss.lib's 453.0 to 453.0 ps|\
	ats_checker.lef has size 10 BY 10, the frozen level's 10 BY 12|ats_checker.lef pin reg_ack differs from the frozen level's|\
	ats_checker.lef lacks the frozen level's pin reg_addr[1]|ats_checker.lef pin reg_ready is not in the frozen level's|\
	ats_checker.lef obstructs the keep-out on M1 (RECT 0 0 10 10)|ats_checker.lef obstructs the keep-out on M4 (RECT 0 7.5 7.2 10)|\
	ats_checker.lef has no obstruction on M8

# The case's GDS is written at run time by its own script. Its abstract
# leaves the keep-out open on M2, M3 and M5 and covers it on M6, M7 and M9,
# none of which may be reported.
handoff-check-bad:
	@rm -rf $(CHECKS_BUILD)/handoff_bad
	@mkdir -p $(CHECKS_BUILD)/handoff_bad
	@cp $(CHECKS_PROJECT_DIR)/tests/cases/handoff_bad/ats_checker* $(CHECKS_BUILD)/handoff_bad/
	@tclsh $(CHECKS_PROJECT_DIR)/tests/cases/handoff_bad/write_gds.tcl $(CHECKS_BUILD)/handoff_bad/ats_checker.gds
	@HANDOFF_LAYOUT_DEF=$(CHECKS_PROJECT_DIR)/tests/cases/handoff_bad/layout.def \
		tclsh $(CHECKS_DIR)/handoff_check.tcl $(CHECKS_BUILD)/handoff_bad $(CHECKS_PROJECT_DIR)/tests/cases/handoff_bad/frozen \
		> $(CHECKS_BUILD)/handoff_bad.log 2>&1; \
		status=$$?; grep FAULT $(CHECKS_BUILD)/handoff_bad.log; \
		if [ $$status -eq 0 ]; then echo "hand-off check passed bad views"; exit 1; fi
	@echo "$(HANDOFF_FAULTS)" | tr '|' '\n' | sed 's/^ *//' | { missing=0; while read -r fault; do \
		grep -qF "FAULT: $$fault" $(CHECKS_BUILD)/handoff_bad.log || { echo "not reported: $$fault"; missing=1; }; \
	done; test $$missing -eq 0; }
	@if grep -E 'FAULT: .*keep-out on M[235679] ' $(CHECKS_BUILD)/handoff_bad.log; then echo "a layer open over the keep-out, or one above M5, was reported"; exit 1; fi
	@echo "hand-off check fails on the bad views, as it should"

# The released levels' RTL, patches, constraints and layout scripts keep their released content
.PHONY: released-check released-check-bad
RELEASED_BAD_DIR := $(CHECKS_PROJECT_DIR)/build/checks/released_bad

released-check:
	$(CHECKS_DIR)/released_check.sh $(CHECKS_PROJECT_DIR)

# Two copies of the released files: one with a constant of the register unit
# changed, and one with the grade's pin script changed
released-check-bad:
	@for case in frozen grade; do \
		rm -rf $(RELEASED_BAD_DIR)_$$case && mkdir -p $(RELEASED_BAD_DIR)_$$case; \
		(cd $(CHECKS_PROJECT_DIR) && grep -v '^#' checks/released_inputs.sha256 | cut -c67- | xargs cp --parents -t $(RELEASED_BAD_DIR)_$$case) || exit 1; \
	done
	@sed -i 's/ADDR_ID = 6.h00;/ADDR_ID = 6'"'"'h3F;/' $(RELEASED_BAD_DIR)_frozen/rtl/ats_regs.v
	@sed -i 's/^set placed 0$$/set placed 1/' $(RELEASED_BAD_DIR)_grade/flow/pins_1ghz.tcl
	@for file in frozen:rtl/ats_regs.v grade:flow/pins_1ghz.tcl; do \
		case=$${file%%:*}; path=$${file#*:}; \
		if cmp -s $(RELEASED_BAD_DIR)_$$case/$$path $(CHECKS_PROJECT_DIR)/$$path; then echo "the bad copy of $$path is unchanged"; exit 1; fi; \
		$(CHECKS_DIR)/released_check.sh $(RELEASED_BAD_DIR)_$$case > $(RELEASED_BAD_DIR)_$$case.log 2>&1; status=$$?; cat $(RELEASED_BAD_DIR)_$$case.log; \
		if [ $$status -eq 0 ]; then echo "released inputs check passed a changed $$path"; exit 1; fi; \
		grep -q "$$path: FAILED" $(RELEASED_BAD_DIR)_$$case.log || { echo "not reported: $$path"; exit 1; }; \
	done
	@echo "released inputs check fails on each changed copy, as it should"
