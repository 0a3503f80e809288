# Placement guides of the 1.0 GHz grade

# Released guides
# The ECO room stays. The released passages and channel guard the register
# files' released place, which the grade moves, so they are taken off.
source $::env(DESIGN_DIR)/placement_guides.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set room_box [lmap value $::eco_room {expr {round($value * $dbu)}}]
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} continue
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $room_box} {
        incr partial
    } else {
        odb::dbBlockage_destroy $blockage
    }
}
if {$partial != 1} {
    error "expected one partial blockage on the ECO room, found $partial"
}

# Only the registers that start or end a stage are held, each group in a box
# of its own where the data flow puts it, and the placer lays the logic
# between them. A box keeps every other cell out, repair buffers included, so
# no whole unit is fenced. Way pairs fenced in their channels left the install
# write data no room for its buffers on the way to the tag macros.
proc stage_registers {unit names} {
    set cells {}
    foreach register $names {
        set prefix $unit.$register
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
                lappend cells $inst
                incr found
            }
        }
        if {!$found} {
            error "no registers $prefix* in the netlist"
        }
    }
    return $cells
}

proc hold_in_box {name cells box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    lassign $box x0 y0 x1 y1
    puts [format "%s: %d registers in x %.2f to %.2f, y %.2f to %.2f um" $name [llength $cells] $x0 $x1 $y0 $y1]
}

proc macro_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name not found"
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

# Boxes keep clear of the macros by their 2 um halo
set halo 2.0

# Ingress skid at the tl_rx pins
# Both entries sit in the west corner beside the pins' span, so tl_rx reaches
# them in a few microns. The lookup slot and the set index are a full cycle
# from there. The pins are placed after the first placement, so their span
# is read from the frozen layout, whose places they take. At 14 um wide the
# box is about half full.
source $::env(DESIGN_DIR)/frozen_pins_1ghz.tcl
set pin_top -Inf
dict for {name pin} $::frozen_pins {
    if {![string match tl_rx* $name]} continue
    lassign [dict get $pin shape] layer x0 y0 x1 y1
    set pin_top [expr {max($pin_top, ([lindex [dict get $pin origin] 1] + $y1) / double($dbu))}]
}
if {$pin_top == -Inf} {
    error "no tl_rx pins in the frozen layout"
}
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
hold_in_box ingress_skid [stage_registers u_ingress {entry_ valid_ wait_}] \
    [list $core_left $core_bottom [expr {$core_left + 14.0}] [expr {$pin_top + 1.6}]]

# S2 key of each way pair, down the middle of its channel
# The key and the one-hot page select are loaded in S1 beside the pair's
# macros, so the compare and the page select of S2 stay in the channel.
set bank_bottom Inf
set bank_left Inf
set bank_right -Inf
for {set pair 0} {$pair < 4} {incr pair} {
    lassign [macro_box "g_pair\\\[$pair\\\].u_way_pair.u_tag.u_ram"] tag_x0 tag_y0 tag_x1 tag_y1
    lassign [macro_box "g_pair\\\[$pair\\\].u_way_pair.u_line_1.u_ram"] line_x0 line_y0 line_x1 line_y1
    lassign [macro_box "g_pair\\\[$pair\\\].u_way_pair.u_line_0.u_ram"] low_x0 low_y0 low_x1 low_y1
    set bank_bottom [expr {min($bank_bottom, $tag_y0, $low_y0)}]
    set bank_left [expr {min($bank_left, $tag_x0)}]
    set bank_right [expr {max($bank_right, $line_x1)}]
    set middle [expr {($tag_x1 + $line_x0) / 2.0}]
    hold_in_box pair_key_$pair [stage_registers "g_pair\\\[$pair\\\].u_way_pair" {s2_}] \
        [list [expr {$middle - 2.0}] [expr {$tag_y0 + $halo}] [expr {$middle + 2.0}] [expr {$tag_y1 - $halo}]]
}

# Merge and hold decision under the middle of the bank
# The eight ways' hits and permission bits come down from the channels, and
# the overlap and ordering results come up from the south band, so the S3
# verdict registers sit at the top of the band, halfway across the bank.
set middle [expr {($bank_left + $bank_right) / 2.0}]
hold_in_box decision [stage_registers u_lookup {s3_order_hold s3_held s3_fill s3_denied s3_lookup s3_hit}] \
    [list [expr {$middle - 8.0}] [expr {$bank_bottom - $halo - 4.0}] [expr {$middle + 8.0}] [expr {$bank_bottom - $halo}]]

# Hold queue register files
set files {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        lappend files [macro_box [$inst getName]]
    }
}
if {[llength $files] != 4} {
    error "expected 4 hold queue register files, found [llength $files]"
}
set files_left [tcl::mathfunc::min {*}[lmap box $files {lindex $box 0}]]
set files_right [tcl::mathfunc::max {*}[lmap box $files {lindex $box 2}]]
set files_bottom [tcl::mathfunc::min {*}[lmap box $files {lindex $box 1}]]
set files_top [tcl::mathfunc::max {*}[lmap box $files {lindex $box 3}]]
set channel_left [tcl::mathfunc::min {*}[lmap box $files {expr {[lindex $box 2] < $files_right ? [lindex $box 2] : Inf}}]]
set channel_right [tcl::mathfunc::max {*}[lmap box $files {expr {[lindex $box 0] > $files_left ? [lindex $box 0] : -Inf}}]]

# Route passages under and over the register files
# Wires from the channel leave round the ends of the columns, where M2 and
# M4 are free, so the rows just below and above them are kept almost empty.
foreach passage [list [list $files_left [expr {$files_bottom - 6.0}] $files_right $files_bottom] \
        [list $files_left $files_top $files_right [expr {$files_top + 6.0}]]] {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $passage {expr {round($value * $dbu)}}]]
    $blockage setMaxDensity 10.0
}

# Register file channel
# The channel holds the files' pins on M4, so other logic is held to 40%.
set blockage [odb::dbBlockage_create $block {*}[lmap value [list $channel_left $files_bottom $channel_right $files_top] {expr {round($value * $dbu)}}]]
$blockage setMaxDensity 40.0

# Hold queue allocation
# The entry pointer and free count drive the files' write addresses, so they
# sit in the channel, at the foot of the files' pins.
hold_in_box allocation [stage_registers u_hold_queue {allocation_entry last_allocation free_count}] \
    [list [expr {$channel_left + $halo}] [expr {$files_bottom + $halo}] [expr {$channel_right - $halo}] [expr {$files_bottom + $halo + 6.0}]]
