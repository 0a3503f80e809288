# Proofs that mutants left over by the sign-off mutant check change no output.
#
# Each mutant is a patch of the RTL in tests/cases/mutant_NAME.patch. The
# patched unit is synthesized alone (tools/unit_synth.tcl), and eqcheck proves
# that netlist equal to the reference of the unpatched RTL, in mode reset:
# from two cycles of rst_n low, for every input sequence after that. The same
# netlist is first proved equal to the patched RTL's own reference, so that
# the result speaks of the mutant and not of its synthesis. Only exit 0 of
# both passes. mutant-proofs-bad runs a mutation that does change an output
# and passes only when eqcheck reports the difference (exit 1).
#
# Two more patches can be run by name (MUTANT_PROOFS=requeue or
# fill_buffer_gate), and neither passes. The requeue proof of the whole block
# ends undecided when its budget runs out. The fill buffer mutant differs at
# the cache macros' write data pins while they do not write, which eqcheck
# compares in every cycle.

MUTANT_PROOF_DIR ?= $(PROJECT_DIR)/build/mutant_proofs
MUTANT_PROOFS ?= span_bit overlap_rid_reset
MUTANT_PROOF_WALL ?= 1800

# Units and their files
MUTANT_UNIT_span_bit := ats_overlap
MUTANT_UNIT_span_bit_bad := ats_overlap
MUTANT_UNIT_overlap_rid_reset := ats_overlap
MUTANT_UNIT_requeue := ats_checker
MUTANT_UNIT_fill_buffer_gate := ats_checker
UNIT_FILES_ats_overlap := rtl/ats_overlap.v rtl/ats_clock_gate.v
UNIT_FILES_ats_checker = $(RTL_FILES)

# $(call mutant_job,JOB,GOLDEN,TOP,MODE) writes an eqcheck job against in/net
define mutant_job
	{ echo "input_paths:"; \
	  echo "  - ['$(2)', '$(2).boxes']"; \
	  echo "  - ['in/net/net.v', '$(2).boxes']"; \
	  echo "verilog_design1_top: '$(3)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: $(4)"; \
	  $(if $(filter reset,$(4)),echo "reset: {rst_n: 0}"; echo "reset_cycles: 2";) \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/net/hints']"; \
	  echo "threads: 2"; \
	  echo "budget_wall_s: $(MUTANT_PROOF_WALL)"; \
	  echo "report_json: '$(notdir $(basename $(1))).json'"; \
	} > $(1)
endef

# $(call mutant_proof,NAME) builds both references and the netlist, runs both
# jobs and leaves their exit codes in own.status and proof.status
define mutant_proof
	rm -rf $(MUTANT_PROOF_DIR)/$(1)
	mkdir -p $(MUTANT_PROOF_DIR)/$(1)/in/gold $(MUTANT_PROOF_DIR)/$(1)/in/mutant $(MUTANT_PROOF_DIR)/$(1)/in/net
	cd $(PROJECT_DIR) && cp --parents $(UNIT_FILES_$(MUTANT_UNIT_$(1))) $(MUTANT_PROOF_DIR)/$(1)/in/gold/ \
		&& cp --parents $(UNIT_FILES_$(MUTANT_UNIT_$(1))) $(MUTANT_PROOF_DIR)/$(1)/in/mutant/
	patch --silent -p1 -d $(MUTANT_PROOF_DIR)/$(1)/in/mutant < $(PROJECT_DIR)/tests/cases/mutant_$(1).patch
	cd $(MUTANT_PROOF_DIR)/$(1)/in/gold && $(GATESYN) ref --top $(MUTANT_UNIT_$(1)) $(addprefix --lib ,$(SLOW_LIBS)) \
		-o ../gold.v $(UNIT_FILES_$(MUTANT_UNIT_$(1))) > ../../ref_gold.log 2>&1 || { tail -20 ../../ref_gold.log; exit 1; }
	cd $(MUTANT_PROOF_DIR)/$(1)/in/mutant && $(GATESYN) ref --top $(MUTANT_UNIT_$(1)) $(addprefix --lib ,$(SLOW_LIBS)) \
		-o ../mutant.v $(UNIT_FILES_$(MUTANT_UNIT_$(1))) > ../../ref_mutant.log 2>&1 || { tail -20 ../../ref_mutant.log; exit 1; }
	cd $(MUTANT_PROOF_DIR)/$(1)/in/mutant && $(GATESYN) $(TOOLS_DIR)/unit_synth.tcl $(MUTANT_UNIT_$(1)) ../net \
		$(UNIT_FILES_$(MUTANT_UNIT_$(1))) > ../../synth.log 2>&1 || { tail -20 ../../synth.log; exit 1; }
	$(call mutant_job,$(MUTANT_PROOF_DIR)/$(1)/own.yaml,in/mutant.v,$(MUTANT_UNIT_$(1)),replace)
	$(call mutant_job,$(MUTANT_PROOF_DIR)/$(1)/proof.yaml,in/gold.v,$(MUTANT_UNIT_$(1)),reset)
	cd $$(realpath $(MUTANT_PROOF_DIR)/$(1)) && { $(EQCHECK) --config own.yaml > own.log 2>&1; echo $$? > own.status; }
	cd $$(realpath $(MUTANT_PROOF_DIR)/$(1)) && { $(EQCHECK) --config proof.yaml > proof.log 2>&1; echo $$? > proof.status; }
	@echo "mutant $(1): netlist against its own RTL exit $$(cat $(MUTANT_PROOF_DIR)/$(1)/own.status)," \
		"against the original RTL exit $$(cat $(MUTANT_PROOF_DIR)/$(1)/proof.status)"
	@grep -h 'Verdict' $(MUTANT_PROOF_DIR)/$(1)/own.log $(MUTANT_PROOF_DIR)/$(1)/proof.log | sed 's/^.*Verdict/  Verdict/'
endef

.PHONY: mutant-proofs mutant-proofs-bad

$(MUTANT_PROOF_DIR)/%/pass: $(PROJECT_DIR)/tests/cases/mutant_%.patch $(addprefix $(PROJECT_DIR)/,$(RTL_FILES)) \
		$(TOOLS_DIR)/unit_synth.tcl $(TOOLS_DIR)/mutant_proofs.mk
	rm -f $@
	$(call mutant_proof,$*)
	@test "$$(cat $(MUTANT_PROOF_DIR)/$*/own.status)" -eq 0 && test "$$(cat $(MUTANT_PROOF_DIR)/$*/proof.status)" -eq 0 \
		|| { echo "mutant $*: not proved equal"; exit 1; }
	touch $@

mutant-proofs: $(foreach name,$(MUTANT_PROOFS),$(MUTANT_PROOF_DIR)/$(name)/pass)

mutant-proofs-bad:
	$(call mutant_proof,span_bit_bad)
	@if [ "$$(cat $(MUTANT_PROOF_DIR)/span_bit_bad/own.status)" -eq 0 ] \
	   && [ "$$(cat $(MUTANT_PROOF_DIR)/span_bit_bad/proof.status)" -eq 1 ]; then \
		echo "mutant proof of a changed output: PASS, it finds the difference as it should"; \
	else echo "mutant proof of a changed output: FAIL, it did not end in a difference"; exit 1; fi
