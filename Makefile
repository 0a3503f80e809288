# Seashore-ATS build: function checks, synthesis, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF ?= signoff
CONFIG := signoff/ats_checker.toml
ECO_CONFIG := signoff/ats_checker_eco.toml
GRADE_CONFIG := signoff/ats_checker_1ghz.toml
COMPACT_CONFIG := signoff/ats_checker_compact.toml
OUT := build/signoff

include tools/tools.mk
include eco/eco.mk
include grade/grade.mk
include tools/grade.mk
include compact/compact.mk
include tools/compact.mk
-include murphi/model.mk
include checks/checks.mk

.PHONY: ci function early floorplan-check floorplan-check-bad

# Function: lock, design, bench, coverage and mutants on the RTL
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/function

# Function of the ECO level: lock, design and bench on the patched copy
.PHONY: eco-function
eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(OUT)/eco_function

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place.def --out $(OUT)/early

# Floorplan and scan targets on the placed design
floorplan-check: place
	PLACED_DEF=$(abspath build/flow/3_place.def) FLOW_CONFIG=$(abspath flow/config.mk) \
		openroad -exit -no_init checks/floorplan_check.tcl

# The speed grade: lock, design, bench, coverage and mutants on its RTL, its
# flow through placement, equivalence, early sign-off and the floorplan check
.PHONY: grade-function grade-early grade-floorplan-check grade-xcheck-rtl
grade-function: grade-src
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/grade_function

grade-early: grade-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early build/grade/flow/3_place.def --out $(OUT)/grade_early

grade-floorplan-check: grade-place
	PLACED_DEF=$(abspath build/grade/flow/3_place.def) FLOW_CONFIG=$(abspath flow/config_1ghz.mk) FROZEN_DEF=$(abspath build/flow/3_place.def) \
		openroad -exit -no_init checks/floorplan_check.tcl

grade-xcheck-rtl: grade-src
	$(MAKE) --no-print-directory xcheck-rtl DESIGN_JSON=$(abspath grade/design.json) SIM_DIR=$(abspath build/grade/simchecks)

# The compact derivative: lock, design and bench at its period (its RTL is
# the grade's, whose coverage and mutants CI runs already), its flow through
# placement, equivalence, early sign-off and the floorplan check
.PHONY: compact-function compact-early compact-floorplan-check
compact-function: compact-src
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench --out $(OUT)/compact_function

compact-early: compact-place
	$(SIGNOFF) run $(COMPACT_CONFIG) --early build/compact/flow/3_place.def --out $(OUT)/compact_early

compact-floorplan-check: compact-place
	PLACED_DEF=$(abspath build/compact/flow/3_place.def) FLOW_CONFIG=$(abspath flow/config_compact.mk) FROZEN_DEF=$(abspath build/flow/3_place.def) \
		openroad -exit -no_init checks/floorplan_check.tcl

CI_STEPS := released-check released-check-bad \
	function place equivalence early floorplan-check floorplan-check-bad \
	scan-check scan-check-bad xcheck xcheck-bad handoff-check-bad \
	eco-function eco-test-frozen-rtl eco-hand-mutations eco-hand-mutations-bad eco-count-bad \
	mutant-proofs mutant-proofs-bad \
	grade-function grade-place grade-equivalence grade-early grade-floorplan-check grade-xcheck-rtl \
	grade-mutant-proofs route-overflow-bad \
	compact-function compact-place compact-equivalence compact-early compact-floorplan-check compact-floorplan-check-bad

ci:
	@fail=0; for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then echo "CI PASS $$step"; else echo "CI FAIL $$step"; fail=1; fi; \
	done; exit $$fail

# Hand-off views of every level's layout, each level then checked.
# The ECO level stops with a message while its database is missing.
.PHONY: handoff handoff-frozen handoff-eco handoff-grade handoff-compact
handoff: handoff-frozen handoff-eco handoff-grade handoff-compact

handoff-frozen handoff-eco handoff-grade handoff-compact: handoff-%: handoff-views-%
	$(MAKE) --no-print-directory handoff-check-$*

# Sign-off: all four levels from a clean checkout to GDS (the frozen layout,
# the ECO on it, the speed grade and the compact derivative laid out afresh),
# the whole sign-off run of each, then the project's own checks. Every step
# runs, and any failure fails the target.
OWN_CHECKS ?= released-check released-check-bad \
	routed-check routed-check-bad clock-tree-check clock-tree-check-bad slvt-check slvt-check-bad \
	final-scan-check xcheck-bad mutant-proofs mutant-proofs-bad grade-mutant-proofs \
	eco-count eco-count-bad eco-test-frozen eco-test-eco eco-hand-mutations eco-hand-mutations-bad \
	eco-equivalence eco-checks \
	grade-checks route-overflow-bad grade-xcheck-rtl grade-equivalence \
	compact-checks compact-floorplan-check-bad compact-equivalence \
	handoff handoff-check-bad

# Scan shift and four-state reset runs on the routed netlist
.PHONY: final-scan-check
final-scan-check: layout
	$(MAKE) --no-print-directory scan-check scan-check-bad xcheck FINAL_NETLIST=$(abspath $(RESULTS_DIR)/6_final.v)

# The same layout checks on the ECO level: keep-out and ECO room, clock,
# SLVT share, scan shift and four-state reset on its routed netlist
ECO_CHECKS_DIR := $(abspath build/eco/checks)
.PHONY: eco-checks
eco-checks: eco-layout
	$(MAKE) --no-print-directory routed-check clock-tree-check slvt-check \
		ROUTED_DEF=$(abspath build/eco/flow/6_final.def) CHECKS_BUILD=$(ECO_CHECKS_DIR)
	$(MAKE) --no-print-directory scan-check xcheck-netlist \
		FINAL_NETLIST=$(abspath build/eco/flow/results/6_final.v) SIM_DIR=$(abspath build/eco/simchecks)

# The same layout checks on the speed grade
GRADE_CHECKS_DIR := $(abspath build/grade/checks)
.PHONY: grade-checks
grade-checks: grade-layout
	$(MAKE) --no-print-directory routed-check clock-tree-check slvt-check \
		ROUTED_DEF=$(abspath build/grade/flow/6_final.def) ROUTED_FLOW_CONFIG=$(abspath flow/config_1ghz.mk) \
		ROUTED_FROZEN_DEF=$(abspath build/flow/3_place.def) CHECKS_BUILD=$(GRADE_CHECKS_DIR)
	$(MAKE) --no-print-directory scan-check xcheck-netlist \
		FINAL_NETLIST=$(abspath build/grade/flow/results/6_final.v) SIM_DIR=$(abspath build/grade/simchecks)
	$(MAKE) --no-print-directory grade-route-overflow

# The same layout checks on the compact derivative
COMPACT_CHECKS_DIR := $(abspath build/compact/checks)
.PHONY: compact-checks
compact-checks: compact-layout
	$(MAKE) --no-print-directory routed-check clock-tree-check slvt-check \
		ROUTED_DEF=$(abspath build/compact/flow/6_final.def) ROUTED_FLOW_CONFIG=$(abspath flow/config_compact.mk) \
		ROUTED_FROZEN_DEF=$(abspath build/flow/3_place.def) CHECKS_BUILD=$(COMPACT_CHECKS_DIR)
	$(MAKE) --no-print-directory scan-check xcheck-netlist \
		FINAL_NETLIST=$(abspath build/compact/flow/results/6_final.v) SIM_DIR=$(abspath build/compact/simchecks)
	python3 tools/route_overflow.py build/compact/flow/logs/5_1_grt.log

# No global route overflow may be left for detailed routing. The bad case is
# the grade's route with its register files in the south band.
.PHONY: grade-route-overflow route-overflow-bad
grade-route-overflow: grade-layout
	python3 tools/route_overflow.py build/grade/flow/logs/5_1_grt.log

route-overflow-bad:
	python3 tools/route_overflow.py tools/logs/global_route_overflow.log; test $$? -eq 1

SIGNOFF_JOBS ?= 8

signoff/ats_checker_bumps.toml: $(FLOW_DIR)/6_final.def signoff/bump_sources.tcl
	tclsh signoff/bump_sources.tcl $< $@

# The grade's feed points follow its own grid, written again after each layout
.PHONY: grade-bumps
grade-bumps: grade-layout
	tclsh signoff/bump_sources.tcl build/grade/flow/6_final.def signoff/ats_checker_1ghz_bumps.toml build/grade/flow/6_final.def

# The derivative's feed points follow its own outline and grid
.PHONY: compact-bumps
compact-bumps: compact-layout
	tclsh signoff/bump_sources.tcl build/compact/flow/6_final.def signoff/ats_checker_compact_bumps.toml build/compact/flow/6_final.def

# The grade's whole sign-off alone. Its frozen check holds the pins to the
# frozen final DEF, so the frozen layout is built first.
.PHONY: grade-signoff
grade-signoff: layout grade-layout grade-bumps
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --out $(OUT)/grade_full

# The bad case of the derivative's floorplan check reads its placed DEF
compact-floorplan-check-bad: compact-place

# The derivative's whole sign-off alone. Its frozen check holds the port
# order to the frozen final DEF, so the frozen layout is built first.
.PHONY: compact-signoff
compact-signoff: layout compact-layout compact-bumps
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --out $(OUT)/compact_full

# The newest level runs first. RELEASE=1 runs the grade and the derivative with the release bars
# (--release: nothing may be open, the record equal to runs/signoff.csv);
# the frozen and ECO levels keep release 1.2's design and layout.
RELEASE ?=
RELEASE_FLAG = $(if $(RELEASE),--release)

.PHONY: signoff
signoff: layout eco-layout grade-layout compact-layout signoff/ats_checker_bumps.toml grade-bumps compact-bumps
	@fail=0; \
	$(SIGNOFF) run $(COMPACT_CONFIG) $(RELEASE_FLAG) -j $(SIGNOFF_JOBS) --out $(OUT)/compact_full || fail=1; \
	$(SIGNOFF) run $(GRADE_CONFIG) $(RELEASE_FLAG) -j $(SIGNOFF_JOBS) --out $(OUT)/grade_full || fail=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(OUT)/full || fail=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(OUT)/eco_full || fail=1; \
	for step in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$step; then echo "OWN PASS $$step"; else echo "OWN FAIL $$step"; fail=1; fi; \
	done; exit $$fail

# Pictures of the routed layouts: cells by unit, macros, keep-out, ECO room
# and pins of each level, and the routing usage of the frozen level and the grade
PICTURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_MACRO_LEFS := $(foreach master,fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_32x46,$(PICTURE_LEF_DIR)/$(master).lef)
PICTURE_CELL_LEFS := $(foreach vt,R L SL,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PICTURE_ECO_ROOM = $(shell echo 'source flow/eco_room.tcl; puts $$::eco_room' | tclsh)

.PHONY: picture
picture: doc/layout.png doc/layout_eco.png doc/congestion.png doc/layout_1ghz.png doc/congestion_1ghz.png \
	doc/layout_compact.png doc/congestion_compact.png

doc/layout.png: $(FLOW_DIR)/6_final.def doc/layout_picture.py flow/eco_room.tcl
	$(PYTHON_EXE) doc/layout_picture.py --def $< --lef $(PICTURE_CELL_LEFS) $(PICTURE_MACRO_LEFS) \
		--eco-room "$(PICTURE_ECO_ROOM)" --title "Frozen level, routed" --out $@

doc/layout_eco.png: $(ECO_FLOW_DIR)/6_final.def doc/layout_picture.py flow/eco_room.tcl
	$(PYTHON_EXE) doc/layout_picture.py --def $< --lef $(PICTURE_CELL_LEFS) $(PICTURE_MACRO_LEFS) \
		--eco-room "$(PICTURE_ECO_ROOM)" --title "ECO level, routed" --out $@

doc/layout_1ghz.png: build/grade/flow/6_final.def doc/layout_picture.py flow/eco_room.tcl
	$(PYTHON_EXE) doc/layout_picture.py --def $< --lef $(PICTURE_CELL_LEFS) $(PICTURE_MACRO_LEFS) \
		--eco-room "$(PICTURE_ECO_ROOM)" --title "1.0 GHz grade, routed" --out $@

doc/congestion_1ghz.png: build/grade/flow/5_route.def doc/congestion_picture.py
	$(PYTHON_EXE) doc/congestion_picture.py --def $< --lef $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
		$(PICTURE_MACRO_LEFS) --title "1.0 GHz grade, routed" --out $@

# The routed DEF before fill still carries the keep-out's routing obstructions
doc/congestion.png: $(FLOW_DIR)/5_route.def doc/congestion_picture.py
	$(PYTHON_EXE) doc/congestion_picture.py --def $< --lef $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
		$(PICTURE_MACRO_LEFS) --title "Frozen level, routed" --out $@

PICTURE_COMPACT_ECO_ROOM = $(shell echo 'source flow/eco_room_compact.tcl; puts $$::eco_room' | tclsh)

doc/layout_compact.png: build/compact/flow/6_final.def doc/layout_picture.py flow/eco_room_compact.tcl
	$(PYTHON_EXE) doc/layout_picture.py --def $< --lef $(PICTURE_CELL_LEFS) $(PICTURE_MACRO_LEFS) \
		--eco-room "$(PICTURE_COMPACT_ECO_ROOM)" --title "Compact derivative, routed" --out $@

doc/congestion_compact.png: build/compact/flow/5_route.def doc/congestion_picture.py
	$(PYTHON_EXE) doc/congestion_picture.py --def $< --lef $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
		$(PICTURE_MACRO_LEFS) --title "Compact derivative, routed" --out $@
