# Placement guides

source $::env(DESIGN_DIR)/eco_room.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO room beside the data banks
# A partial blockage keeps global placement at 35% density in the room, so
# that the late change fits there without moving its neighbours. Repair and
# clock buffers bring it to about 24% at the end. Fences of the fill logic,
# the way pairs, the ingress skid or the hold queue each lost timing or
# routing, so the placer keeps its own choice for them.
set room [odb::dbBlockage_create $block {*}[lmap value $::eco_room {expr {round($value * $dbu)}}]]
$room setMaxDensity 35.0
