# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macro y positions are multiples of 0.048 um, so their M4 pins sit on track.

# Macros by master, in name order, so way pair k is the k-th tag macro
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] [$inst getName]
    }
}
foreach master [dict keys $macros] {
    dict set macros $master [lsort -dictionary [dict get $macros $master]]
}
set tags [dict get $macros fakeram_256x128]
set lines [dict get $macros fakeram_256x64]
set trackers [dict get $macros fakeram_32x46]
set hold_banks [dict get $macros fakeregfile_32x46]
if {[llength $tags] != 4 || [llength $lines] != 8 || [llength $trackers] != 1 || [llength $hold_banks] != 4} {
    error "expected 4 tag, 8 data, 1 tracker and 4 hold queue macros, found [llength $tags], [llength $lines], [llength $trackers], [llength $hold_banks]"
}

# Cache bank
# Four way pairs side by side, flush with the north core edge. In each pair
# the tag macro is mirrored so its pins face east across a 19 um channel
# toward the two stacked data macros, whose pins face west. Pairs abut at
# their backs. The compare and page select logic is placed in the channels.
set tag_width 16.72
set tag_height 84.0
set line_width 16.72
set line_height 42.0
set channel 19.0
set bank_left 22.0
set bank_bottom [expr {$core_top - $tag_height}]
set pair_width [expr {$tag_width + $channel + $line_width}]
foreach tag $tags pair {0 1 2 3} {
    set x [expr {$bank_left + $pair * $pair_width}]
    place_macro -macro_name $tag -location [list $x $bank_bottom] -orientation MY -exact

    # The pair's data macros share the tag macro's instance path above the wrapper
    set prefix [join [lrange [split $tag .] 0 end-2] .]
    set pair_lines [lsearch -all -inline -glob $lines [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $prefix].*]
    if {[llength $pair_lines] != 2} {
        error "way pair $prefix has [llength $pair_lines] data macros"
    }
    # The lower data macro stands 10 M4 tracks below the upper one. Abutted,
    # its M4 obstruction left the upper macro's lowest pin (48 nm above the
    # edge) no legal way out, and the router shorted it.
    set x [expr {$x + $tag_width + $channel}]
    set seam 0.48
    foreach line $pair_lines y [list [expr {$bank_bottom - $seam}] [expr {$bank_bottom + $line_height}]] {
        place_macro -macro_name $line -location [list $x $y] -orientation R0 -exact
    }
}

# Hold queue
# Two facing pairs of register files in the east of the south band, stacked,
# with one 19 um channel between the mirrored west column and the east column.
set bank_width 6.08
set bank_height 16.8
set hold_left 182.0
set hold_bottom 8.016
foreach bank $hold_banks index {0 1 2 3} {
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set x [expr {$hold_left + $column * ($bank_width + $channel)}]
    set y [expr {$hold_bottom + $row * $bank_height}]
    place_macro -macro_name $bank -location [list $x $y] -orientation [expr {$column ? "R0" : "MY"}] -exact
}

# Tracker side state
# West of the overlap table in the south band, mirrored so its pins face the table.
place_macro -macro_name [lindex $trackers 0] -location {40.0 12.0} -orientation MY -exact
