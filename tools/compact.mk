# Compact derivative ats_checker_compact: synthesis, layout and the
# equivalence check with the same rules as the other levels, in
# build/compact, from the derivative's RTL copy, constraints and settings.
#
# Each compact-STAGE target runs make STAGE again with the level's
# variables, so that every stage keeps its own content hash in build/compact.
# compact/compact.mk lists the derivative's own layout scripts by stage.
# A trial of other settings can build in another folder (COMPACT_BUILD), and
# COMPACT_OUTLINE=B builds the 2:1 outline that was judged against outline A.

COMPACT_STAGES := synth floorplan place cts route finish layout eqcheck equivalence
COMPACT_BUILD ?= build/compact
COMPACT_OUTLINE ?= A

COMPACT_LEVEL = LEVEL_BUILD=$(COMPACT_BUILD) \
	LEVEL_FLOW_CONFIG=flow/config_compact.mk \
	LEVEL_FUNC_SDC=constraints/func_compact.sdc \
	LEVEL_SDC_INPUTS=constraints/func.sdc \
	DESIGN_JSON=$(PROJECT_DIR)/compact/design.json \
	COMPACT_OUTLINE=$(COMPACT_OUTLINE) \
	'LEVEL_FLOORPLAN_INPUTS=constraints/func.sdc flow/config.mk $(COMPACT_FLOORPLAN_INPUTS)' \
	'LEVEL_PLACE_INPUTS=constraints/func.sdc flow/config.mk $(COMPACT_PLACE_INPUTS)' \
	'LEVEL_CTS_INPUTS=constraints/func.sdc flow/config.mk $(COMPACT_CTS_INPUTS)' \
	'LEVEL_ROUTE_INPUTS=constraints/func.sdc flow/config.mk $(COMPACT_ROUTE_INPUTS)' \
	'LEVEL_FINISH_INPUTS=constraints/func.sdc flow/config.mk $(COMPACT_FINISH_INPUTS)'

.PHONY: $(addprefix compact-,$(COMPACT_STAGES))
$(addprefix compact-,$(COMPACT_STAGES)): compact-src
	$(MAKE) --no-print-directory $(patsubst compact-%,%,$@) $(COMPACT_LEVEL)

# The derivative's pins take the frozen layout's edges and order, read from its placed DEF
$(addprefix compact-,place cts route finish layout eqcheck equivalence): place
