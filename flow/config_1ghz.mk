# ats_checker_1ghz layout settings: the released settings, and what the grade changes

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Netlist and constraints of the grade
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(or $(LEVEL_BUILD),build/grade)/synth/ats_checker.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func_1ghz.sdc

# Floorplan
export PDN_TCL = $(DESIGN_DIR)/pdn_1ghz.tcl
