# Placement guides

source $::env(DESIGN_DIR)/eco_room.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO room beside the data banks
# A partial blockage holds global placement to 35% density in the room, so
# that the late change fits there without moving its neighbours. The placer
# fills it to about 20%, and the fill logic settles beside it. Fences of the
# fill logic, the way pairs, the ingress skid or the hold queue each lost
# timing or routing, so the placer keeps its own choice for them.
set room [odb::dbBlockage_create $block {*}[lmap value $::eco_room {expr {round($value * $dbu)}}]]
$room setMaxDensity 35.0

# Route passages under and over the register files
# Nets that cross the hold queue's register files have only M6 over them, so
# the rows below and above them are kept almost free of cells for M2 and M4.
foreach passage {{180.0 2.16 215.16 8.016} {180.0 41.616 215.16 49.44}} {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $passage {expr {round($value * $dbu)}}]]
    $blockage setMaxDensity 10.0
}

# Register file channel
# The channel between the facing register files holds their pins on M4, and
# nets that cross the group leave M6 there, so other logic is held to 40%.
set channel [odb::dbBlockage_create $block {*}[lmap value {188.08 8.016 207.08 41.616} {expr {round($value * $dbu)}}]]
$channel setMaxDensity 40.0
