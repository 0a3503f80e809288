# ats_checker_compact layout settings: the released settings, and what the derivative changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Netlist and constraints of the derivative
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(or $(LEVEL_BUILD),build/compact)/synth/ats_checker.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func_compact.sdc

# Floorplan
# Outline A: the frozen width and a core 416 rows tall (112.32 um), so the
# bank keeps its released place and the die is 31,291 um2. Outline B, the
# 2:1 die with 18 um channels and no west strip, was judged against it on
# the first floorplan and is kept for trials (COMPACT_OUTLINE=B).
COMPACT_OUTLINE ?= A
ifeq ($(COMPACT_OUTLINE),B)
export DIE_AREA = 0 0 246.24 123.12
export CORE_AREA = 2.16 2.16 244.08 120.96
export BANK_LEFT = 2.16
export BANK_CHANNEL = 18.0
export STARTING_UTILIZATION = 63.1
else
export DIE_AREA = 0 0 268.272 116.64
export CORE_AREA = 2.16 2.16 266.112 114.48
export BANK_LEFT = 22.0
export BANK_CHANNEL = 19.0
export STARTING_UTILIZATION = 61.2
endif
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros_compact.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn_compact.tcl
export ECO_ROOM_TCL = $(DESIGN_DIR)/eco_room_compact.tcl

# Placement
# Pins keep the frozen layout's edges, layers and order, spread over the
# new edges, so the frozen level's placed DEF is read for them.
export FROZEN_PLACE_DEF = $(PROJECT_DIR)/build/flow/3_place.def
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins_compact.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/placement_guides_compact.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/placement_release_1ghz.tcl
# The placer makes room for wires where global routes would fill 85% of the
# tracks. At the grade's 90% the band under the bank, 41% lower than the
# released one, was left one track over on M4 at a few cells.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
# The derivative keeps its released tree, which meets the skew aim: the SRAM
# chains take their taps freely and the groups are sized in one round.
export SRAM_CHAINS_PER_TAP = 0
export CLOCK_TUNE_ROUNDS = 1
