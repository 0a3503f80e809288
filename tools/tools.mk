# Tool rules, included by the top Makefile: synthesis (gatesyn), layout
# from the floorplan to GDS (laypnr under OpenROAD-flow-scripts) and the
# equivalence check of the placed netlist (eqcheck).
#
# A stage is redone when the content of one of its inputs changes. Each stage
# keeps a hash of its inputs, and the hash file is rewritten only when it
# differs, so touching a file without changing it redoes nothing.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOOLS_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 6

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# A level builds in a folder of its own, from its own design description,
# constraints and layout settings. The defaults are the frozen level's.
LEVEL_BUILD ?= build
LEVEL_FLOW_CONFIG ?= flow/config.mk
LEVEL_FUNC_SDC ?= constraints/func.sdc

SYNTH_DIR := $(PROJECT_DIR)/$(LEVEL_BUILD)/synth
FLOW_DIR := $(PROJECT_DIR)/$(LEVEL_BUILD)/flow
EQCHECK_DIR := $(FLOW_DIR)/eqcheck
RESULTS_DIR := $(FLOW_DIR)/results
DESIGN_JSON := $(PROJECT_DIR)/design.json
FUNC_SDC := $(PROJECT_DIR)/$(LEVEL_FUNC_SDC)

RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(patsubst $(PROJECT_DIR)/%,%,$(wildcard $(PROJECT_DIR)/rtl/*.v)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/$(LEVEL_FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) \
	RESULTS_DIR=$(RESULTS_DIR) LOG_DIR=$(FLOW_DIR)/logs REPORTS_DIR=$(FLOW_DIR)/reports \
	OBJECTS_DIR=$(FLOW_DIR)/objects OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# $(call content_hash,HASH_FILE,FILES,WORDS) keeps the hash of the files' names and content and of the words
define content_hash
	@mkdir -p $(dir $(1))
	@cd $(PROJECT_DIR) && sha256sum $(2) > $(1).files
	@{ cat $(1).files; echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

comma := ,

.PHONY: synth floorplan place cts route finish layout eqcheck content_hash_check

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(LEVEL_FUNC_SDC) $(LEVEL_SDC_INPUTS)

$(SYNTH_DIR)/inputs.sha256: content_hash_check
	$(call content_hash,$@,$(SYNTH_INPUTS),$(shell $(GATESYN) --version) $(RTL_FILES))

# Synthesis reads a copy of the RTL, and so does the equivalence check, so
# that an edit made while the flow runs never pairs a netlist with other RTL.
$(SYNTH_DIR)/ats_checker.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cd $(PROJECT_DIR) && cp --parents $(RTL_FILES) $(SYNTH_DIR)/rtl/
	start=$$(date +%s); cd $(SYNTH_DIR)/rtl && NUM_CORES=$(THREADS) $(GATESYN) $(TOOLS_DIR)/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
		echo "synth $$(( $$(date +%s) - start )) s" > $(SYNTH_DIR)/elapsed.txt
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/ats_checker.v

# Floorplan: macros, keep-out, scan swap, taps and power grid
FLOORPLAN_INPUTS = $(LEVEL_BUILD)/synth/ats_checker.v $(LEVEL_FUNC_SDC) $(LEVEL_FLOW_CONFIG) flow/macros.tcl \
	flow/dont_use.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/check_floorplan.tcl \
	flow/routing_layers.tcl $(LEVEL_FLOORPLAN_INPUTS)

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/ats_checker.v content_hash_check
	$(call content_hash,$@,$(FLOORPLAN_INPUTS),$(shell $(LAYPNR) -version))

$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/floorplan.sha256
	rm -f $@ $(RESULTS_DIR)/2_*
	mkdir -p $(RESULTS_DIR)
	cp $(SYNTH_DIR)/ats_checker.v $(RESULTS_DIR)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS_DIR)/1_2_yosys.sdc
	start=$$(date +%s); $(ORFS) do-1_synth do-floorplan && \
		echo "floorplan $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/floorplan_elapsed.txt
	ODB_FILE=$(RESULTS_DIR)/2_floorplan.odb DEF_FILE=$@ $(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/write_def.tcl

floorplan: $(FLOW_DIR)/2_floorplan.def

# Placement: first global placement, scan stitch, pins, timing-driven global
# placement, then repair and detailed placement for a legal placed layout
PLACE_INPUTS = $(LEVEL_BUILD)/flow/2_floorplan.def $(LEVEL_FUNC_SDC) $(LEVEL_FLOW_CONFIG) flow/scan_chains.tcl \
	flow/pins.tcl flow/check_place.tcl flow/placement_guides.tcl flow/placement_release.tcl flow/eco_room.tcl $(LEVEL_PLACE_INPUTS)

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/2_floorplan.def content_hash_check
	$(call content_hash,$@,$(PLACE_INPUTS),$(shell $(LAYPNR) -version))

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/place.sha256
	rm -f $@ $(RESULTS_DIR)/3_*
	start=$$(date +%s); $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp && \
		echo "place $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/place_elapsed.txt
	ODB_FILE=$(RESULTS_DIR)/3_5_place_dp.odb DEF_FILE=$@ NETLIST_FILE=$(FLOW_DIR)/3_place.v \
		$(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/write_def.tcl
	{ echo "ats_checker: synthesis and placement"; echo; \
	  cat $(SYNTH_DIR)/elapsed.txt $(FLOW_DIR)/floorplan_elapsed.txt $(FLOW_DIR)/place_elapsed.txt; echo; \
	  echo "Synthesis (SS, RVT and LVT)"; grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log; echo; \
	  cat $(SYNTH_DIR)/cells_by_unit.txt; echo; \
	  echo "Placed timing at SS: func SDC, scan flops, clock gates, 5% derates (10% on the SRAMs),"; \
	  echo "35 ps setup uncertainty, ideal clocks, placement parasitics"; \
	  head -2 $(FLOW_DIR)/reports/3_place_timing.rpt; echo; \
	  cat $(FLOW_DIR)/reports/3_worst_paths.rpt; } > $(FLOW_DIR)/summary.txt
	cat $(FLOW_DIR)/summary.txt

place: $(FLOW_DIR)/3_place.def

# Clock tree: SRAM clock pins off, tree, pins back on the register tree,
# constraints read again against the tree, then repair and legal placement
CTS_INPUTS = $(LEVEL_BUILD)/flow/3_place.def $(LEVEL_FUNC_SDC) $(LEVEL_FLOW_CONFIG) flow/cts.mk flow/clock_tree.tcl flow/clock_repair.tcl $(LEVEL_CTS_INPUTS)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# then balances gated branches only in whole buffer steps. Any bound under
# the 50 ps that it keeps back for routing (CTS-0911) gives the plain
# balanced tree. CTS_ARGS takes the place of all the flow's arguments, so
# the buffer list of flow/cts.mk, or the one that the level's settings put
# after it, is passed with it.
CTS_BUFFERS := $(shell sed -n 's/^export CTS_BUF_LIST = //p' $(PROJECT_DIR)/flow/cts.mk $(PROJECT_DIR)/$(LEVEL_FLOW_CONFIG) | tail -n 1)
CTS_ARGS_LAYPNR = -buf_list "$(CTS_BUFFERS)" -max_skew 20

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/3_place.def content_hash_check
	$(call content_hash,$@,$(CTS_INPUTS),$(shell $(LAYPNR) -version) $(CTS_ARGS_LAYPNR))

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/cts.sha256
	rm -f $@ $(RESULTS_DIR)/4_* $(RESULTS_DIR)/3_place.*
	start=$$(date +%s); $(ORFS) CTS_ARGS='$(CTS_ARGS_LAYPNR)' do-3_place do-3_place.sdc do-4_1_cts do-4_cts && \
		echo "cts $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/cts_elapsed.txt
	ODB_FILE=$(RESULTS_DIR)/4_cts.odb DEF_FILE=$@ $(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/write_def.tcl

cts: $(FLOW_DIR)/4_cts.def

# Routing: global route with repair and antenna repair, detailed route, filler cells
ROUTE_INPUTS = $(LEVEL_BUILD)/flow/4_cts.def $(LEVEL_FLOW_CONFIG) flow/route.mk flow/global_route_constraints.tcl flow/clock_tune.tcl $(LEVEL_ROUTE_INPUTS)

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/4_cts.def content_hash_check
	$(call content_hash,$@,$(ROUTE_INPUTS),$(shell $(LAYPNR) -version))

$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/route.sha256
	rm -f $@ $(RESULTS_DIR)/5_* $(RESULTS_DIR)/route.guide
	start=$$(date +%s); $(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
		echo "route $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/route_elapsed.txt
	ODB_FILE=$(RESULTS_DIR)/5_route.odb DEF_FILE=$@ $(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/write_def.tcl

route: $(FLOW_DIR)/5_route.def

# Finishing: final database, netlist, report and GDS
FINISH_INPUTS = $(LEVEL_BUILD)/flow/5_route.def $(LEVEL_FLOW_CONFIG) flow/finish.mk flow/final_report.tcl $(LEVEL_FINISH_INPUTS)

$(FLOW_DIR)/finish.sha256: $(FLOW_DIR)/5_route.def content_hash_check
	$(call content_hash,$@,$(FINISH_INPUTS),$(shell $(LAYPNR) -version))

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/finish.sha256
	rm -f $@ $(RESULTS_DIR)/6_*
	start=$$(date +%s); $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
		echo "finish $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/finish_elapsed.txt
	cp $(RESULTS_DIR)/6_final.def $@

finish: $(FLOW_DIR)/6_final.def

# The tool-neutral name of the whole layout flow
layout: finish

content_hash_check:

# Hand-off views
include $(TOOLS_DIR)/handoff.mk

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below. scan_en is held
# low and the scan outputs are taken off both sides. The reference holds x
# where the RTL leaves a value open (ref.findings, kind x), so golden_x is
# dont_care.
SLOW_LIBS = $(foreach vt,RVT LVT,$(foreach group,SEQ AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach m,fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_32x46,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
EQCHECK_INPUTS = $(LEVEL_BUILD)/flow/3_place.def $(LEVEL_BUILD)/synth/ats_checker.v $(addprefix $(LEVEL_BUILD)/synth/rtl/,$(RTL_FILES)) tools/eqcheck_netlist.tcl

$(EQCHECK_DIR)/inputs.sha256: $(FLOW_DIR)/3_place.def content_hash_check
	$(call content_hash,$@,$(EQCHECK_INPUTS),$(shell $(EQCHECK) --version))

$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs.sha256
	rm -rf $@ $(EQCHECK_DIR)/in
	mkdir -p $(EQCHECK_DIR)/in
	cd $(SYNTH_DIR)/rtl && $(GATESYN) ref --top ats_checker $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/hints $(EQCHECK_DIR)/in/hints
	ODB_FILE=$(RESULTS_DIR)/3_5_place_dp.odb NETLIST_FILE=$(EQCHECK_DIR)/in/net.v \
		$(LAYPNR) -exit -no_init $(TOOLS_DIR)/eqcheck_netlist.tcl > $(EQCHECK_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/netlist.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ats_checker'"; \
	  echo "verilog_design2_top: 'ats_checker'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(SLOW_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -5 eqcheck.log; test $$status -eq 0
	touch $@

eqcheck: $(EQCHECK_DIR)/pass

# The tool-neutral name that the top Makefile uses
.PHONY: equivalence
equivalence: eqcheck

# Proofs of the mutants that no test reaches
include $(TOOLS_DIR)/mutant_proofs.mk

# Simulation checks
include $(TOOLS_DIR)/sim.mk

include $(TOOLS_DIR)/eco.mk
