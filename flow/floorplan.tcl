# Floorplan additions: keep-out and scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Keep-out for the process and thermal monitor
# The corner takes no cells (placement blockage) and no signal routing on
# M1 to M5 (routing obstructions, reaching out to the die edge).
set keepout [list [expr {[$core xMax] - round($::env(KEEPOUT_WIDTH) * $dbu)}] \
                  [expr {[$core yMax] - round($::env(KEEPOUT_HEIGHT) * $dbu)}] \
                  [$core xMax] [$core yMax]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [lindex $keepout 0] [lindex $keepout 1] [$die xMax] [$die yMax]
}

# Rows end at the keep-out, so no tap or end cap is placed inside it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} continue
    set site [$row getSite]
    set sites [expr {([lindex $keepout 0] - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

source $::env(DESIGN_DIR)/scan_swap.tcl
