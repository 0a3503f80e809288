# Macro placement of the compact derivative: the released bank in a lower
# core, the hold queue's register files in the east strip under the
# keep-out, and the tracker's side RAM in the band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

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
# As released: four way pairs flush with the north core edge, each a
# mirrored tag macro, a channel and two stacked data macros, pairs abutting
# at their backs. The channel and the bank's west edge come from the
# outline's settings. A channel under 18 um leaves rows under 14 um inside
# the halos, which get no taps.
set tag_width 16.72
set tag_height 84.0
set line_width 16.72
set line_height 42.0
set halo 2.0
set channel $::env(BANK_CHANNEL)
set bank_left $::env(BANK_LEFT)
if {$channel < 18.0} {
    error "channel of $channel um leaves rows under 14 um inside the halos"
}
set bank_bottom [expr {$core_top - $tag_height}]
set pair_width [expr {$tag_width + $channel + $line_width}]
set seam 0.48
foreach tag $tags pair {0 1 2 3} {
    set x [expr {$bank_left + $pair * $pair_width}]
    place_macro -macro_name $tag -location [list $x $bank_bottom] -orientation MY -exact

    set prefix [join [lrange [split $tag .] 0 end-2] .]
    set pair_lines [lsearch -all -inline -glob $lines [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $prefix].*]
    if {[llength $pair_lines] != 2} {
        error "way pair $prefix has [llength $pair_lines] data macros"
    }
    # The lower data macro stands 10 M4 tracks below the upper one, as released
    set x [expr {$x + $tag_width + $channel}]
    foreach line $pair_lines y [list [expr {$bank_bottom - $seam}] [expr {$bank_bottom + $line_height}]] {
        place_macro -macro_name $line -location [list $x $y] -orientation R0 -exact
    }
}
set bank_right [expr {$bank_left + 4 * $pair_width}]

# Hold queue
# The facing pair of columns stands between the bank and the east core
# edge, as in the 1.0 GHz grade, with its top at the keep-out. Every east
# pin is placed below the columns, so no pin net crosses them.
set bank_width 6.08
set bank_height 16.8
set keepout_bottom [expr {$core_top - $::env(KEEPOUT_HEIGHT)}]
set hold_bottom [expr {$keepout_bottom - 2 * $bank_height}]
set hold_bottom [expr {floor($hold_bottom / 0.048) * 0.048}]
set east_left [expr {$core_right - $bank_width}]
set west_left [expr {$east_left - $channel - $bank_width}]
if {$west_left < $bank_right + $halo} {
    error "the hold queue's west column at x $west_left um is within the halo of the bank, whose east edge is at $bank_right um"
}
foreach bank $hold_banks index {0 1 2 3} {
    set column [expr {$index % 2}]
    set row [expr {$index / 2}]
    set x [expr {$column ? $east_left : $west_left}]
    set y [expr {$hold_bottom + $row * $bank_height}]
    place_macro -macro_name $bank -location [list $x $y] -orientation [expr {$column ? "R0" : "MY"}] -exact
}
puts [format "hold queue register files: x %.2f to %.2f um, y %.3f to %.3f um" \
    $west_left $core_right $hold_bottom [expr {$hold_bottom + 2 * $bank_height}]]

# Tracker side state
# In the band west of the overlap table at the released height, mirrored so
# its pins face the table.
set tracker_x [expr {$bank_left + 18.0}]
place_macro -macro_name [lindex $trackers 0] -location [list $tracker_x 12.0] -orientation MY -exact
