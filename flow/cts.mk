# Clock tree settings

# The tree is built with the SRAM clock pins taken off, and timing is
# repaired only after they are back on the register tree and the port
# delays follow the tree.
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R

# SRAM clock chains on one tap at most (0 for no limit)
export SRAM_CHAINS_PER_TAP = 2
