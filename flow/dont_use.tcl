# The floorplan step repairs timing before any later step sets the flow's
# dont_use list, and it would size flops past DFFHQNx1.
set_dont_use $::env(DONT_USE_CELLS)
