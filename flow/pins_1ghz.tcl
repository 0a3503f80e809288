# Pins at the frozen layout's places
# The grade drops into the released slot, so each signal pin takes its layer,
# shape and place from the frozen level's placed DEF. The pins are fixed, and
# the pin placer that runs after this script leaves them where they are.

source $::env(DESIGN_DIR)/frozen_pins_1ghz.tcl
set frozen_pins $::frozen_pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Every port at its frozen place
set placed 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    if {![dict exists $frozen_pins $name shape] || ![dict exists $frozen_pins $name origin]} {
        error "port $name has no placed pin in $::env(FROZEN_PLACE_DEF)"
    }
    lassign [dict get $frozen_pins $name shape] layer_name x0 y0 x1 y1
    lassign [dict get $frozen_pins $name origin] x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "port $name: layer $layer_name of the frozen pin is not in the technology"
    }
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $pin setPlacementStatus FIRM
    dict unset frozen_pins $name
    incr placed
}

# A frozen pin that names no port of the grade
if {[dict size $frozen_pins]} {
    error "[dict size $frozen_pins] frozen pins name no port of the design, such as [lrange [dict keys $frozen_pins] 0 4]"
}
puts "pins placed at their frozen places: $placed"
