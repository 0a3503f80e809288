# ECO room in um (x0 y0 x1 y1): below way pair 2's channel and data macros, west of the hold queue
set ::eco_room {140.0 14.0 180.0 49.44}
