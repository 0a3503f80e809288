# Pins of the compact derivative
# Each signal pin takes the place that pin_places_compact.tcl gives it on the
# derivative's edges and is fixed, so the pin placer that runs after this
# script leaves it there.

source $::env(DESIGN_DIR)/pin_places_compact.tcl
set pin_places $::compact_pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set placed 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    if {![dict exists $pin_places $name]} {
        error "port $name has no pin in the frozen layout $::env(FROZEN_PLACE_DEF)"
    }
    lassign [dict get $pin_places $name] layer_name x0 y0 x1 y1 x y
    set layer [$tech findLayer $layer_name]
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $pin setPlacementStatus FIRM
    dict unset pin_places $name
    incr placed
}
if {[dict size $pin_places]} {
    error "[dict size $pin_places] frozen pins name no port of the design, such as [lrange [dict keys $pin_places] 0 4]"
}
puts "pins placed along the derivative's edges in the frozen order: $placed"
