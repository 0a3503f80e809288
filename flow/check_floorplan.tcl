# Floorplan checks: macros and supplies

set block [ord::get_db_block]
set core [$block getCoreArea]

# Macros are placed R0 or MY, on the manufacturing grid, inside the core and clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend faults "$name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "$name is [$inst getOrient], not R0 or MY"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name reaches outside the core"
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
}

# Supplies
# Every supply pin is on its net, and each net's grid is joined to every pin.
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$pin getMTerm] getName] is not connected"
        }
    }
}
if {[llength $faults]} {
    error "unconnected supply pins:\n[join [lrange $faults 0 19] \n]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_grid_$net.rpt
}
