# ats_checker_1ghz layout settings: the released settings, and what the grade changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Netlist and constraints of the grade
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(or $(LEVEL_BUILD),build/grade)/synth/ats_checker.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func_1ghz.sdc

# Floorplan
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros_1ghz.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn_1ghz.tcl

# Placement
# Pins stand where the frozen layout has them, so the grade fits the
# released slot. They are read from the frozen level's placed DEF.
export FROZEN_PLACE_DEF = $(PROJECT_DIR)/build/flow/3_place.def
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins_1ghz.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/placement_guides_1ghz.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/placement_release_1ghz.tcl
# The placer makes room for wires where global routes would fill 90% of the
# tracks, not 100%, because the edges of the register files end up one or
# two tracks over at 100%.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# Clock tree
# The grade's tree is built of LVT buffers. With the released RVT ones its
# insertion was 350 ps against the 320 ps aimed at, and LVT takes it to
# about 280 ps, with the skew still under its 40 ps aim.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
# The grade keeps its released tree, which meets the skew aim: the SRAM
# chains take their taps freely and the groups are sized in one round.
export SRAM_CHAINS_PER_TAP = 0
export CLOCK_TUNE_ROUNDS = 1
