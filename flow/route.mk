# Routing settings

# Antenna repair after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The port delays follow the tree as it stands at global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_constraints.tcl

# The SRAM clock chains are tuned on the extracted wires after detailed routing
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/clock_tune.tcl

# Rounds of clock group sizing on the routed wires
export CLOCK_TUNE_ROUNDS = 2
