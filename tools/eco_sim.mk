# Poisoned-fill test (poppy) on the RTL and routed netlists of both levels,
# with the ECO level's bench, and the hand mutations of the ECO logic.
# Included by eco/eco.mk after sim.mk.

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

# Hand mutations of the ECO logic
# Each patch in tests/cases/eco_mutations changes one term of the ECO logic.
# It is applied to a fresh copy of the ECO RTL, which then takes the poison,
# random (seed 1) and registers runs of the bench. A mutation is caught when
# at least one run fails, and the unmutated copy must pass all three. A run
# that ends without the bench's verdict, or a patch that does not apply
# cleanly, fails the check.
HAND_DIR := $(PROJECT_DIR)/build/eco/hand_mutations
HAND_CASES := $(PROJECT_DIR)/tests/cases/eco_mutations
HAND_MUTATIONS := $(sort $(basename $(notdir $(wildcard $(HAND_CASES)/[0-9][0-9]_*.patch))))
HAND_BAD_MUTATIONS := comment_only_bad
HAND_JOBS ?= 4
HAND_RUNS := poison random registers
hand_args_poison := +test=poison
hand_args_random := +test=random +seed=1
hand_args_registers := +test=registers

.PHONY: eco-hand-mutations eco-hand-mutations-bad

# One run of one copy, NAME/RUN/sim.log. The verdict file beside it holds
# pass, fail or none, then the first ERROR line.
hand_name = $(patsubst %/,%,$(dir $*))
hand_run = $(notdir $*)

$(HAND_DIR)/%/sim.log:
	@rm -rf $(@D) && mkdir -p $(@D)/src && cp -r $(ECO_SRC)/rtl $(@D)/src/
	@if [ "$(hand_name)" != unmutated ] && ! { patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(@D)/src \
			< $(HAND_CASES)/$(hand_name).patch > $(@D)/patch.log 2>&1 \
			&& ! find $(@D)/src -name '*.rej' -o -name '*.orig' | grep -q . ; }; then \
		echo "none the patch does not apply cleanly" > $(@D)/verdict; cp $(@D)/patch.log $@; \
	else \
		cd $(PROJECT_DIR) && $(POPPY_SIM) $(CELL_MODELS) $(MACRO_MODELS) $(addprefix $(@D)/src/,$(RTL_FILES)) $(ECO_BENCH_FILES) \
			--top ats_checker_tb $(hand_args_$(hand_run)) +period_ns=1.111 > $@.run 2>&1; status=$$?; \
		last=$$(grep -E '^BENCH (PASS|FAIL)' $@.run | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; \
		elif [ "$${last%%:*}" = "BENCH FAIL" ]; then verdict=fail; \
		else verdict="none exit $$status without the bench's verdict"; fi; \
		echo "$$verdict $$(grep -m1 '^ERROR' $@.run)" > $(@D)/verdict; mv $@.run $@; \
	fi

# $(call hand_mutations,NAMES) runs the unmutated copy and the named
# mutations, prints the table and judges it
define hand_mutations
	@test -n "$(strip $(1))" || { echo "hand mutations: FAIL, no mutation patches in $(HAND_CASES)"; exit 1; }
	@rm -rf $(addprefix $(HAND_DIR)/,unmutated $(1))
	@start=$$(date +%s); cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -j $(HAND_JOBS) \
		$(foreach name,unmutated $(1),$(foreach run,$(HAND_RUNS),$(HAND_DIR)/$(name)/$(run)/sim.log)); \
		echo "hand mutations: $(words unmutated $(1)) copies, $(words $(HAND_RUNS)) runs each, $$(( $$(date +%s) - start )) s"
	@printf '%-22s' copy; printf ' %-10s' $(HAND_RUNS); echo; \
	for name in unmutated $(1); do \
		printf '%-22s' $$name; \
		for run in $(HAND_RUNS); do printf ' %-10s' "$$(cut -d' ' -f1 $(HAND_DIR)/$$name/$$run/verdict 2>/dev/null || echo none)"; done; \
		echo; \
	done; \
	for name in unmutated $(1); do for run in $(HAND_RUNS); do \
		verdict=$$(cat $(HAND_DIR)/$$name/$$run/verdict 2>/dev/null || echo "none no verdict file"); \
		[ "$${verdict%% *}" = pass ] || echo "$$name $$run: $${verdict#* }"; \
	done; done
	@fail=0; \
	for run in $(HAND_RUNS); do \
		verdict=$$(cut -d' ' -f1 $(HAND_DIR)/unmutated/$$run/verdict 2>/dev/null); \
		[ "$$verdict" = pass ] || { echo "unmutated ECO RTL: $$run run does not pass"; fail=1; }; \
	done; \
	for name in $(1); do \
		verdicts=$$(for run in $(HAND_RUNS); do cut -d' ' -f1 $(HAND_DIR)/$$name/$$run/verdict 2>/dev/null || echo none; done); \
		if echo "$$verdicts" | grep -qvxE 'pass|fail'; then echo "$$name: a run ended without the bench's verdict"; fail=1; \
		elif ! echo "$$verdicts" | grep -qx fail; then echo "$$name: not caught"; fail=1; fi; \
	done; \
	if [ $$fail -eq 0 ]; then echo "hand mutations: PASS, every mutation is caught and the unmutated ECO RTL passes"; \
	else echo "hand mutations: FAIL"; exit 1; fi
endef

eco-hand-mutations: eco-src $(CELL_MODELS)
	$(call hand_mutations,$(HAND_MUTATIONS))

# The comment-only patch changes nothing, so the check must fail on it and
# name it as not caught
eco-hand-mutations-bad: eco-src $(CELL_MODELS)
	@mkdir -p $(HAND_DIR)
	@cd $(PROJECT_DIR) && $(MAKE) --no-print-directory eco-hand-mutations HAND_MUTATIONS=$(HAND_BAD_MUTATIONS) \
		> $(HAND_DIR)/bad.log 2>&1; status=$$?; tail -4 $(HAND_DIR)/bad.log; \
	if [ $$status -eq 0 ]; then echo "hand mutations check passed a mutation that changes nothing"; exit 1; fi; \
	grep -q '^$(HAND_BAD_MUTATIONS): not caught' $(HAND_DIR)/bad.log || { echo "the comment-only mutation was not reported"; exit 1; }
	@echo "hand mutations check fails on the comment-only mutation, as it should"
