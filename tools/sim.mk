# Simulation rules (poppy), included by tools.mk: the scan shift through every
# chain and the four-state reset check, each also run on a broken copy

POPPY ?= poppy
SIM_THREADS ?= 2
SIM_TIMEOUT ?= 600
SIM_DIR := $(PROJECT_DIR)/build/simchecks
POPPY_SIM = timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 -nospecify

# Netlist under test: the placed one until routing writes its own
FINAL_NETLIST ?= $(FLOW_DIR)/3_place.v
$(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.def ;

# Cell and macro models
# The kit has models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are copies with the names changed, kept in
# the build folder.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS := $(RVT_CELL_MODELS) $(SIM_DIR)/cells/lvt.v $(SIM_DIR)/cells/slvt.v
MACRO_MODELS := $(wildcard $(PROJECT_DIR)/model/macros/*.v)

$(SIM_DIR)/cells/lvt.v: $(RVT_CELL_MODELS)
	@mkdir -p $(dir $@)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@.new && mv $@.new $@

$(SIM_DIR)/cells/slvt.v: $(RVT_CELL_MODELS)
	@mkdir -p $(dir $@)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@.new && mv $@.new $@

.PHONY: scan-check scan-check-bad xcheck xcheck-rtl xcheck-netlist xcheck-bad

# Scan shift
# $(call scan_shift,NETLIST,DIR) copies the netlist into DIR, traces its
# chains and shifts through them. The trace's and the simulation's exit codes
# are kept in DIR, so that a broken copy is judged by which one failed.
define scan_shift
	@rm -rf $(2) && mkdir -p $(2) && cp $(1) $(2)/netlist.v
	@echo "scan chains of $(1)"
	@python3 $(PROJECT_DIR)/checks/scan_chains.py $(2)/netlist.v --list $(2)/scan_chains.txt \
		--args $(2)/scan_chains.args > $(2)/trace.log 2>&1; echo $$? > $(2)/trace.status; cat $(2)/trace.log
	@if [ "$$(cat $(2)/trace.status)" -eq 0 ]; then \
		start=$$(date +%s); \
		cd $(PROJECT_DIR) && $(POPPY_SIM) $(CELL_MODELS) $(MACRO_MODELS) $(2)/netlist.v tests/scan_shift_tb.v \
			--top scan_shift_tb -f $(2)/scan_chains.args > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status; \
		grep -E '^chain [0-9]+: [0-9]+ flops|^chain [0-9]+: cycle|SCAN (PASS|FAIL)' $(2)/sim.log | head -40; \
		echo "scan shift simulation: exit $$(cat $(2)/sim.status) after $$(( $$(date +%s) - start )) s, log in $(2)/sim.log"; \
	else echo "chain trace failed, no simulation" > $(2)/sim.log; echo 1 > $(2)/sim.status; fi
endef

scan-check: $(FINAL_NETLIST) $(CELL_MODELS)
	$(call scan_shift,$(FINAL_NETLIST),$(SIM_DIR)/scan)
	@test "$$(cat $(SIM_DIR)/scan/trace.status)" -eq 0 || { echo "scan check: FAIL, the chain trace failed"; exit 1; }
	@test "$$(cat $(SIM_DIR)/scan/sim.status)" -eq 0 || { echo "scan check: FAIL, the simulation failed"; exit 1; }
	@test "$$(tail -1 $(SIM_DIR)/scan/sim.log)" = "SCAN PASS" || { echo "scan check: FAIL, no SCAN PASS line"; exit 1; }
	@test "$$(grep -cE '^chain [0-9]+: [0-9]+ flops, .*, 0 mismatches$$' $(SIM_DIR)/scan/sim.log)" -eq 8 \
		|| { echo "scan check: FAIL, not every chain reported"; exit 1; }
	@echo "scan check: PASS"

# Broken copies of the netlist. With the SE pin of one flop of chain 3 tied
# low, the trace still passes and the simulation must fail on chain 3 alone.
# With the SI pin of one flop of chain 5 tied low, the trace must fail.
SCAN_BAD_DIR := $(SIM_DIR)/scan_bad

scan-check-bad: $(FINAL_NETLIST) $(CELL_MODELS)
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR) && cp $(FINAL_NETLIST) $(SCAN_BAD_DIR)/netlist.v
	@python3 $(PROJECT_DIR)/checks/scan_chains.py $(SCAN_BAD_DIR)/netlist.v --list $(SCAN_BAD_DIR)/scan_chains.txt \
		--args $(SCAN_BAD_DIR)/scan_chains.args > $(SCAN_BAD_DIR)/trace.log 2>&1 \
		|| { cat $(SCAN_BAD_DIR)/trace.log; echo "scan check on broken netlists: FAIL, the unbroken netlist does not trace"; exit 1; }
	python3 $(PROJECT_DIR)/tests/cases/scan_break.py $(SCAN_BAD_DIR)/netlist.v $(SCAN_BAD_DIR)/scan_chains.txt \
		$(SCAN_BAD_DIR)/se_low.v --chain 3 --fault se-low
	python3 $(PROJECT_DIR)/tests/cases/scan_break.py $(SCAN_BAD_DIR)/netlist.v $(SCAN_BAD_DIR)/scan_chains.txt \
		$(SCAN_BAD_DIR)/si_cut.v --chain 5 --fault si-cut
	$(call scan_shift,$(SCAN_BAD_DIR)/se_low.v,$(SCAN_BAD_DIR)/se_low)
	@test "$$(cat $(SCAN_BAD_DIR)/se_low/trace.status)" -eq 0 || { echo "SE tied low: FAIL, the trace should pass"; exit 1; }
	@test "$$(cat $(SCAN_BAD_DIR)/se_low/sim.status)" -ne 0 || { echo "SE tied low: FAIL, the simulation passed a broken chain"; exit 1; }
	@grep -q 'SCAN FAIL' $(SCAN_BAD_DIR)/se_low/sim.log || { echo "SE tied low: FAIL, no SCAN FAIL"; exit 1; }
	@grep -qE '^chain 3: [0-9]+ flops, .*, [1-9][0-9]* mismatches$$' $(SCAN_BAD_DIR)/se_low/sim.log \
		|| { echo "SE tied low: FAIL, chain 3 is not reported"; exit 1; }
	@test "$$(grep -cE '^chain [0-24-7]: [0-9]+ flops, .*, 0 mismatches$$' $(SCAN_BAD_DIR)/se_low/sim.log)" -eq 7 \
		|| { echo "SE tied low: FAIL, a chain other than 3 failed too"; exit 1; }
	$(call scan_shift,$(SCAN_BAD_DIR)/si_cut.v,$(SCAN_BAD_DIR)/si_cut)
	@test "$$(cat $(SCAN_BAD_DIR)/si_cut/trace.status)" -ne 0 || { echo "SI cut: FAIL, the trace passed a broken chain"; exit 1; }
	@grep -q '^FAULT: chain 5: ' $(SCAN_BAD_DIR)/si_cut/trace.log || { echo "SI cut: FAIL, chain 5 is not reported"; exit 1; }
	@echo "scan check on broken netlists: PASS, it fails on both"

# Four-state reset check
# $(call xcheck,DESIGN_FILES,LOG) runs the reset bench on the design files
define xcheck
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); cd $(PROJECT_DIR) && $(POPPY_SIM) $(CELL_MODELS) $(MACRO_MODELS) $(1) tests/xcheck_tb.v \
		--top xcheck_tb > $(2) 2>&1; echo $$? > $(2).status; \
		grep -E 'after reset|XCHECK' $(2) | head -60; \
		echo "four-state reset simulation: exit $$(cat $(2).status) after $$(( $$(date +%s) - start )) s, log in $(2)"
endef

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CELL_MODELS)
	$(call xcheck,$(addprefix $(PROJECT_DIR)/,$(RTL_FILES)),$(SIM_DIR)/xcheck/rtl.log)
	@test "$$(cat $(SIM_DIR)/xcheck/rtl.log.status)" -eq 0 && grep -q '^XCHECK PASS' $(SIM_DIR)/xcheck/rtl.log \
		|| { echo "four-state check of the RTL: FAIL"; exit 1; }
	@echo "four-state check of the RTL: PASS"

xcheck-netlist: $(FINAL_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SIM_DIR)/xcheck && cp $(FINAL_NETLIST) $(SIM_DIR)/xcheck/netlist.v
	$(call xcheck,$(SIM_DIR)/xcheck/netlist.v,$(SIM_DIR)/xcheck/netlist.log)
	@test "$$(cat $(SIM_DIR)/xcheck/netlist.log.status)" -eq 0 && grep -q '^XCHECK PASS' $(SIM_DIR)/xcheck/netlist.log \
		|| { echo "four-state check of the netlist: FAIL"; exit 1; }
	@echo "four-state check of the netlist: PASS"

# A copy of the RTL with one reset removed. The patch names the line that
# the check must print on its second line (expect: TEXT).
XCHECK_BAD_DIR := $(SIM_DIR)/xcheck_bad
XCHECK_BAD_PATCH := $(PROJECT_DIR)/tests/cases/xcheck_reset_bad.patch

xcheck-bad: $(CELL_MODELS)
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)/src
	@cd $(PROJECT_DIR) && cp --parents $(RTL_FILES) $(XCHECK_BAD_DIR)/src/
	patch --silent -p1 -d $(XCHECK_BAD_DIR)/src < $(XCHECK_BAD_PATCH)
	$(call xcheck,$(addprefix $(XCHECK_BAD_DIR)/src/,$(RTL_FILES)),$(XCHECK_BAD_DIR)/rtl.log)
	@expected=$$(sed -n '2s/^expect: //p' $(XCHECK_BAD_PATCH)); \
		if [ -z "$$expected" ]; then echo "four-state check of broken RTL: FAIL, the patch names no expected line"; exit 1; fi; \
		if [ "$$(cat $(XCHECK_BAD_DIR)/rtl.log.status)" -ne 0 ] && grep -q 'XCHECK FAIL' $(XCHECK_BAD_DIR)/rtl.log \
		   && grep -qF "$$expected" $(XCHECK_BAD_DIR)/rtl.log; then \
			echo "four-state check of broken RTL: PASS, it fails as it should ($$expected)"; \
		else echo "four-state check of broken RTL: FAIL, it did not fail with '$$expected'"; exit 1; fi
