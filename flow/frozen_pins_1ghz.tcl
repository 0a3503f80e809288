# Pins of the frozen layout
# Reads the PINS section of the frozen level's placed DEF into ::frozen_pins,
# which maps each signal port to its layer, its shape around the pin's origin
# and that origin, all in database units. Power pins are left to the grid.

set frozen_def $::env(FROZEN_PLACE_DEF)
if {![file readable $frozen_def]} {
    error "frozen placed DEF $frozen_def is missing, so the pins have no places"
}

set def [open $frozen_def]
set in_pins 0
set special 0
set ::frozen_pins {}
while {[gets $def line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {!$in_pins} {
        set in_pins [expr {[lindex $words 0] eq "PINS"}]
        continue
    }
    if {[lrange $words 0 1] eq {END PINS}} break
    if {[lindex $words 0] eq "-"} {
        set name [lindex $words 1]
        set special [expr {"SPECIAL" in $words}]
        continue
    }
    if {[lindex $words 0] ne "+" || $special} continue
    switch -- [lindex $words 1] {
        LAYER {
            lassign [lmap index {2 4 5 8 9} {lindex $words $index}] layer x0 y0 x1 y1
            dict set ::frozen_pins $name shape [list $layer $x0 $y0 $x1 $y1]
        }
        PLACED - FIXED {
            dict set ::frozen_pins $name origin [lmap index {3 4} {lindex $words $index}]
        }
    }
}
close $def
if {![dict size $::frozen_pins]} {
    error "no signal pins in the PINS section of $frozen_def"
}
if {[[ord::get_db_block] getDbUnitsPerMicron] != 1000} {
    error "the frozen DEF is in nm, the design has [[ord::get_db_block] getDbUnitsPerMicron] units per um"
}
