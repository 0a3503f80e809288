# Poisoned-fill test (poppy) on the RTL and routed netlists of both levels,
# with the ECO level's bench. Included by eco/eco.mk after sim.mk.

ECO_TEST_DIR := $(PROJECT_DIR)/build/eco/bench_test
ECO_TEST_RUN ?= +test=poison
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,model/ats_model_pkg.sv tb/ats_tb_pkg.sv tb/ats_checker_tb.sv)
ECO_FROZEN_NETLIST ?= $(RESULTS_DIR)/6_final.v
ECO_NETLIST ?= $(PROJECT_DIR)/build/eco/flow/results/6_final.v

# The frozen design must fail on the waiters of the first poisoned fill,
# which it passes on the poisoned line
ECO_FROZEN_MISS := waiters of a poisoned fill: .* left with UR 0, expected 1

.PHONY: eco-test-rtl eco-test-frozen-rtl eco-test-frozen eco-test-eco

# $(call eco_test,DESIGN_FILES,LOG) runs the test on the design files
define eco_test
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); cd $(PROJECT_DIR) && $(POPPY_SIM) $(CELL_MODELS) $(MACRO_MODELS) $(1) $(ECO_BENCH_FILES) \
		--top ats_checker_tb $(ECO_TEST_RUN) +period_ns=1.111 > $(2) 2>&1; echo $$? > $(2).status; \
		grep -E '^ERROR|^BENCH' $(2) | head -6; \
		echo "poisoned-fill test: exit $$(cat $(2).status) after $$(( $$(date +%s) - start )) s, log in $(2)"
endef

# $(call eco_expect_pass,LOG,WHAT) and $(call eco_expect_fail,LOG,WHAT) judge a run
define eco_expect_pass
	@if [ "$$(cat $(1).status)" -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH PASS" ]; then \
		echo "poisoned-fill test on $(2): PASS"; \
	else echo "poisoned-fill test on $(2): FAIL"; exit 1; fi
endef

define eco_expect_fail
	@if [ "$$(cat $(1).status)" -eq 0 ] && grep -q '^BENCH FAIL' $(1) && grep -qE '$(ECO_FROZEN_MISS)' $(1); then \
		echo "poisoned-fill test on $(2): PASS, it fails as it should"; \
	elif [ "$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1)" = "BENCH PASS" ]; then \
		echo "poisoned-fill test on $(2): FAIL, the test passes on the frozen design"; exit 1; \
	else echo "poisoned-fill test on $(2): FAIL, the run did not reach the poisoned-fill checks"; exit 1; fi
endef

eco-test-rtl: eco-src $(CELL_MODELS)
	$(call eco_test,$(addprefix $(ECO_SRC)/,$(RTL_FILES)),$(ECO_TEST_DIR)/rtl_eco.log)
	$(call eco_expect_pass,$(ECO_TEST_DIR)/rtl_eco.log,the ECO RTL)

eco-test-frozen-rtl: eco-src $(CELL_MODELS)
	$(call eco_test,$(addprefix $(PROJECT_DIR)/,$(RTL_FILES)),$(ECO_TEST_DIR)/rtl_frozen.log)
	$(call eco_expect_fail,$(ECO_TEST_DIR)/rtl_frozen.log,the frozen RTL)

# The netlists are copied first, so that a flow that rewrites them meanwhile
# cannot change the run
eco-test-frozen: eco-src $(CELL_MODELS)
	@test -f $(ECO_FROZEN_NETLIST) || { echo "poisoned-fill test on the frozen netlist: FAIL, $(ECO_FROZEN_NETLIST) is missing"; exit 1; }
	@mkdir -p $(ECO_TEST_DIR) && cp $(ECO_FROZEN_NETLIST) $(ECO_TEST_DIR)/frozen_netlist.v
	$(call eco_test,$(ECO_TEST_DIR)/frozen_netlist.v,$(ECO_TEST_DIR)/netlist_frozen.log)
	$(call eco_expect_fail,$(ECO_TEST_DIR)/netlist_frozen.log,the frozen netlist)

eco-test-eco: eco-src $(CELL_MODELS)
	@test -f $(ECO_NETLIST) || { echo "poisoned-fill test on the ECO netlist: FAIL, $(ECO_NETLIST) is missing"; exit 1; }
	@mkdir -p $(ECO_TEST_DIR) && cp $(ECO_NETLIST) $(ECO_TEST_DIR)/eco_netlist.v
	$(call eco_test,$(ECO_TEST_DIR)/eco_netlist.v,$(ECO_TEST_DIR)/netlist_eco.log)
	$(call eco_expect_pass,$(ECO_TEST_DIR)/netlist_eco.log,the ECO netlist)
