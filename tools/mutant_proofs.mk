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
# Three more patches can be run by name (MUTANT_PROOFS=requeue,
# fill_buffer_gate or tag_read), and none passes. The requeue proof of the
# whole block ends undecided when its budget runs out. The fill buffer mutant
# differs at the cache macros' write data pins while they do not write, which
# eqcheck compares in every cycle. The tag read mutant changes the tag macros'
# chip enables, so its proof builds those four macros from their simulation
# model and keeps the units that see no tag data as boxes. Its netlist is
# proved equal to its own RTL in about three minutes, but the proof against
# the unpatched RTL ends undecided with budgets of 1500 s and 3600 s, with no
# relation found between the registers: the macros' read data differ in the
# cycles in which nothing reads them.

MUTANT_PROOF_DIR ?= $(PROJECT_DIR)/build/mutant_proofs
MUTANT_PROOFS ?= span_bit overlap_rid_reset
MUTANT_PROOF_WALL ?= 1800

# Units and their files
MUTANT_UNIT_span_bit := ats_overlap
MUTANT_UNIT_span_bit_bad := ats_overlap
MUTANT_UNIT_overlap_rid_reset := ats_overlap
MUTANT_UNIT_requeue := ats_checker
MUTANT_UNIT_fill_buffer_gate := ats_checker
MUTANT_UNIT_tag_read := ats_checker
UNIT_FILES_ats_overlap := rtl/ats_overlap.v rtl/ats_clock_gate.v
UNIT_FILES_ats_checker = $(RTL_FILES)

# The tag read mutant changes only what the tag macros read, so they are built
# from their simulation model and the units that see no tag data are boxes
MUTANT_MODELS_tag_read := model/macros/fakeram_256x128.v
MUTANT_BOXES_tag_read := ats_ingress ats_hold_queue ats_sweep ats_egress ats_drain ats_inv_tracker ats_regs \
	ats_sram_256x64 ats_sram_32x46 ats_rf_32x46

# Files of a proof, its libraries without those of the macros built from their models, and its boxes
mutant_files = $(UNIT_FILES_$(MUTANT_UNIT_$(1))) $(MUTANT_MODELS_$(1))
mutant_libs = $(filter-out $(foreach model,$(MUTANT_MODELS_$(1)),%/$(basename $(notdir $(model))).lib),$(SLOW_LIBS))
mutant_ref_libs = $(addprefix --lib ,$(call mutant_libs,$(1))) \
	$(if $(MUTANT_BOXES_$(1)),--boxes-by-parameters $(addprefix --blackbox ,$(MUTANT_BOXES_$(1))))

# $(call mutant_job,JOB,GOLDEN,TOP,MODE,NAME) writes an eqcheck job against in/net
define mutant_job
	{ echo "input_paths:"; \
	  echo "  - ['$(2)', '$(2).boxes']"; \
	  echo "  - ['in/net/net.v', '$(2).boxes']"; \
	  echo "verilog_design1_top: '$(3)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(call mutant_libs,$(5))))]"; \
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
	cd $(PROJECT_DIR) && cp --parents $(call mutant_files,$(1)) $(MUTANT_PROOF_DIR)/$(1)/in/gold/ \
		&& cp --parents $(call mutant_files,$(1)) $(MUTANT_PROOF_DIR)/$(1)/in/mutant/
	patch --silent -p1 -d $(MUTANT_PROOF_DIR)/$(1)/in/mutant < $(PROJECT_DIR)/tests/cases/mutant_$(1).patch
	cd $(MUTANT_PROOF_DIR)/$(1)/in/gold && $(GATESYN) ref --top $(MUTANT_UNIT_$(1)) $(call mutant_ref_libs,$(1)) \
		-o ../gold.v $(call mutant_files,$(1)) > ../../ref_gold.log 2>&1 || { tail -20 ../../ref_gold.log; exit 1; }
	cd $(MUTANT_PROOF_DIR)/$(1)/in/mutant && $(GATESYN) ref --top $(MUTANT_UNIT_$(1)) $(call mutant_ref_libs,$(1)) \
		-o ../mutant.v $(call mutant_files,$(1)) > ../../ref_mutant.log 2>&1 || { tail -20 ../../ref_mutant.log; exit 1; }
	cd $(MUTANT_PROOF_DIR)/$(1)/in/mutant && UNIT_BOXES="$(MUTANT_BOXES_$(1))" $(GATESYN) $(TOOLS_DIR)/unit_synth.tcl \
		$(MUTANT_UNIT_$(1)) ../net $(call mutant_files,$(1)) > ../../synth.log 2>&1 || { tail -20 ../../synth.log; exit 1; }
	$(call mutant_job,$(MUTANT_PROOF_DIR)/$(1)/own.yaml,in/mutant.v,$(MUTANT_UNIT_$(1)),replace,$(1))
	$(call mutant_job,$(MUTANT_PROOF_DIR)/$(1)/proof.yaml,in/gold.v,$(MUTANT_UNIT_$(1)),reset,$(1))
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
