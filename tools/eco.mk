# ECO tool rules, included by tools.mk: synthesis of the patched RTL (gatesyn),
# the ECO stage on the frozen routed database (laypnr, then the flow's own
# final report and GDS merge) and the equivalence check of the ECO netlist
# with the patched RTL (eqcheck).

ECO_THREADS ?= 3
ECO_SRC_DIR ?= $(PROJECT_DIR)/build/eco/src
ECO_SRC_TARGET ?= eco-src
ECO_SYNTH_DIR := $(PROJECT_DIR)/build/eco/synth
ECO_FLOW_DIR := $(PROJECT_DIR)/build/eco/flow
ECO_RESULTS_DIR := $(ECO_FLOW_DIR)/results
ECO_EQCHECK_DIR := $(PROJECT_DIR)/build/eco/eqcheck
ECO_RTL = $(addprefix $(patsubst $(PROJECT_DIR)/%,%,$(ECO_SRC_DIR))/,$(RTL_FILES))

.PHONY: eco eco-synth eco-layout eco-equivalence

# Synthesis of the patched copy, with the frozen script and settings
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC_TARGET) content_hash_check
	$(call content_hash,$@,$(ECO_RTL) tools/synth.tcl constraints/func.sdc,$(shell $(GATESYN) --version) $(RTL_FILES))

$(ECO_SYNTH_DIR)/ats_checker.v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints $(ECO_SYNTH_DIR)/rtl
	mkdir -p $(ECO_SYNTH_DIR)/rtl
	cd $(ECO_SRC_DIR) && cp --parents $(RTL_FILES) $(ECO_SYNTH_DIR)/rtl/
	start=$$(date +%s); cd $(ECO_SYNTH_DIR)/rtl && NUM_CORES=$(ECO_THREADS) $(GATESYN) $(TOOLS_DIR)/synth.tcl $(ECO_SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) \
		> $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }; \
		echo "eco synth $$(( $$(date +%s) - start )) s" > $(ECO_SYNTH_DIR)/elapsed.txt
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_DIR)/ats_checker.v

# ECO stage on the frozen routed database
# The cone copy pairs the patched synthesis with the frozen one and with the
# layout's netlist, register by register, and writes the edits, which laypnr
# applies to the frozen database under the flow's own settings (make run). The flow's final report and GDS merge then finish the
# ECO database as they finish the frozen one, in a results folder of its own.
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ECO_FLOW_DIR) \
	RESULTS_DIR=$(ECO_RESULTS_DIR) LOG_DIR=$(ECO_FLOW_DIR)/logs REPORTS_DIR=$(ECO_FLOW_DIR)/reports \
	OBJECTS_DIR=$(ECO_FLOW_DIR)/objects OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS)
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_MACROS := fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_32x46
ECO_LEFS = $(ECO_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ECO_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(foreach m,$(ECO_MACROS),$(ECO_PLATFORM)/lef/$(m).lef)
ECO_LOGIC_LIBS = $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
# ECO room beside the data banks, in um (x0 y0 x1 y1), where the floorplan has none
ECO_ROOM ?= 140 14 180 49.44
ECO_INPUTS = build/synth/ats_checker.v build/eco/synth/ats_checker.v build/flow/results/6_final.odb \
	build/flow/results/6_final.v build/flow/results/6_final.sdc eco/cone_copy.py eco/eco_place_route.tcl \
	flow/config.mk flow/routing_layers.tcl flow/final_report.tcl $(wildcard flow/eco_room.tcl)

$(ECO_FLOW_DIR)/inputs.sha256: $(ECO_SYNTH_DIR)/ats_checker.v $(FLOW_DIR)/6_final.def content_hash_check
	$(call content_hash,$@,$(ECO_INPUTS),$(shell $(LAYPNR) -version) $(ECO_ROOM) $(ECO_COPY_ENDPOINTS))

$(ECO_FLOW_DIR)/6_final.def: $(ECO_FLOW_DIR)/inputs.sha256
	rm -rf $@ $(ECO_RESULTS_DIR) $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	mkdir -p $(ECO_RESULTS_DIR) $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	ln -s $(RESULTS_DIR)/6_final.odb $(ECO_RESULTS_DIR)/6_0_frozen.odb
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_RESULTS_DIR)/6_0_frozen.sdc
	start=$$(date +%s); python3 $(PROJECT_DIR)/eco/cone_copy.py $(SYNTH_DIR)/ats_checker.v $(ECO_SYNTH_DIR)/ats_checker.v \
		$(RESULTS_DIR)/6_final.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LOGIC_LIBS)) \
		--skip-port 'scan_out*' $(foreach pattern,$(ECO_COPY_ENDPOINTS),--copy-endpoint '$(pattern)') --reset rst_n --jobs $(ECO_THREADS) \
		--out $(ECO_FLOW_DIR)/cone_copy.tcl --report $(ECO_FLOW_DIR)/cone_copy.txt && \
		echo "cone copy $$(( $$(date +%s) - start )) s" > $(ECO_FLOW_DIR)/elapsed.txt
	start=$$(date +%s); $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco_place_route.tcl RUN_LOG_NAME_STEM=eco_place_route \
		ECO_CONE_COPY=$(ECO_FLOW_DIR)/cone_copy.tcl ECO_REPORT=$(ECO_FLOW_DIR)/eco_place_route.txt ECO_ROOM="$(ECO_ROOM)" \
		> /dev/null && grep -q '^fill ' $(ECO_FLOW_DIR)/eco_place_route.txt && \
		echo "place and route $$(( $$(date +%s) - start )) s" >> $(ECO_FLOW_DIR)/elapsed.txt \
		|| { tail -30 $(ECO_FLOW_DIR)/logs/eco_place_route.log; exit 1; }
	cp $(ECO_RESULTS_DIR)/6_0_frozen.sdc $(ECO_RESULTS_DIR)/5_route.sdc
	cp $(ECO_RESULTS_DIR)/6_0_frozen.sdc $(ECO_RESULTS_DIR)/6_1_fill.sdc
	start=$$(date +%s); $(ECO_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO_FLOW_DIR)/logs/finish.log 2>&1 && \
		echo "finish $$(( $$(date +%s) - start )) s" >> $(ECO_FLOW_DIR)/elapsed.txt \
		|| { tail -30 $(ECO_FLOW_DIR)/logs/finish.log; exit 1; }
	cp $(ECO_RESULTS_DIR)/6_final.def $@
	cat $(ECO_FLOW_DIR)/cone_copy.txt | head -10
	cat $(ECO_FLOW_DIR)/eco_place_route.txt $(ECO_FLOW_DIR)/elapsed.txt

eco-layout: $(ECO_FLOW_DIR)/6_final.def

# Picture of the ECO's cells over the layout
PYTHON_EXE ?= /opt/eda/bin/python

ECO_ROOM_BOX = $(if $(wildcard $(PROJECT_DIR)/flow/eco_room.tcl),$(shell echo 'source $(PROJECT_DIR)/flow/eco_room.tcl; puts $$::eco_room' | tclsh),$(ECO_ROOM))

$(ECO_FLOW_DIR)/eco_cells.png: $(ECO_FLOW_DIR)/6_final.def $(PROJECT_DIR)/eco/eco_picture.py
	$(PYTHON_EXE) $(PROJECT_DIR)/eco/eco_picture.py $(ECO_RESULTS_DIR)/6_final.def $(FLOW_DIR)/6_final.def $@ \
		"$(ECO_ROOM_BOX)" $(ECO_LEFS)

.PHONY: eco-picture
eco-picture: $(ECO_FLOW_DIR)/eco_cells.png

eco: eco-layout eco-picture eco-count

# The instance count check
include $(PROJECT_DIR)/checks/eco_count.mk

# Equivalence of the ECO's routed netlist with the patched RTL
# As for the frozen netlist: eqcheck runs in the real folder with its inputs one
# folder below, scan_en is held low, and the scan outputs are off both sides.
# The routed netlist has the clock gates that the layout split by place, and
# with them eqcheck paired no registers and gave no answer (exit 2) until the
# reset was named: both designs start from rst_n low for two clocks.
ECO_EQCHECK_INPUTS = build/eco/flow/6_final.def build/eco/synth/ats_checker.v \
	$(addprefix build/eco/synth/rtl/,$(RTL_FILES)) eco/equivalence_netlist.tcl

$(ECO_EQCHECK_DIR)/inputs.sha256: $(ECO_FLOW_DIR)/6_final.def content_hash_check
	$(call content_hash,$@,$(ECO_EQCHECK_INPUTS),$(shell $(EQCHECK) --version))

$(ECO_EQCHECK_DIR)/pass: $(ECO_EQCHECK_DIR)/inputs.sha256
	rm -rf $@ $(ECO_EQCHECK_DIR)/in
	mkdir -p $(ECO_EQCHECK_DIR)/in
	cd $(ECO_SYNTH_DIR)/rtl && $(GATESYN) ref --top ats_checker $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(ECO_EQCHECK_DIR)/in/ref.findings -o $(ECO_EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
		> $(ECO_EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(ECO_EQCHECK_DIR)/ref.log; exit 1; }
	cp -r $(ECO_SYNTH_DIR)/hints $(ECO_EQCHECK_DIR)/in/hints
	ODB_FILE=$(ECO_RESULTS_DIR)/6_final.odb NETLIST_FILE=$(ECO_EQCHECK_DIR)/in/net.v \
		$(LAYPNR) -exit -no_init $(PROJECT_DIR)/eco/equivalence_netlist.tcl > $(ECO_EQCHECK_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(ECO_EQCHECK_DIR)/netlist.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ats_checker'"; \
	  echo "verilog_design2_top: 'ats_checker'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(SLOW_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(ECO_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	} > $(ECO_EQCHECK_DIR)/job.yaml
	start=$$(date +%s); cd $$(realpath $(ECO_EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -5 eqcheck.log; echo "eqcheck $$(( $$(date +%s) - start )) s, exit $$status"; test $$status -eq 0
	touch $@

eco-equivalence: $(ECO_EQCHECK_DIR)/pass
