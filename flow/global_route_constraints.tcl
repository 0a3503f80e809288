# Constraints read again before the repairs at global route
# The port delays count from the register nearest the mean clock arrival,
# and that register moves as cells are placed and resized after the tree.
# Reading the constraints again picks it anew, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# M6 reserve
# M6 carries no cell pins and is the only horizontal layer over the macros,
# so it keeps a tenth of its tracks in reserve rather than a quarter. Set
# here, the placer's own estimates keep the floorplan's 0.25.
set_global_routing_layer_adjustment M6 0.10
