# Power grid of the 1.0 GHz grade: the released grid

source $::env(DESIGN_DIR)/pdn.tcl
