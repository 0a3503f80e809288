# Speed grade ats_checker_1ghz: the ECO level's RTL, model and bench with the
# grade's own RTL patch on top

GRADE_DIR := $(PROJECT_DIR)/build/grade
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(ECO_PATCHES) $(PROJECT_DIR)/grade/rtl.patch

.PHONY: grade-src

# As for the ECO level, the copy is made in a scratch folder and only the
# files whose content changed are moved into build/grade/src.
grade-src:
	@rm -rf $(GRADE_DIR)/src.new && mkdir -p $(GRADE_DIR)/src.new
	@cd $(PROJECT_DIR) && cp -r rtl model tb $(GRADE_DIR)/src.new/
	@for patch_file in $(GRADE_PATCHES); do \
		echo "applying $${patch_file#$(PROJECT_DIR)/}"; \
		patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(GRADE_DIR)/src.new < $$patch_file > /dev/null \
			|| { echo "grade-src: $${patch_file#$(PROJECT_DIR)/} does not apply cleanly"; exit 1; }; \
	done
	@if find $(GRADE_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep -q .; then \
		echo "grade-src: rejected hunks left in $(GRADE_DIR)/src.new"; exit 1; fi
	@mkdir -p $(GRADE_SRC)
	@rsync -r --checksum --delete $(GRADE_DIR)/src.new/ $(GRADE_SRC)/
	@rm -rf $(GRADE_DIR)/src.new
	@echo "grade-src: $(GRADE_SRC) holds the grade's RTL, model and bench"

# The grade's own layout settings and scripts, by the stage that first reads them
GRADE_FLOORPLAN_INPUTS := flow/config_1ghz.mk flow/macros_1ghz.tcl flow/pdn_1ghz.tcl
GRADE_PLACE_INPUTS := flow/config_1ghz.mk flow/frozen_pins_1ghz.tcl flow/pins_1ghz.tcl build/flow/3_place.def \
	flow/placement_guides_1ghz.tcl flow/placement_release_1ghz.tcl
GRADE_CTS_INPUTS := flow/config_1ghz.mk
GRADE_ROUTE_INPUTS := flow/config_1ghz.mk
GRADE_FINISH_INPUTS := flow/config_1ghz.mk
