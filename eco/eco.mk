# ECO level: the patched copy of the RTL, the model and the bench

ECO_DIR := $(PROJECT_DIR)/build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))

.PHONY: eco-src

# The copy is made in a scratch folder and only the files whose content
# changed are moved into build/eco/src, so that their times tell later
# stages what changed.
eco-src:
	@rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new
	@cd $(PROJECT_DIR) && cp -r rtl model tb $(ECO_DIR)/src.new/
	@for patch_file in $(ECO_PATCHES); do \
		echo "applying $$(basename $$patch_file)"; \
		patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_DIR)/src.new < $$patch_file \
			|| { echo "eco-src: $$(basename $$patch_file) does not apply cleanly"; exit 1; }; \
	done
	@if find $(ECO_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep -q .; then \
		echo "eco-src: rejected or offset hunks left in $(ECO_DIR)/src.new"; exit 1; fi
	@mkdir -p $(ECO_SRC)
	@rsync -r --checksum --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new
	@echo "eco-src: $(ECO_SRC) holds the patched RTL, model and bench"

# Register inputs whose cones the ECO copies whole rather than patch: the fill
# event register's input lies on the reset's late path, where a gate in front of
# it would add a stage, so its copy keeps the reset gate last
ECO_COPY_ENDPOINTS := u_regs.fill_q*/D

# Poisoned-fill test on the RTL and netlists of both levels
include $(PROJECT_DIR)/tools/eco_sim.mk
