# Compact derivative ats_checker_compact: the 1.0 GHz grade's RTL, model and
# bench as they stand, laid out in a smaller outline at the released clock

COMPACT_DIR := $(PROJECT_DIR)/build/compact
COMPACT_SRC := $(COMPACT_DIR)/src

.PHONY: compact-src

# The derivative changes no RTL, so its copy is the grade's, moved in by
# content so that an unchanged file keeps its place in every stage's hash.
compact-src: grade-src
	@mkdir -p $(COMPACT_SRC)
	@rsync -r --checksum --delete $(GRADE_SRC)/ $(COMPACT_SRC)/
	@echo "compact-src: $(COMPACT_SRC) holds the grade's RTL, model and bench"

# The derivative's own layout settings and scripts, by the stage that first reads them
COMPACT_FLOORPLAN_INPUTS := flow/config_compact.mk flow/macros_compact.tcl flow/pdn_compact.tcl \
	flow/eco_room_compact.tcl
COMPACT_PLACE_INPUTS := flow/config_compact.mk flow/frozen_pins_1ghz.tcl flow/pin_places_compact.tcl \
	flow/pins_compact.tcl build/flow/3_place.def flow/placement_guides_compact.tcl \
	flow/placement_release_1ghz.tcl flow/eco_room_compact.tcl
COMPACT_CTS_INPUTS := flow/config_compact.mk
COMPACT_ROUTE_INPUTS := flow/config_compact.mk
COMPACT_FINISH_INPUTS := flow/config_compact.mk
