# Hand-off view rules (laypnr) for every level, included by tools.mk

HANDOFF_DIR := $(PROJECT_DIR)/build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= 2

# Levels
HANDOFF_RESULTS_frozen := build/flow/results
HANDOFF_DATABASE_frozen := $(FLOW_DIR)/6_final.def
HANDOFF_RESULTS_eco := build/eco/flow/results
HANDOFF_DATABASE_eco := handoff-eco-database $(wildcard $(PROJECT_DIR)/build/eco/flow/6_final.def)
HANDOFF_RESULTS_grade := build/grade/flow/results
HANDOFF_DATABASE_grade := grade-layout
HANDOFF_RESULTS_compact := build/compact/flow/results
HANDOFF_DATABASE_compact := compact-layout

# Constraints of each level and mode. The grade's functional view is the released
# file with the grade's clock in place of the released one, written as one file
# so that it reads without the project beside it.
HANDOFF_SDC_frozen_func := constraints/func.sdc
HANDOFF_SDC_frozen_shift := constraints/shift.sdc
HANDOFF_SDC_eco_func := constraints/func.sdc
HANDOFF_SDC_eco_shift := constraints/shift.sdc
HANDOFF_SDC_grade_func := build/handoff/grade/work/func_1ghz.sdc
HANDOFF_SDC_grade_shift := constraints/shift.sdc
HANDOFF_SDC_INPUTS_grade := constraints/func_1ghz.sdc
# The derivative's functional constraints are the released file as it stands
HANDOFF_SDC_compact_func := constraints/func.sdc
HANDOFF_SDC_compact_shift := constraints/shift.sdc
HANDOFF_SDC_INPUTS_compact := constraints/func_compact.sdc

$(HANDOFF_DIR)/grade/work/func_1ghz.sdc: $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/func_1ghz.sdc
	@mkdir -p $(dir $@)
	grep -q '^create_clock -name clk ' $(PROJECT_DIR)/constraints/func.sdc
	grep '^create_clock -name clk ' $(PROJECT_DIR)/constraints/func_1ghz.sdc > $@.clock
	test "$$(wc -l < $@.clock)" -eq 1
	sed -e '/^create_clock -name clk /{r $@.clock' -e 'd}' -e 's/^# Core clock, 0.9 GHz$$/# Core clock, 1.0 GHz/' \
		$(PROJECT_DIR)/constraints/func.sdc > $@.new && mv $@.new $@

# make handoff builds no ECO database, but brings an existing one up to date.
# Without one it stops with the missing file's name rather than skip the level.
.PHONY: handoff-eco-database
handoff-eco-database:
	@for file in 6_final.odb 6_final.gds 6_final.v; do \
		test -s $(PROJECT_DIR)/$(HANDOFF_RESULTS_eco)/$$file || \
			{ echo "ECO database incomplete: $(HANDOFF_RESULTS_eco)/$$file is missing; run make eco first"; exit 1; }; \
	done

# Libraries of each corner
HANDOFF_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_SRAM_LIBS = $(foreach m,fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_32x46,$(HANDOFF_LIB_DIR)/$(m).lib)
handoff_libs = $(foreach vt,RVT LVT,$(addprefix $(HANDOFF_LIB_DIR)/asap7sc7p5t_, \
	SEQ_$(vt)_$(1)_nldm_220123.lib AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(HANDOFF_SRAM_LIBS)
HANDOFF_LIBS_ss = $(call handoff_libs,SS)
HANDOFF_LIBS_tt = $(call handoff_libs,TT)
HANDOFF_LIBS_ff = $(call handoff_libs,FF)

# Extraction rules of each corner
# The kit's rules hold a single model, so every corner extracts with model 0
# and the three SPEF files carry the same parasitics.
HANDOFF_RC_RULES_ss = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RC_RULES_tt = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RC_RULES_ff = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RC_MODEL_ss = 0
HANDOFF_RC_MODEL_tt = 0
HANDOFF_RC_MODEL_ff = 0

HANDOFF_SESSION = NUM_CORES=$(HANDOFF_THREADS) $(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/handoff.tcl

# $(call handoff_rules,LEVEL) writes the rules of one level
define handoff_rules
HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/ats_checker,.gds .v .lef \
	$(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=_$(mode)_%.lib)))
HANDOFF_INPUTS_$(1) := $(addprefix $(HANDOFF_RESULTS_$(1))/6_final,.odb .gds .v) \
	flow/handoff.tcl flow/abstract_keepout.tcl constraints/func.sdc constraints/shift.sdc $(HANDOFF_SDC_INPUTS_$(1))

$(HANDOFF_DIR)/$(1)/work/inputs.sha256: $(HANDOFF_DATABASE_$(1)) content_hash_check
	$$(call content_hash,$$@,$$(HANDOFF_INPUTS_$(1)),$$(shell $(LAYPNR) -version) \
		$$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_LIBS_$$(corner)) $$(HANDOFF_RC_RULES_$$(corner)) $$(HANDOFF_RC_MODEL_$$(corner))))

$(HANDOFF_DIR)/$(1)/ats_checker.gds: $(HANDOFF_DIR)/$(1)/work/inputs.sha256
	cp $(PROJECT_DIR)/$(HANDOFF_RESULTS_$(1))/6_final.gds $$@

$(HANDOFF_DIR)/$(1)/ats_checker.v: $(HANDOFF_DIR)/$(1)/work/inputs.sha256
	cp $(PROJECT_DIR)/$(HANDOFF_RESULTS_$(1))/6_final.v $$@

$(HANDOFF_DIR)/$(1)/ats_checker_%.sdc: $(HANDOFF_DIR)/$(1)/work/inputs.sha256 $(PROJECT_DIR)/$(HANDOFF_SDC_$(1)_func)
	cp $(PROJECT_DIR)/$$(HANDOFF_SDC_$(1)_$$*) $$@

# The timing views read the mode's constraints without set_driving_cell,
# because write_timing_model would count the clock port's driver into every arc.
$(HANDOFF_DIR)/$(1)/work/%_views.sdc: $(HANDOFF_DIR)/$(1)/work/inputs.sha256 $(PROJECT_DIR)/$(HANDOFF_SDC_$(1)_func)
	grep -v '^ *set_driving_cell' $(PROJECT_DIR)/$$(HANDOFF_SDC_$(1)_$$*) > $$@

# The abstract's session writes it with the released script, then opens the
# monitor keep-out in it on M1 to M5.
$(HANDOFF_DIR)/$(1)/ats_checker.lef: $(HANDOFF_DIR)/$(1)/work/inputs.sha256
	rm -f $$@
	ODB_FILE=$(PROJECT_DIR)/$(HANDOFF_RESULTS_$(1))/6_final.odb VIEW_FILE=$$@ NUM_CORES=$(HANDOFF_THREADS) \
		$(LAYPNR) -exit -no_init $(PROJECT_DIR)/flow/abstract_keepout.tcl > $(HANDOFF_DIR)/$(1)/work/lef.log 2>&1 \
		|| { rm -f $$@; tail -20 $(HANDOFF_DIR)/$(1)/work/lef.log; exit 1; }

$(HANDOFF_DIR)/$(1)/ats_checker_%.spef: $(HANDOFF_DIR)/$(1)/work/inputs.sha256
	rm -f $$@
	VIEW=spef ODB_FILE=$(PROJECT_DIR)/$(HANDOFF_RESULTS_$(1))/6_final.odb CORNER=$$* \
		RC_RULES=$$(HANDOFF_RC_RULES_$$*) RC_MODEL=$$(HANDOFF_RC_MODEL_$$*) VIEW_FILE=$$@ \
		$(HANDOFF_SESSION) > $(HANDOFF_DIR)/$(1)/work/spef_$$*.log 2>&1 \
		|| { rm -f $$@; tail -20 $(HANDOFF_DIR)/$(1)/work/spef_$$*.log; exit 1; }

# One session for each mode and corner, with only that corner's libraries
# loaded: with several corners in one session, every view takes the slow
# corner's clock-to-output and hides hold at the root port.
$(HANDOFF_DIR)/$(1)/ats_checker_func_%.lib: $(HANDOFF_DIR)/$(1)/ats_checker_%.spef $(HANDOFF_DIR)/$(1)/work/func_views.sdc
	$$(call handoff_liberty,$(1),func,$$*)

$(HANDOFF_DIR)/$(1)/ats_checker_shift_%.lib: $(HANDOFF_DIR)/$(1)/ats_checker_%.spef $(HANDOFF_DIR)/$(1)/work/shift_views.sdc
	$$(call handoff_liberty,$(1),shift,$$*)

.PHONY: handoff-views-$(1)
handoff-views-$(1): $$(HANDOFF_VIEWS_$(1))
endef

# $(call handoff_liberty,LEVEL,MODE,CORNER)
define handoff_liberty
	rm -f $@
	VIEW=lib ODB_FILE=$(PROJECT_DIR)/$(HANDOFF_RESULTS_$(1))/6_final.odb MODE=$(2) CORNER=$(3) \
		CORNER_LIBS="$(HANDOFF_LIBS_$(3))" VIEW_SDC=$(HANDOFF_DIR)/$(1)/work/$(2)_views.sdc \
		SPEF_FILE=$(HANDOFF_DIR)/$(1)/ats_checker_$(3).spef VIEW_FILE=$@ \
		$(HANDOFF_SESSION) > $(HANDOFF_DIR)/$(1)/work/lib_$(2)_$(3).log 2>&1 \
		|| { rm -f $@; tail -20 $(HANDOFF_DIR)/$(1)/work/lib_$(2)_$(3).log; exit 1; }
endef

$(foreach level,frozen eco grade compact,$(eval $(call handoff_rules,$(level))))
