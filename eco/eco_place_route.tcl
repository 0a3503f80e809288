# ECO on the frozen routed database: cone copy, placement in the ECO room, incremental routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(ECO_REPORT) w]

proc elapsed {step} {
    global report start
    set now [clock seconds]
    puts $report [format "%-28s %5d s" $step [expr {$now - $start}]]
    flush $report
    set start $now
}
set start [clock seconds]

proc timing_figures {label} {
    global report
    foreach corner [sta::corners] {
        set name [$corner name]
        puts $report [format "%-28s %-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" $label $name \
            [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] [worst_slack -min -corner $name]]
    }
    flush $report
}

# Frozen state, for the moved and rewired nets
set frozen_master {}
set frozen_place {}
foreach inst [$block getInsts] {
    dict set frozen_master [$inst getName] [[$inst getMaster] getName]
    dict set frozen_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set frozen_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set frozen_pins [$net getName] [net_pins $net]
    }
}

estimate_parasitics -global_routing
timing_figures "frozen, estimated"
set frozen_setup [worst_slack -max]

remove_fillers
global_route -start_incremental
elapsed "load"

# Cone copy
source $::env(ECO_CONE_COPY)

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: net $name is not in the layout"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: cell $name is not in the layout"
    }
    return $inst
}

set new_cells {}
set new_flops {}
foreach row $eco_cells {
    lassign $row name master_name kind
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "ECO: cell $name exists already"
    }
    lappend new_cells $inst
    if {$kind eq "flop"} {
        lappend new_flops $inst
    }
}
foreach row $eco_nets {
    odb::dbNet_create $block [lindex $row 0]
}
foreach row $eco_connections {
    lassign $row name pin net
    [[find_inst $name] findITerm $pin] connect [find_net $net]
}

# Rewired pins: the nets that lose a load are swept afterwards
set released {}
foreach row $eco_reconnect {
    lassign $row name pin net
    set iterm [[find_inst $name] findITerm $pin]
    lappend released [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $net]
}

# A changed output keeps its port net and takes a new buffer from the patched logic
foreach row $eco_ports {
    lassign $row port net
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            lappend released $port_net
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "eco_port_[llength $new_cells]"]
    [$buffer findITerm A] connect [find_net $net]
    [$buffer findITerm Y] connect $port_net
    lappend new_cells $buffer
}

# Removed registers leave their scan chain closed behind them
foreach row $eco_removed {
    set inst [find_inst [lindex $row 0]]
    set scan_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                $iterm disconnect
                $iterm connect $scan_in
            }
        }
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $scan_in
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend released [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}

# Dead logic: gates whose outputs no longer drive anything, back along the released nets
set released [lmap net $released {expr {$net eq "NULL" ? [continue] : [$net getName]}}]
set swept 0
while {[llength $released] > 0} {
    set next {}
    foreach name [lsort -unique $released] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} continue
        if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set used 0
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
                    set used 1
                }
            }
            if {$used} continue
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend next [[$pin getNet] getName]
                }
            }
            odb::dbInst_destroy $inst
            incr swept
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set released $next
}
puts $report "new cells: [llength $new_cells] ([llength $new_flops] flops)"
puts $report "removed registers: [llength $eco_removed]"
puts $report "dead gates swept: $swept"
elapsed "cone copy"

# Placement
# A new cell starts at the mean of the cells that it connects to, found again over a few
# passes as its new neighbours settle, and is legalised into the nearest free sites. The
# fill unit's new logic lands in the ECO room beside the data banks, which is kept below
# half full for it. Cells of the register read mux belong beside the register port, and
# go there: the room lies 100 um away.
foreach pass {1 2 3 4 5 6} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "UNPLACED"} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setPlacementStatus PLACED
    }
}

# Only new and resized cells move: every other placed cell is locked around the steps
# that legalise (the tree builder legalises its buffers too)
proc lock_frozen {} {
    global block frozen_master
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $frozen_master $name] && [dict get $frozen_master $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc legalise {} {
    set locked [lock_frozen]
    detailed_placement
    unlock $locked
}
legalise

# ECO room: the floorplan's box (x0 y0 x1 y1, um) where it has one
if {[file exists $::env(DESIGN_DIR)/eco_room.tcl]} {
    source $::env(DESIGN_DIR)/eco_room.tcl
    set room $::eco_room
} else {
    set room $::env(ECO_ROOM)
}
lassign [lmap value $room {expr {round($value * $dbu)}}] room_x0 room_y0 room_x1 room_y1
set in_room 0
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    if {$x >= $room_x0 && $x < $room_x1 && $y >= $room_y0 && $y < $room_y1} {
        incr in_room
    }
}
puts $report "new cells in the ECO room: $in_room of [llength $new_cells]"
elapsed "placement"

# Clock and scan hook-up of the new cells, by location
proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] ox oy
    return [expr {abs($x - $ox) + abs($y - $oy)}]
}

proc nearest_net {inst names} {
    set best ""
    set best_distance inf
    foreach name $names {
        set net [find_net $name]
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst} continue
            set gap [distance $inst $other]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    return $best
}

foreach row [concat $eco_clocks $eco_reconnect_clocks] {
    lassign $row name pin names
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [nearest_net $inst $names]
}

# Chained flops of the layout whose QN feeds the next SI or a scan_out port directly
set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend links [list $inst $iterm]
        }
    }
    foreach bterm [$output getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend links [list $inst $bterm]
        }
    }
}

# Chains of the layout, traced from each scan_in port through the buffers and
# inverters that repair put between a QN and the next SI
proc next_in_chain {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return {}
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV|CKINVDC)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}

set chain_of [dict create]
set chain_lengths {}
set scan_inputs [lsort [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
}]]
foreach name $scan_inputs {
    set chain [llength $chain_lengths]
    set length 0
    set flop [next_in_chain [[$block findBTerm $name] getNet]]
    while {$flop ne "" && $length <= [llength $frozen_master]} {
        dict set chain_of $flop $chain
        incr length
        set flop [next_in_chain [[$flop findITerm QN] getNet]]
    }
    lappend chain_lengths $length
}

# Each chain takes new flops until the chains differ by one at most: the
# longest chains before the ECO take the floor of the mean, the others its
# ceiling, so the load time grows as little as it can
set total [expr {[tcl::mathop::+ {*}$chain_lengths] + [llength $new_flops]}]
set chains [llength $chain_lengths]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set room_left [lrepeat $chains 0]
foreach chain [lsort -integer -increasing -indices $chain_lengths] {
    set target [expr {$base + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} {
        incr extra -1
    }
    lset room_left $chain [expr {$target - [lindex $chain_lengths $chain]}]
}
puts $report "scan chains before the ECO: $chain_lengths, new flops for each: $room_left"

# Each new flop joins its chain after the nearest chained flop of a chain with
# room left, and takes that flop's scan enable
set new_enable_loads [dict create]
foreach flop $new_flops {
    set best ""
    set best_distance inf
    foreach link $links {
        set previous [lindex $link 0]
        if {![dict exists $chain_of $previous]} continue
        if {[lindex $room_left [dict get $chain_of $previous]] <= 0} continue
        set gap [distance $flop $previous]
        if {$gap < $best_distance} {
            set best $link
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "no chain with room left for [$flop getName]"
    }
    lassign $best previous successor
    set chain [dict get $chain_of $previous]
    lset room_left $chain [expr {[lindex $room_left $chain] - 1}]
    dict set chain_of $flop $chain
    [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
    dict lappend new_enable_loads [[$previous findITerm SE] getNet] [$flop findITerm SE]
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $output
    }
    $successor disconnect
    $successor connect $output
    set index [lsearch -exact -index 0 $links $previous]
    set links [lreplace $links $index $index [list $previous [$flop findITerm SI]]]
    lappend links [list $flop $successor]
}
puts $report "new flops stitched into the scan chains: [llength $new_flops]"

# The copied logic ties a new clock gate's test enable to the scan_en port
# itself. It takes the buffered test enable of the nearest frozen clock gate
# instead, so that the port keeps its buffer and the shift mode times the pin
# behind the tree as it does the frozen gates.
set scan_port_net [[$block findBTerm scan_en] getNet]
set frozen_gates [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] && $inst ni $new_cells ? $inst : [continue]}
}]
foreach inst $new_cells {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_port_net} continue
    set best ""
    set best_distance inf
    foreach gate $frozen_gates {
        set net [[$gate findITerm SE] getNet]
        if {$net eq "NULL" || $net eq $scan_port_net} continue
        set gap [distance $inst $gate]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "no buffered test enable for the new clock gate [$inst getName]"
    }
    $test_enable disconnect
    $test_enable connect $best
    puts $report "clock gate [$inst getName]: test enable on [$best getName]"
}

# A new clock gate gets a small tree of its own below it
set gated {}
foreach inst $new_cells {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
        dict set gated $inst [list [$net getName] $sinks]
    }
}
if {[dict size $gated] > 0} {
    set locked [lock_frozen]
    clock_tree_synthesis -clk_nets [lmap {inst entry} $gated {lindex $entry 0}] -buf_list $::env(CTS_BUF_LIST)
    unlock $locked
    set_propagated_clock [all_clocks]
    puts $report "clock trees below new clock gates: [dict size $gated]"
}

# Such a branch comes later than the registers around it by the depth of its own
# tree, so its gate moves up the clock tree a buffer at a time, until its registers
# are clocked no later than the median register of the layout
proc median_arrival {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

if {[dict size $gated] > 0} {
    estimate_parasitics -placement
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
            lappend registers [get_pins "[$inst getName]/CLK"]
        }
    }
    set median [median_arrival $registers]
    dict for {gate entry} $gated {
        set pins [lmap name [lindex $entry 1] {get_pins "$name/CLK"}]
        set steps 0
        set clock_pin [$gate findITerm CLK]
        while {[set before [median_arrival $pins]] > $median} {
            set driver [[$clock_pin getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
            set previous [$clock_pin getNet]
            set previous_arrival $before
            set parent [[[$driver getInst] findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $parent
            estimate_parasitics -placement
            incr steps
        }
        # The last step up stands only if it took the registers nearer the median
        if {$steps > 0 && $median - [median_arrival $pins] > $previous_arrival - $median} {
            $clock_pin disconnect
            $clock_pin connect $previous
            estimate_parasitics -placement
            incr steps -1
        }
        puts $report [format "clock gate %s: %d buffers up the tree, registers at %.1f ps against a median of %.1f ps" \
            [$gate getName] $steps [median_arrival $pins] $median]
    }
}
elapsed "clock and scan"

# New loads on the reset input's buffer tree. The cone copy takes whichever net of the tree
# carries the reset's value, and a new load there slows the tree's late paths into frozen
# registers, which the repair may not touch. Each such pin moves to the tree net of the same
# polarity, within 40 um of the cell, whose driver has the most setup slack.
proc input_tree {port} {
    set root [[ord::get_db_block] findNet $port]
    set tree [dict create $root 0]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set parity [dict get $tree $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $master]} continue
            foreach out [$inst getITerms] {
                set next [$out getNet]
                if {![$out isOutputSignal] || $next eq "NULL" || [dict exists $tree $next]} continue
                dict set tree $next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
                lappend queue $next
            }
        }
    }
    return $tree
}

proc driver_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[catch {get_property [get_pins $name] slack_max} slack]} {
                return -1e9
            }
            return $slack
        }
    }
    return -1e9
}

proc net_distance {inst net} {
    lassign [$inst getLocation] x y
    set best 1e12
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] ox oy
        set best [expr {min($best, abs($x - $ox) + abs($y - $oy))}]
    }
    return $best
}

estimate_parasitics -placement
set reset_tree [input_tree rst_n]
set reset_root [$block findNet rst_n]
set reset_moved 0
set reset_loads 0
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $reset_tree $net]} continue
        incr reset_loads
        set parity [dict get $reset_tree $net]
        set best $net
        set best_slack [driver_slack $net]
        dict for {candidate candidate_parity} $reset_tree {
            if {$candidate eq $reset_root || $candidate_parity != $parity || $candidate eq $net} continue
            if {[net_distance $inst $candidate] > 40 * $dbu} continue
            set slack [driver_slack $candidate]
            if {$slack > $best_slack} {
                set best $candidate
                set best_slack $slack
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr reset_moved
        }
    }
}

# A scan enable net that took more than four new SE pins drives them through a
# buffer of its own at their centre. The log register's flops cluster around a
# few chained neighbours and loaded single nets with a dozen SE pins each, and
# the repair, which keeps the nets' frozen drivers as they are, left those nets
# over the slew limit at sign-off.
set enable_buffers 0
dict for {net iterms} $new_enable_loads {
    if {[llength $iterms] <= 4} continue
    set name "eco_enable_buffer_$enable_buffers"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set xs {}
    set ys {}
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    incr enable_buffers
}
puts $report "scan enable nets given a buffer for their new loads: $enable_buffers"

# A net that took more than eight new loads drives them through buffers of
# their own, one for each group of up to eight loads by place, at the group's
# centre. The fill buffer's poison flag, a frozen SDFHx1, took 40 new loads
# from the hold queue's entries, and two gates of the patch drive 37 and 42.
proc split_by_place {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms {concat [[$iterm getInst] getLocation] [list $iterm]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_by_place [lrange $sorted $half end] $size]
}

set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set loaded_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $reset_tree $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set iterms {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $new_names [[$iterm getInst] getName]]} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        lappend iterms $iterm
    }
    if {[llength $iterms] > 8} {
        dict set loaded_nets $net $iterms
    }
}
set load_buffers 0
dict for {net iterms} $loaded_nets {
    foreach group [split_by_place $iterms 8] {
        set name "eco_load_buffer_$load_buffers"
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set xs {}
        set ys {}
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        incr load_buffers
    }
}
puts $report "nets given buffers for their new loads: [dict size $loaded_nets], buffers: $load_buffers"
legalise

puts $report "new loads on the reset tree: $reset_loads, moved to nets with more slack: $reset_moved"

# Repair of the touched logic
global_route -end_incremental
estimate_parasitics -global_routing
timing_figures "patched, before repair"
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_before_repair.rpt
report_checks -path_delay max -fields {fanout cap slew} > $::env(REPORTS_DIR)/eco_before_repair_path.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/eco_before_repair.rpt
if {[info exists ::env(ECO_STOP)]} { write_db $::env(RESULTS_DIR)/eco_debug.odb; exit }
global_route -start_incremental
# Repairs change the new cells and add buffers, and leave every frozen cell as it is:
# unasked, the repair sizes all cells of the design together, and it shifts neighbours
# to make room for what it adds unless they are locked
set frozen_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $frozen_master [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend frozen_cells $inst
        $inst setDoNotTouch 1
    }
}
set locked [lock_frozen]
# The reset's buffer tree keeps its wiring where no new cell loads it: else the setup repair
# puts buffers into its trunk to mend a path that the edit lengthened, and every other path
# from the reset, into frozen registers, becomes longer
set held_nets {}
foreach net [dict keys $reset_tree] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set frozen_driver [expr {[llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]] > 0}]
    set new_load 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set frozen [expr {[dict exists $frozen_master [$inst getName]] && [dict get $frozen_master [$inst getName]] eq [[$inst getMaster] getName]}]
        if {[$iterm isOutputSignal]} {
            set frozen_driver $frozen
        } elseif {!$frozen} {
            set new_load 1
        }
    }
    if {$frozen_driver && !$new_load} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts $report "reset tree nets held during the repair: [llength $held_nets]"
# The flow's slew margin, since sign-off's extraction reads slew up to 10% worse
# than this estimate: without it, scan enable nets that took the new flops' SE
# pins were left just under the limit here and over it at sign-off
repair_design -slew_margin $::env(SLEW_MARGIN)

# Setup is repaired up to the frozen layout's own worst slack, so that paths that
# the edit did not touch are left alone. The new logic is sized and rebuilt first,
# and only then buffered: started 150 ps short on 150 ends, a single repair put a
# buffer on nearly every path at once and added over 1,000 cells in all.
repair_timing -setup -setup_margin [expr {min($frozen_setup, 0)}] -skip_last_gasp -sequence "size,swap,vt_swap,remap,unbuffer"
repair_timing -setup -setup_margin [expr {min($frozen_setup, 0)}] -skip_last_gasp

# Hold is padded to 5 ps, half the flow's margin: the new sinks move the tree's arrivals by
# a few ps, and sign-off read the frozen layout's hold 4.5 ps worse than this estimate. The
# full margin would pad hundreds of frozen ends that sign-off passed.
repair_timing -hold -hold_margin 5 -hold_missed_only -skip_cell_moves
unlock $locked
foreach inst $frozen_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalise
global_route -end_incremental
estimate_parasitics -global_routing
timing_figures "patched, after repair"
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/eco_after_repair.rpt
report_checks -path_delay max -fields {fanout cap slew} >> $::env(REPORTS_DIR)/eco_after_repair.rpt
if {[info exists ::env(ECO_STOP_AFTER_REPAIR)]} { write_db $::env(RESULTS_DIR)/eco_debug.odb; exit }
elapsed "repair"

# Wires of every net whose pins changed or moved are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set touched [expr {![dict exists $frozen_pins [$net getName]] || [dict get $frozen_pins [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$touched} break
        set name [$inst getName]
        set touched [expr {[dict get $frozen_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
    }
    if {$touched} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts $report "nets with wires routed again: $rerouted"
# The router shifts cells a site or two for pin access unless they are locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
repair_antennas
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
unlock $locked
elapsed "route"

# Buffers and tree cells that the repairs added carry the ECO prefix too
set register_names [lmap row $eco_cells {lindex $row 0}]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_master $name] || [string match eco_* $name] || [lsearch -exact $register_names $name] >= 0} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    $inst rename "eco_$name"
    incr renamed
}
puts $report "repair and tree cells renamed with the ECO prefix: $renamed"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
elapsed "fill"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $report
