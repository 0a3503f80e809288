# Placement guides of the compact derivative

source $::env(ECO_ROOM_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ECO room beside the data banks
# A partial blockage holds global placement to 35% density in the room, as
# in the released levels, so the late change's room stays below 50%.
set room [odb::dbBlockage_create $block {*}[lmap value $::eco_room {expr {round($value * $dbu)}}]]
$room setMaxDensity 35.0

# Stage registers in boxes
# As in the 1.0 GHz grade, only the registers that start or end a stage are
# held, each group in a box where the data flow puts it, and the placer lays
# the logic between them. The boxes guide global placement alone.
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

set halo 2.0
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Ingress skid at the tl_rx pins
# The pins are placed after the first placement, so their span is read from
# the places that the pin script will give them.
source $::env(DESIGN_DIR)/pin_places_compact.tcl
set pin_top -Inf
dict for {name pin} $::compact_pins {
    if {![string match tl_rx* $name]} continue
    lassign $pin layer x0 y0 x1 y1 x y
    set pin_top [expr {max($pin_top, ($y + $y1) / double($dbu))}]
}
if {$pin_top == -Inf} {
    error "no tl_rx pins among the derivative's pins"
}
hold_in_box ingress_skid [stage_registers u_ingress {entry_ valid_ wait_}] \
    [list $core_left $core_bottom [expr {$core_left + 14.0}] [expr {$pin_top + 1.6}]]

# S2 key of each way pair, down the middle of its channel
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

# Route passage under the register files
# Wires from the files' channel leave round the foot of the columns, where
# M2 and M4 are free, so the rows just below them are kept almost empty.
# The keep-out stands above them.
set passage [list $files_left [expr {$files_bottom - 6.0}] $files_right $files_bottom]
set blockage [odb::dbBlockage_create $block {*}[lmap value $passage {expr {round($value * $dbu)}}]]
$blockage setMaxDensity 10.0

# Register file channel
# The channel holds the files' pins on M4, so other logic is held to 40%.
set blockage [odb::dbBlockage_create $block {*}[lmap value [list $channel_left $files_bottom $channel_right $files_top] {expr {round($value * $dbu)}}]]
$blockage setMaxDensity 40.0

# Hold queue allocation at the foot of the files' pins
hold_in_box allocation [stage_registers u_hold_queue {allocation_entry last_allocation free_count}] \
    [list [expr {$channel_left + $halo}] [expr {$files_bottom + $halo}] [expr {$channel_right - $halo}] [expr {$files_bottom + $halo + 6.0}]]
