# Constraints read again before the repairs at global route
# The port delays count from the register nearest the mean clock arrival,
# and that register moves as cells are placed and resized after the tree.
# Reading the constraints again picks it anew, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
