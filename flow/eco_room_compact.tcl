# ECO room of the compact derivative in um (x0 y0 x1 y1): the band under way
# pair 2's channel and data macros, 56 um wide, up to the rows that the
# bank's halo ends
set ::eco_room {134.0 2.16 190.0 28.0}
