# The compact level's ECO room cut to 36 um wide, under the frozen room's free row area
set ::eco_room {134.0 2.16 170.0 28.0}
