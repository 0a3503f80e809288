# Proofs that mutants left over by the sign-off mutant check change no output.
#
# Each mutant is a patch of the RTL in tests/cases/mutant_NAME.patch. The
# patched unit is synthesized alone (tools/unit_synth.tcl), and eqcheck proves
# that netlist equal to the reference of the unpatched RTL, in mode reset:
# from two cycles of rst_n low, for every input sequence after that. The same
# netlist is first proved equal to the patched RTL's own reference, so that
# the result speaks of the mutant and not of its synthesis. Only exit 0 of
# both passes. mutant-proofs-bad runs mutations and views that do change an
# output and passes only when eqcheck reports each difference (exit 1).
#
# A proof may read some units as black boxes. Their outputs are then free
# inputs and their input pins are compared in every cycle, so the proof holds
# whatever those units do. A proof may also take a view, a patch applied to
# the golden and the mutant alike, which masks an output where its readers do
# not look. Every view is proved to change nothing before a proof uses it:
# the macro pin view against the macro models, and the replay flag view in
# the block, both as it stands and with each mutant that takes it.
#
# The requeue mutant (98) changes only the flag, verdict state and MSHR number
# of an entry that its replay frees, and at the ECO level and the grade also
# its poison flag, which their views mask at the replay head as well. Under the replay flag view the hold queue
# alone is proved equal, with the invariant that valid entries agree, and the
# view holds in the block because the lookup reads the flag only on a grant,
# whose head is a valid entry that is not in flight. tools/proof_hints.py
# writes these invariants, and eqcheck proves them before it uses them.
#
# The sweep take mutant (30 of the frozen level) lets an install read take the
# slot from a sweep step that has waited 31 cycles. The two requests meet only
# in the sweep after reset: later the sweep reads and clears only while no
# install is under way, and until then ingress admits nothing, so no fill is
# outstanding. The block is proved with the way pairs, egress, drain, tracker
# and registers as black boxes, under the init_closed invariant: until the
# sweep after reset ends, the skid, S1 to S3, the hold queue and the MSHRs are
# empty and the fill unit is idle. Without it eqcheck ends undecided after 8.5
# minutes. The bad case is the same change at the lookup alone, whose requests
# are then free. A bad case in the block, with ingress admitting during that
# sweep on both sides, ended undecided after 25 minutes.
#
# The speed grade's view also masks the head's blocked mark, which the lookup
# reads only on a grant too. The grade's hold queue takes its reset from a
# registered copy of rst_n, one cycle late, and its hints (the _grade values
# below) allow for it. A reset of one cycle can leave a replay in the lookup
# whose entry the queue has cleared since, so the block invariants let a
# replay be stale while the queue holds no valid entry, no head and no pick
# and no TLP is ahead of it. The queue's first cycle of reset can run from the
# power-up state, so the hold queue proofs add start lines, which let each
# design start from the other's power-up values of the registers in which a
# free entry may differ. make grade-mutant-proofs proves the view in the block
# as it stands and with each of the grade's two mutants, then the requeue
# mutant (102) and the entry wait mutant (21, entry 28's completion wait flag
# reset to 1) at the hold queue alone, the latter with the invariant that
# valid entries also agree in their wait flags. All of these end in exit 0.
# grade-mutant-proofs-bad runs the grade's bad cases, and mutant-proofs-bad
# runs it too.
#
# Not proved: the fill buffer mutant (21 of the frozen level) can be run by
# name (MUTANT_PROOFS=fill_buffer_gate) and does not pass. Under the macro pin
# view, with the fill, lookup, hold queue and way pairs live, eqcheck ends
# undecided. The latch inside the buffer's clock gate takes another value
# while rst_n is low, and it finds no partner for it.
#
# Not proved either: the grade's fill buffer mutant (17, the same change as
# 21 of the frozen level) can be run by name with make grade-mutant-proofs
# GRADE_MUTANT_PROOFS=buffer_gate_reset. It takes the fill unit alone under
# the fill buffer view, which holds the buffer's outputs at zero until the
# first response after a reset is taken, and checks the view in the block
# first. The unit proof ends undecided (exit 2) with the fill_buffer hints,
# with and without a line for the latch of the buffer's clock gate, and the
# check of the view in the block was stopped after 15 minutes with no
# verdict, so neither the view nor the mutant counts as proved. The tag read mutant (91 of the ECO
# level and the grade) has no proof here.
#
# No proof covers runs without the two cycles of reset, or glitches and clock
# crossings, which the control rule guards only at best effort.

MUTANT_PROOF_DIR ?= $(PROJECT_DIR)/build/mutant_proofs
MUTANT_PROOFS ?= span_bit overlap_rid_reset requeue sweep_take
MUTANT_PROOF_WALL ?= 1800
MUTANT_SOURCE_DIR ?= $(PROJECT_DIR)
MUTANT_LEVEL ?=

# The ECO level's survivors, proved on the patched copy of the RTL, and the
# speed grade's on its own copy
ECO_MUTANT_PROOFS := overlap_rid_reset requeue
GRADE_MUTANT_PROOFS := requeue entry_wait_reset

# Units and their files
MUTANT_UNIT_span_bit := ats_overlap
MUTANT_UNIT_span_bit_bad := ats_overlap
MUTANT_UNIT_overlap_rid_reset := ats_overlap
MUTANT_UNIT_requeue := ats_hold_queue
MUTANT_UNIT_requeue_bad := ats_hold_queue
MUTANT_UNIT_entry_wait_reset := ats_hold_queue
MUTANT_UNIT_entry_wait_reset_bad := ats_hold_queue
MUTANT_UNIT_fill_buffer_gate := ats_checker
MUTANT_UNIT_fill_buffer_gate_bad := ats_checker
MUTANT_UNIT_buffer_gate_reset := ats_fill
MUTANT_UNIT_sweep_take := ats_checker
MUTANT_UNIT_sweep_take_bad := ats_lookup
UNIT_FILES_ats_overlap := rtl/ats_overlap.v rtl/ats_clock_gate.v
UNIT_FILES_ats_hold_queue := rtl/ats_hold_queue.v rtl/ats_rf_32x46.v rtl/ats_clock_gate.v
UNIT_FILES_ats_fill := rtl/ats_fill.v rtl/ats_clock_gate.v
UNIT_FILES_ats_lookup := rtl/ats_lookup.v rtl/ats_clock_gate.v
UNIT_FILES_ats_checker = $(RTL_FILES)

# Units read as black boxes on both sides. Their outputs become free inputs and
# their inputs are compared in every cycle, so a proof with boxes also holds
# for the whole block.
MUTANT_BOXES_fill_buffer_gate := ats_ingress ats_sweep ats_egress ats_drain ats_inv_tracker ats_regs
MUTANT_BOXES_fill_buffer_gate_bad := $(MUTANT_BOXES_fill_buffer_gate)
MUTANT_BOXES_sweep_take := ats_way_pair ats_egress ats_drain ats_inv_tracker ats_regs

# Views: patches in tests/cases/proof_view_NAME.patch applied to the golden and
# the mutant alike before both are read
MUTANT_VIEW_requeue := replay_flag
MUTANT_VIEW_requeue_bad := replay_flag
MUTANT_VIEW_entry_wait_reset := replay_flag
MUTANT_VIEW_entry_wait_reset_bad := replay_flag
MUTANT_VIEW_fill_buffer_gate := macro_pins
MUTANT_VIEW_fill_buffer_gate_bad := macro_pins
MUTANT_VIEW_buffer_gate_reset := fill_buffer

# A view's or a mutant's patch, or its own patch for the level where the
# frozen one does not apply
view_patch = $(firstword $(wildcard $(PROJECT_DIR)/tests/cases/proof_view_$(1)_$(MUTANT_LEVEL).patch) \
	$(PROJECT_DIR)/tests/cases/proof_view_$(1).patch)
mutant_patch = $(firstword $(wildcard $(PROJECT_DIR)/tests/cases/mutant_$(1)_$(MUTANT_LEVEL).patch) \
	$(PROJECT_DIR)/tests/cases/mutant_$(1).patch)

# A variable's value for the level (NAME_LEVEL), or else its frozen value
level_value = $(or $($(1)_$(MUTANT_LEVEL)),$($(1)))

# Invariants that eqcheck proves and then uses, written by tools/proof_hints.py
# from the netlist's register names
MUTANT_HINTS_requeue := entries
MUTANT_HINTS_requeue_bad := entries
MUTANT_HINTS_entry_wait_reset := entry_waits
MUTANT_HINTS_entry_wait_reset_bad := entry_waits
MUTANT_HINTS_buffer_gate_reset := fill_buffer
MUTANT_HINTS_sweep_take := init_closed

# The ECO level's entries also agree in their poison flag while valid
MUTANT_HINTS_requeue_eco := entries_poison
MUTANT_HINTS_requeue_bad_eco := entries_poison

# The grade's hold queue resets one cycle after rst_n, and its hints say so
MUTANT_HINTS_requeue_grade := entries_reset_copy
MUTANT_HINTS_requeue_bad_grade := entries_reset_copy

# Each wrapper that a view changes, with the model of its macro, which the
# check of the view reads as RTL
VIEW_WRAPPERS := rtl/ats_sram_256x128.v rtl/ats_sram_256x64.v rtl/ats_sram_32x46.v rtl/ats_rf_32x46.v
VIEW_UNITS_macro_pins := ats_sram_256x128 ats_sram_256x64 ats_sram_32x46 ats_rf_32x46
VIEW_UNITS_macro_pins_bad := ats_sram_32x46
VIEW_MODEL_ats_sram_256x128 := model/macros/fakeram_256x128.v
VIEW_MODEL_ats_sram_256x64 := model/macros/fakeram_256x64.v
VIEW_MODEL_ats_sram_32x46 := model/macros/fakeram_32x46.v
VIEW_MODEL_ats_rf_32x46 := model/macros/fakeregfile_32x46.v
CELL_LIBS = $(filter-out %/fakeram_256x128.lib %/fakeram_256x64.lib %/fakeram_32x46.lib %/fakeregfile_32x46.lib,$(SLOW_LIBS))

# A view of a unit's output holds for the block where the rest of the block
# reads that output only when the view lets it through. It is proved on the
# block as it stands and on the block with each mutant that uses it, with the
# units that play no part read as black boxes.
VIEW_BLOCK_replay_flag = original $(foreach name,$(MUTANT_PROOFS),$(if $(filter replay_flag,$(MUTANT_VIEW_$(name))),$(name)))
VIEW_BOXES_replay_flag := ats_ingress ats_fill ats_sweep ats_egress ats_drain ats_inv_tracker ats_regs ats_way_pair
VIEW_HINTS_replay_flag := replay
VIEW_HINTS_replay_flag_grade := replay_reset_copy
VIEW_BOXES_replay_flag_bad := $(VIEW_BOXES_replay_flag)
VIEW_HINTS_replay_flag_bad := replay
VIEW_HINTS_replay_flag_bad_grade := replay_reset_copy

# The fill buffer view is checked in the block with the macro pin view on both
# sides, since the buffer reaches the macros' write data
VIEW_BLOCK_fill_buffer = original $(foreach name,$(MUTANT_PROOFS),$(if $(filter fill_buffer,$(MUTANT_VIEW_$(name))),$(name)))
VIEW_BOXES_fill_buffer := ats_ingress ats_sweep ats_egress ats_drain ats_inv_tracker
VIEW_BASE_fill_buffer := macro_pins
VIEW_HINTS_fill_buffer := fill_buffer_block
PYTHON ?= python3

# $(call mutant_job,JOB,GOLDEN,TOP,MODE,HINTS) writes an eqcheck job against in/net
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
	  echo "hints: ['in/net/hints'$(if $(5),$(comma) '$(5)')]"; \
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
	cd $(MUTANT_SOURCE_DIR) && cp --parents $(UNIT_FILES_$(MUTANT_UNIT_$(1))) $(MUTANT_PROOF_DIR)/$(1)/in/gold/ \
		&& cp --parents $(UNIT_FILES_$(MUTANT_UNIT_$(1))) $(MUTANT_PROOF_DIR)/$(1)/in/mutant/
	patch --silent -p1 -d $(MUTANT_PROOF_DIR)/$(1)/in/mutant < $(call mutant_patch,$(1))
	$(foreach view,$(MUTANT_VIEW_$(1)),for side in gold mutant; do patch --silent -p1 -d $(MUTANT_PROOF_DIR)/$(1)/in/$$side \
		< $(call view_patch,$(view)) || exit 1; done;)
	cd $(MUTANT_PROOF_DIR)/$(1)/in/gold && $(GATESYN) ref --top $(MUTANT_UNIT_$(1)) $(addprefix --lib ,$(SLOW_LIBS)) \
		$(addprefix --blackbox ,$(MUTANT_BOXES_$(1))) $(if $(MUTANT_BOXES_$(1)),--boxes-by-parameters) -o ../gold.v $(UNIT_FILES_$(MUTANT_UNIT_$(1))) > ../../ref_gold.log 2>&1 || { tail -20 ../../ref_gold.log; exit 1; }
	cd $(MUTANT_PROOF_DIR)/$(1)/in/mutant && $(GATESYN) ref --top $(MUTANT_UNIT_$(1)) $(addprefix --lib ,$(SLOW_LIBS)) \
		$(addprefix --blackbox ,$(MUTANT_BOXES_$(1))) $(if $(MUTANT_BOXES_$(1)),--boxes-by-parameters) -o ../mutant.v $(UNIT_FILES_$(MUTANT_UNIT_$(1))) > ../../ref_mutant.log 2>&1 || { tail -20 ../../ref_mutant.log; exit 1; }
	cd $(MUTANT_PROOF_DIR)/$(1)/in/mutant && UNIT_BOXES="$(MUTANT_BOXES_$(1))" $(GATESYN) $(TOOLS_DIR)/unit_synth.tcl $(MUTANT_UNIT_$(1)) ../net \
		$(UNIT_FILES_$(MUTANT_UNIT_$(1))) > ../../synth.log 2>&1 || { tail -20 ../../synth.log; exit 1; }
	$(call mutant_job,$(MUTANT_PROOF_DIR)/$(1)/own.yaml,in/mutant.v,$(MUTANT_UNIT_$(1)),replace)
	$(if $(call level_value,MUTANT_HINTS_$(1)),$(PYTHON) $(TOOLS_DIR)/proof_hints.py $(call level_value,MUTANT_HINTS_$(1)) \
		$(MUTANT_PROOF_DIR)/$(1)/in/net/net.v > $(MUTANT_PROOF_DIR)/$(1)/in/invariants.lec)
	$(call mutant_job,$(MUTANT_PROOF_DIR)/$(1)/proof.yaml,in/gold.v,$(MUTANT_UNIT_$(1)),reset,$(if $(call level_value,MUTANT_HINTS_$(1)),in/invariants.lec))
	cd $$(realpath $(MUTANT_PROOF_DIR)/$(1)) && { $(EQCHECK) --config own.yaml > own.log 2>&1; echo $$? > own.status; }
	cd $$(realpath $(MUTANT_PROOF_DIR)/$(1)) && { $(EQCHECK) --config proof.yaml > proof.log 2>&1; echo $$? > proof.status; }
	@echo "mutant $(1): netlist against its own RTL exit $$(cat $(MUTANT_PROOF_DIR)/$(1)/own.status)," \
		"against the original RTL exit $$(cat $(MUTANT_PROOF_DIR)/$(1)/proof.status)"
	@grep -h 'Verdict' $(MUTANT_PROOF_DIR)/$(1)/own.log $(MUTANT_PROOF_DIR)/$(1)/proof.log | sed 's/^.*Verdict/  Verdict/'
endef

# $(call view_proof,VIEW,UNIT) proves a wrapper with the view equal to the
# wrapper without it, both with the macro model read as RTL. Mode replace
# starts the view from any state of the model's array and registers.
define view_proof
	rm -rf $(MUTANT_PROOF_DIR)/view_$(1)/$(2)
	mkdir -p $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/gold $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/mutant
	cd $(MUTANT_SOURCE_DIR) && cp --parents $(VIEW_WRAPPERS) $(VIEW_MODEL_$(2)) $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/gold/ \
		&& cp --parents $(VIEW_WRAPPERS) $(VIEW_MODEL_$(2)) $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/mutant/
	patch --silent -p1 -d $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/mutant < $(call view_patch,$(1))
	cd $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/gold && $(GATESYN) ref --top $(2) $(addprefix --lib ,$(CELL_LIBS)) \
		-o ../gold.v rtl/$(2).v $(VIEW_MODEL_$(2)) > ../../ref_gold.log 2>&1 || { tail -20 ../../ref_gold.log; exit 1; }
	cd $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/mutant && $(GATESYN) ref --top $(2) $(addprefix --lib ,$(CELL_LIBS)) \
		-o ../mutant.v rtl/$(2).v $(VIEW_MODEL_$(2)) > ../../ref_mutant.log 2>&1 || { tail -20 ../../ref_mutant.log; exit 1; }
	cd $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/mutant && UNIT_MACROS= $(GATESYN) $(TOOLS_DIR)/unit_synth.tcl $(2) ../net \
		rtl/$(2).v $(VIEW_MODEL_$(2)) > ../../synth.log 2>&1 || { tail -20 ../../synth.log; exit 1; }
	$(call mutant_job,$(MUTANT_PROOF_DIR)/view_$(1)/$(2)/own.yaml,in/mutant.v,$(2),replace)
	$(call mutant_job,$(MUTANT_PROOF_DIR)/view_$(1)/$(2)/proof.yaml,in/gold.v,$(2),replace)
	cd $$(realpath $(MUTANT_PROOF_DIR)/view_$(1)/$(2)) && { $(EQCHECK) --config own.yaml > own.log 2>&1; echo $$? > own.status; }
	cd $$(realpath $(MUTANT_PROOF_DIR)/view_$(1)/$(2)) && { $(EQCHECK) --config proof.yaml > proof.log 2>&1; echo $$? > proof.status; }
	@echo "view $(1) of $(2): netlist against its own RTL exit $$(cat $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/own.status)," \
		"against the wrapper without the view exit $$(cat $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/proof.status)"
	@grep -h 'Verdict' $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/own.log $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/proof.log | sed 's/^.*Verdict/  Verdict/'
endef

# $(call block_view_proof,VIEW,SIDE) proves the block with the view equal to
# the block without it, from a reset, both with mutant SIDE unless SIDE is
# original
define block_view_proof
	rm -rf $(MUTANT_PROOF_DIR)/view_$(1)/$(2)
	mkdir -p $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/gold $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/mutant
	cd $(MUTANT_SOURCE_DIR) && cp --parents $(RTL_FILES) $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/gold/ \
		&& cp --parents $(RTL_FILES) $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/mutant/
	$(if $(filter-out original,$(2)),for side in gold mutant; do patch --silent -p1 -d $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/$$side \
		< $(call mutant_patch,$(2)) || exit 1; done)
	$(foreach view,$(VIEW_BASE_$(1)),for side in gold mutant; do patch --silent -p1 -d $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/$$side \
		< $(call view_patch,$(view)) || exit 1; done;)
	patch --silent -p1 -d $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/mutant < $(call view_patch,$(1))
	cd $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/gold && $(GATESYN) ref --top ats_checker $(addprefix --lib ,$(SLOW_LIBS)) \
		$(addprefix --blackbox ,$(VIEW_BOXES_$(1))) --boxes-by-parameters -o ../gold.v $(RTL_FILES) \
		> ../../ref_gold.log 2>&1 || { tail -20 ../../ref_gold.log; exit 1; }
	cd $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/mutant && $(GATESYN) ref --top ats_checker $(addprefix --lib ,$(SLOW_LIBS)) \
		$(addprefix --blackbox ,$(VIEW_BOXES_$(1))) --boxes-by-parameters -o ../mutant.v $(RTL_FILES) \
		> ../../ref_mutant.log 2>&1 || { tail -20 ../../ref_mutant.log; exit 1; }
	cd $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/mutant && UNIT_BOXES="$(VIEW_BOXES_$(1))" $(GATESYN) $(TOOLS_DIR)/unit_synth.tcl \
		ats_checker ../net $(RTL_FILES) > ../../synth.log 2>&1 || { tail -20 ../../synth.log; exit 1; }
	$(PYTHON) $(TOOLS_DIR)/proof_hints.py $(call level_value,VIEW_HINTS_$(1)) $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/net/net.v \
		> $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/in/invariants.lec
	$(call mutant_job,$(MUTANT_PROOF_DIR)/view_$(1)/$(2)/own.yaml,in/mutant.v,ats_checker,replace)
	$(call mutant_job,$(MUTANT_PROOF_DIR)/view_$(1)/$(2)/proof.yaml,in/gold.v,ats_checker,reset,in/invariants.lec)
	cd $$(realpath $(MUTANT_PROOF_DIR)/view_$(1)/$(2)) && { $(EQCHECK) --config own.yaml > own.log 2>&1; echo $$? > own.status; }
	cd $$(realpath $(MUTANT_PROOF_DIR)/view_$(1)/$(2)) && { $(EQCHECK) --config proof.yaml > proof.log 2>&1; echo $$? > proof.status; }
	@echo "view $(1) in the block ($(2)): netlist against its own RTL exit $$(cat $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/own.status)," \
		"against the block without the view exit $$(cat $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/proof.status)"
	@grep -h 'Verdict' $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/own.log $(MUTANT_PROOF_DIR)/view_$(1)/$(2)/proof.log | sed 's/^.*Verdict/  Verdict/'
endef

.PHONY: mutant-proofs mutant-proofs-bad

VIEW_PASSES := $(foreach view,$(sort $(foreach name,$(MUTANT_PROOFS),$(MUTANT_VIEW_$(name)) $(foreach view,$(MUTANT_VIEW_$(name)),$(VIEW_BASE_$(view))))), \
	$(foreach unit,$(VIEW_UNITS_$(view)) $(VIEW_BLOCK_$(view)),$(MUTANT_PROOF_DIR)/view_$(view)/$(unit)/pass))

$(MUTANT_PROOF_DIR)/view_replay_flag/%/pass: $(wildcard $(PROJECT_DIR)/tests/cases/proof_view_replay_flag*.patch) \
		$(wildcard $(PROJECT_DIR)/tests/cases/mutant_*.patch) $(addprefix $(MUTANT_SOURCE_DIR)/,$(RTL_FILES)) \
		$(TOOLS_DIR)/proof_hints.py $(TOOLS_DIR)/unit_synth.tcl $(TOOLS_DIR)/mutant_proofs.mk
	rm -f $@
	$(call block_view_proof,replay_flag,$*)
	@test "$$(cat $(MUTANT_PROOF_DIR)/view_replay_flag/$*/own.status)" -eq 0 \
		&& test "$$(cat $(MUTANT_PROOF_DIR)/view_replay_flag/$*/proof.status)" -eq 0 \
		|| { echo "view replay_flag in the block ($*): not proved equal"; exit 1; }
	touch $@

$(MUTANT_PROOF_DIR)/view_fill_buffer/%/pass: $(wildcard $(PROJECT_DIR)/tests/cases/proof_view_*.patch) \
		$(wildcard $(PROJECT_DIR)/tests/cases/mutant_*.patch) $(addprefix $(MUTANT_SOURCE_DIR)/,$(RTL_FILES)) \
		$(TOOLS_DIR)/proof_hints.py $(TOOLS_DIR)/unit_synth.tcl $(TOOLS_DIR)/mutant_proofs.mk \
		| $(foreach unit,$(VIEW_UNITS_macro_pins),$(MUTANT_PROOF_DIR)/view_macro_pins/$(unit)/pass)
	rm -f $@
	$(call block_view_proof,fill_buffer,$*)
	@test "$$(cat $(MUTANT_PROOF_DIR)/view_fill_buffer/$*/own.status)" -eq 0 \
		&& test "$$(cat $(MUTANT_PROOF_DIR)/view_fill_buffer/$*/proof.status)" -eq 0 \
		|| { echo "view fill_buffer in the block ($*): not proved equal"; exit 1; }
	touch $@

$(MUTANT_PROOF_DIR)/view_macro_pins/%/pass: $(PROJECT_DIR)/tests/cases/proof_view_macro_pins.patch \
		$(addprefix $(MUTANT_SOURCE_DIR)/,$(VIEW_WRAPPERS)) $(wildcard $(MUTANT_SOURCE_DIR)/model/macros/*.v) \
		$(TOOLS_DIR)/unit_synth.tcl $(TOOLS_DIR)/mutant_proofs.mk
	rm -f $@
	$(call view_proof,macro_pins,$*)
	@test "$$(cat $(MUTANT_PROOF_DIR)/view_macro_pins/$*/own.status)" -eq 0 \
		&& test "$$(cat $(MUTANT_PROOF_DIR)/view_macro_pins/$*/proof.status)" -eq 0 \
		|| { echo "view macro_pins of $*: not proved equal"; exit 1; }
	touch $@

$(MUTANT_PROOF_DIR)/%/pass: $(PROJECT_DIR)/tests/cases/mutant_%.patch $(addprefix $(MUTANT_SOURCE_DIR)/,$(RTL_FILES)) \
		$(wildcard $(PROJECT_DIR)/tests/cases/proof_view_*.patch) $(TOOLS_DIR)/proof_hints.py $(TOOLS_DIR)/unit_synth.tcl \
		$(TOOLS_DIR)/mutant_proofs.mk \
		| $(VIEW_PASSES)
	rm -f $@
	$(call mutant_proof,$*)
	@test "$$(cat $(MUTANT_PROOF_DIR)/$*/own.status)" -eq 0 && test "$$(cat $(MUTANT_PROOF_DIR)/$*/proof.status)" -eq 0 \
		|| { echo "mutant $*: not proved equal"; exit 1; }
	touch $@

mutant-proofs: $(VIEW_PASSES) $(foreach name,$(MUTANT_PROOFS),$(MUTANT_PROOF_DIR)/$(name)/pass) \
		$(if $(MUTANT_LEVEL),,eco-mutant-proofs)

.PHONY: eco-mutant-proofs
eco-mutant-proofs: eco-src
	$(MAKE) --no-print-directory mutant-proofs MUTANT_LEVEL=eco MUTANT_SOURCE_DIR=$(ECO_SRC) \
		MUTANT_PROOF_DIR=$(PROJECT_DIR)/build/eco/mutant_proofs MUTANT_PROOFS="$(ECO_MUTANT_PROOFS)"

.PHONY: grade-mutant-proofs
grade-mutant-proofs: grade-src
	$(MAKE) --no-print-directory mutant-proofs MUTANT_LEVEL=grade MUTANT_SOURCE_DIR=$(GRADE_SRC) \
		MUTANT_PROOF_DIR=$(PROJECT_DIR)/build/grade/mutant_proofs MUTANT_PROOFS="$(GRADE_MUTANT_PROOFS)"

# $(call proof_bad,NAME,DIR,WHAT) records in bad.failed a proof in DIR that did
# not end in a difference
define proof_bad
	@if [ "$$(cat $(2)/own.status)" -eq 0 ] && [ "$$(cat $(2)/proof.status)" -eq 1 ]; then \
		echo "$(3) ($(1)): PASS, the proof finds the difference as it should"; \
	else echo "$(3) ($(1)): FAIL, the proof did not end in a difference"; touch $(MUTANT_PROOF_DIR)/bad.failed; fi
endef

# Each mutation must end in a difference, and so must a view that hides a
# pin that its macro reads. The grade's hints get bad cases of their own.
mutant-proofs-bad: $(if $(MUTANT_LEVEL),,grade-mutant-proofs-bad)
	@mkdir -p $(MUTANT_PROOF_DIR) && rm -f $(MUTANT_PROOF_DIR)/bad.failed
	$(call mutant_proof,span_bit_bad)
	$(call proof_bad,span_bit_bad,$(MUTANT_PROOF_DIR)/span_bit_bad,mutation of an output)
	$(call mutant_proof,fill_buffer_gate_bad)
	$(call proof_bad,fill_buffer_gate_bad,$(MUTANT_PROOF_DIR)/fill_buffer_gate_bad,mutation of an output under the macro pin view)
	$(call mutant_proof,requeue_bad)
	$(call proof_bad,requeue_bad,$(MUTANT_PROOF_DIR)/requeue_bad,mutation of an output under the replay flag view)
	$(call mutant_proof,sweep_take_bad)
	$(call proof_bad,sweep_take_bad,$(MUTANT_PROOF_DIR)/sweep_take_bad,mutation of the slot grant at the lookup alone)
	$(call view_proof,macro_pins_bad,ats_sram_32x46)
	$(call proof_bad,macro_pins_bad,$(MUTANT_PROOF_DIR)/view_macro_pins_bad/ats_sram_32x46,view that hides a read address)
	$(call block_view_proof,replay_flag_bad,original)
	$(call proof_bad,replay_flag_bad,$(MUTANT_PROOF_DIR)/view_replay_flag_bad/original,view that hides a flag the lookup reads)
	@test ! -e $(MUTANT_PROOF_DIR)/bad.failed

# The grade's bad cases, with the hints that its hold queue's reset copy needs
.PHONY: grade-mutant-proofs-bad level-mutant-proofs-bad
grade-mutant-proofs-bad: grade-src
	$(MAKE) --no-print-directory level-mutant-proofs-bad MUTANT_LEVEL=grade MUTANT_SOURCE_DIR=$(GRADE_SRC) \
		MUTANT_PROOF_DIR=$(PROJECT_DIR)/build/grade/mutant_proofs

level-mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOF_DIR) && rm -f $(MUTANT_PROOF_DIR)/bad.failed
	$(call mutant_proof,requeue_bad)
	$(call proof_bad,requeue_bad,$(MUTANT_PROOF_DIR)/requeue_bad,mutation of an output under the replay flag view)
	$(call mutant_proof,entry_wait_reset_bad)
	$(call proof_bad,entry_wait_reset_bad,$(MUTANT_PROOF_DIR)/entry_wait_reset_bad,mutation of a valid entry's wait flag)
	$(call block_view_proof,replay_flag_bad,original)
	$(call proof_bad,replay_flag_bad,$(MUTANT_PROOF_DIR)/view_replay_flag_bad/original,view that hides a flag the lookup reads)
	@test ! -e $(MUTANT_PROOF_DIR)/bad.failed
