# Speed grade ats_checker_1ghz: synthesis, layout and the equivalence check
# with the same rules as the frozen level, in build/grade, from the grade's
# RTL copy, constraints and layout settings.
#
# Each grade-STAGE target runs make STAGE again with the level's variables,
# so that every stage keeps its own content hash in build/grade.

GRADE_STAGES := synth floorplan place cts route finish layout eqcheck equivalence

# The grade's constraints and settings read the released files, which count
# among the inputs of every stage too. grade/grade.mk lists the grade's own
# layout scripts by stage (GRADE_FLOORPLAN_INPUTS and so on).
# A trial of other settings can build in another folder (GRADE_BUILD).
GRADE_BUILD ?= build/grade

GRADE_LEVEL = LEVEL_BUILD=$(GRADE_BUILD) \
	LEVEL_FLOW_CONFIG=flow/config_1ghz.mk \
	LEVEL_FUNC_SDC=constraints/func_1ghz.sdc \
	LEVEL_SDC_INPUTS=constraints/func.sdc \
	DESIGN_JSON=$(PROJECT_DIR)/grade/design.json \
	'LEVEL_FLOORPLAN_INPUTS=constraints/func.sdc flow/config.mk $(GRADE_FLOORPLAN_INPUTS)' \
	'LEVEL_PLACE_INPUTS=constraints/func.sdc flow/config.mk $(GRADE_PLACE_INPUTS)' \
	'LEVEL_CTS_INPUTS=constraints/func.sdc flow/config.mk $(GRADE_CTS_INPUTS)' \
	'LEVEL_ROUTE_INPUTS=constraints/func.sdc flow/config.mk $(GRADE_ROUTE_INPUTS)' \
	'LEVEL_FINISH_INPUTS=constraints/func.sdc flow/config.mk $(GRADE_FINISH_INPUTS)'

.PHONY: $(addprefix grade-,$(GRADE_STAGES))
$(addprefix grade-,$(GRADE_STAGES)): grade-src
	$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) $(GRADE_LEVEL)

# The grade's pins take the frozen layout's places, read from its placed DEF
$(addprefix grade-,place cts route finish layout eqcheck equivalence): place
