# SRAM clock pins back on the register tree, then timing repair against the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
estimate_parasitics -placement

# Clock network
# The walk goes through the tree's buffers and the clock gates. A net with
# register clock pins is a leaf, every other net is trunk. Nets reached
# through buffers alone are ungated, and only they may clock a macro.
proc clock_output {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    error "clock cell [$inst getName] drives nothing"
}
set trunk {}
set ungated {}
set register_pins {}
set queue [list [list $clock_net 0]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    set registers 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend queue [list [clock_output $inst] $gated]
        } elseif {[string match ICG* $master] && [[$pin getMTerm] getName] eq "CLK"} {
            lappend queue [list [clock_output $inst] 1]
        } elseif {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "CLK"} {
            lappend register_pins $pin
            incr registers
        } else {
            error "clock net [$net getName] reaches [$inst getName] ($master), which is no buffer, gate or register"
        }
    }
    if {!$registers} {
        lappend trunk $net
    }
    if {!$gated && $net ne $clock_net} {
        lappend ungated $net
    }
}
puts "clock network: [llength $trunk] trunk nets, [llength $ungated] ungated nets below the port, [llength $register_pins] registers"

# Trunk nets get the wide rule
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Target arrival for the macros
# The mean register latency at SS, less a little: an early macro clock eases
# both the read path out of the macros and the hold checks at their inputs.
proc arrival {pin} {
    get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise
}
set total 0.0
foreach pin $register_pins {
    set total [expr {$total + [arrival $pin]}]
}
set ::macro_clock_target [expr {$total / [llength $register_pins] - 10.0}]
puts [format "mean register clock arrival %.1f ps, macro target %.1f ps" [expr {$::macro_clock_target + 10.0}] $::macro_clock_target]

# A short buffer chain for each SRAM clock pin
# The last buffer stands just outside the macro's halo at the pin. The chain
# runs along the channel from the macro and then across to a point of the
# ungated tree, with a buffer every 30 um at most. A rough model ranks the
# points (90 ps for the first buffer, 55 ps for each further one); the eight
# best are tried in place and the one that lands nearest the target is kept.
# The size of the last buffer is then tuned the same way.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set ::clock_taps {}
foreach net $ungated {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend ::clock_taps [list $net {*}[centre [$pin getBBox]] [arrival $pin]]
        }
    }
}

proc chain_end {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[$pin getInst] getBBox]
    lassign [centre [$pin getBBox]] x y
    set outside [expr {round(3.0 * $dbu)}]
    list [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $outside - round(1.0 * $dbu) : [$box xMax] + $outside}] $y
}

proc build_chain {pin name tap last_master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [chain_end $pin] end_x y
    lassign $tap net tap_x tap_y
    set length [expr {abs($tap_x - $end_x) + abs($tap_y - $y)}]
    set buffers [expr {max(1, int(ceil($length / (30.0 * $dbu))))}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set cells {}
    set driven $pin
    for {set index 0} {$index < $buffers} {incr index} {
        set along [expr {$index * $length / double($buffers)}]
        set rise [expr {abs($tap_y - $y)}]
        if {$along <= $rise} {
            set buffer_x $end_x
            set buffer_y [expr {$y + ($tap_y > $y ? $along : -$along)}]
        } else {
            set buffer_x [expr {$end_x + ($tap_x > $end_x ? $along - $rise : $rise - $along)}]
            set buffer_y $tap_y
        }
        set master [expr {$index ? "BUFx8_ASAP7_75t_R" : $last_master}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "sram_clock_buffer_${name}_$index"]
        set output [odb::dbNet_create $block "sram_clock_${name}_$index"]
        $buffer setLocation [expr {round($buffer_x)}] [expr {round($buffer_y) - round($buffer_y) % $row_height}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $output
        $driven connect $output
        set driven [$buffer findITerm A]
        lappend cells $buffer
    }
    $driven connect $net
    return $cells
}

proc remove_chain {pin cells} {
    $pin disconnect
    foreach cell $cells {
        set net [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
}

proc try_chain {pin tap master} {
    set cells [build_chain $pin trial $tap $master]
    estimate_parasitics -placement
    set error [expr {[arrival $pin] - $::macro_clock_target}]
    remove_chain $pin $cells
    return $error
}

# A tap takes at most SRAM_CHAINS_PER_TAP chains (0 for no limit). The
# eight register file pins once all hung on one leaf net, whose load then
# made the five clock gates on it 15 to 25 ps late.
set count 0
set chains_on {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    lassign [chain_end $pin] end_x end_y

    set ranked {}
    foreach tap $::clock_taps {
        lassign $tap net tap_x tap_y tap_arrival
        if {$::env(SRAM_CHAINS_PER_TAP) > 0 && [dict exists $chains_on $net] && \
            [dict get $chains_on $net] >= $::env(SRAM_CHAINS_PER_TAP)} continue
        set length [expr {(abs($tap_x - $end_x) + abs($tap_y - $end_y)) / double($dbu)}]
        set buffers [expr {max(1, int(ceil($length / 30.0)))}]
        set model [expr {$tap_arrival + 90.0 + 55.0 * ($buffers - 1)}]
        lappend ranked [list [expr {abs($model - $::macro_clock_target) + 0.2 * $length}] $tap]
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
        set tap [lindex $candidate 1]
        set error [try_chain $pin $tap BUFx8_ASAP7_75t_R]
        if {![llength $best] || abs($error) < abs([lindex $best 0])} {
            set best [list $error $tap BUFx8_ASAP7_75t_R]
        }
    }
    foreach master {BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_R} {
        set error [try_chain $pin [lindex $best 1] $master]
        if {abs($error) < abs([lindex $best 0])} {
            set best [list $error [lindex $best 1] $master]
        }
    }
    lassign $best error tap master
    set cells [build_chain $pin $count $tap $master]
    dict incr chains_on [lindex $tap 0]
    puts [format "%s/%s: %d buffers to %s, last %s, %+.1f ps off the target" \
        $inst_name $pin_name [llength $cells] [[lindex $tap 0] getName] $master $error]
    incr count
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    puts [format "%s/%s arrives %+.1f ps off the target" $inst_name $pin_name [expr {[arrival $pin] - $::macro_clock_target}]]
}

# Port delays follow the tree
# With the tree built, the constraints' port delays count from the mean
# clock arrival at the registers, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

# A buffer at every switching port
# Repair may rebuild the logic at a port and leave the port wired straight
# into a gate, so such a port gets a buffer. Every port buffer or inverter is
# then kept out of later repairs. Ports tied to a constant need none.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set added 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] ne "SIGNAL" || $net eq "NULL" || $net eq $clock_net} continue
    set cells {}
    set buffered 1
    foreach pin [$net getITerms] {
        set master [[[$pin getInst] getMaster] getName]
        if {[string match TIE* $master]} {
            set cells {}
            set buffered 1
            break
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend cells [$pin getInst]
        } else {
            set buffered 0
        }
    }
    if {[llength [$net getITerms]] && !$buffered} {
        set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$added"]
        set inner [odb::dbNet_create $block "port_buffer_${added}_net"]
        foreach pin [$net getITerms] {
            $pin disconnect
            $pin connect $inner
        }
        if {[$port getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set core [$block getCoreArea]
        set inset [expr {round(2.0 * $dbu)}]
        $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $inset)}] \
            [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $inset)}]
        $buffer setPlacementStatus PLACED
        puts "port [$port getName] had no buffer"
        set cells [list $buffer]
        incr added
    }
    foreach cell $cells {
        $cell setDoNotTouch 1
    }
}
puts "port buffers added: $added"

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Scan enable cone
# Case analysis holds scan_en and the clock gates' test enables constant in
# both modes, so no later repair sees their slew, which sign-off holds to the
# limit all the same. Their nets are long, and placement estimates read them
# a third faster than the routed wires, so the cone is repaired here on trial
# global routes, with the case analysis lifted and the scan_en tree freed.
# With the copies of the clock gates on this tree, the flow's 15% margin
# left twelve egress flops 5% over the limit once routed, so this repair
# keeps a margin of 30%.
foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
global_route -allow_congestion
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
