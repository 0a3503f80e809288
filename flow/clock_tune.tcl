# Clock arrivals tuned on the routed wires

set block [ord::get_db_block]
set db [ord::get_db]

# Extracted wires at both corners
proc read_extracted_wires {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_2_clock_tune.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    file delete $spef
}
define_process_corner -ext_model_index 0 X
read_extracted_wires

proc arrival {pin} {
    get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise
}
proc slew {pin} {
    get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max_rise
}

proc register_arrivals {} {
    set block [ord::get_db_block]
    set times {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend times [arrival [$inst findITerm CLK]]
        }
    }
    return $times
}

# Changes routed again
# Nets at the tuned cells, and at cells that were added, resized or moved,
# lose their wires and are routed again.
proc layout_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}
proc route_changes {before cells} {
    set block [ord::get_db_block]
    set touched $cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend touched $inst
        }
    }
    set nets {}
    foreach inst [lsort -unique $touched] {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $net 1
            }
        }
    }
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "cells changed: [llength [lsort -unique $touched]], nets routed again: [dict size $nets]"
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_clock_tune.rpt -droute_end_iter 64 -verbose 1
}

global_route -start_incremental
set untuned [layout_state]
set tuned_cells {}

# Register groups evened out
# The tree builder balances gated groups in whole buffer steps, and routing
# spreads them further, so a few groups still come 10 to 25 ps after the
# bulk. Each group whose mean lies more than 8 ps from the mean register
# arrival tries every size for the cell above it, which the group shares
# with its siblings, and then for its own driver. The size that brings the
# group's mean nearest the mean arrival is kept. The registers' clock slew
# stays within 45 ps at SS, or what it was where it was higher.
proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
proc group_mean {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    }
    expr {$total / [llength $names]}
}
proc group_slew {names} {
    set worst 0.0
    foreach name $names {
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max_rise])}]
    }
    return $worst
}
proc cell_sizes {cell} {
    if {[string match ICG* [[$cell getMaster] getName]]} {
        return {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    }
    return {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
proc size_for_group {cell names aim} {
    set db [ord::get_db]
    set limit [expr {max(45.0, [group_slew $names])}]
    set best [expr {[group_mean $names] - $aim}]
    set kept [$cell getMaster]
    foreach size [cell_sizes $cell] {
        set master [$db findMaster ${size}_ASAP7_75t_R]
        if {$master eq $kept} continue
        $cell swapMaster $master
        set error [expr {[group_mean $names] - $aim}]
        if {abs($error) < abs($best) - 1.0 && [group_slew $names] <= $limit} {
            set best $error
            set kept $master
        }
    }
    $cell swapMaster $kept
    return $best
}

set leaf_pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm CLK]
        dict lappend leaf_pins [$pin getNet] [pin_name $pin]
    }
}
proc clock_cell {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set cell [$driver getInst]
    if {[string match BUF* [[$cell getMaster] getName]] || [string match ICG* [[$cell getMaster] getName]]} {
        return $cell
    }
    return ""
}
proc cell_input {cell} {
    [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet
}

# Cells above the leaves that drive nothing but leaf drivers
set upper_pins {}
dict for {net names} $leaf_pins {
    set cell [clock_cell $net]
    if {$cell eq ""} continue
    set upper [clock_cell [cell_input $cell]]
    if {$upper ne ""} {
        dict lappend upper_pins $upper {*}$names
    }
}
proc leaf_only {upper leaf_pins} {
    set net [lindex [lmap pin [$upper getITerms] {if {[$pin isOutputSignal]} {$pin getNet} else continue}] 0]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} {
            return 0
        }
        if {![dict exists $leaf_pins [[$cell findITerm Y] getNet]]} {
            return 0
        }
    }
    return 1
}

proc tune_groups {leaf_pins upper_pins} {
    set tuned {}
    foreach level {upper leaf} {
        set times [register_arrivals]
        set aim [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set changed 0
        if {$level eq "upper"} {
            set groups $upper_pins
        } else {
            set groups $leaf_pins
        }
        dict for {key names} $groups {
            if {$level eq "upper"} {
                set cell $key
                if {![leaf_only $cell $leaf_pins]} continue
            } else {
                set cell [clock_cell $key]
                if {$cell eq ""} continue
            }
            set before [expr {[group_mean $names] - $aim}]
            if {abs($before) <= 8.0} continue
            set master [$cell getMaster]
            set after [size_for_group $cell $names $aim]
            if {[$cell getMaster] ne $master} {
                puts [format "%s %s: %d registers, %+.1f ps from the mean, %+.1f ps as %s" $level [$cell getName] \
                    [llength $names] $before $after [[$cell getMaster] getName]]
                lappend tuned $cell
                incr changed
            }
        }
        puts "$level cells resized: $changed"
    }
    return $tuned
}

set tuned_cells [tune_groups $leaf_pins $upper_pins]

# A second round on the routed changes
# Routing the resized cells again moved some groups by up to 10 ps, so the
# groups are sized once more on the new wires.
if {$::env(CLOCK_TUNE_ROUNDS) > 1} {
    detailed_placement
    route_changes $untuned $tuned_cells
    read_extracted_wires
    global_route -start_incremental
    set untuned [layout_state]
    set tuned_cells [tune_groups $leaf_pins $upper_pins]
}

# SRAM target
# The target is the mean register arrival less 10 ps, as at the clock tree
# stage, now read at SS on the extracted wires.
set times [register_arrivals]
set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set target [expr {$register_mean - 10.0}]
puts [format "registers %.1f to %.1f ps, mean %.1f ps, SRAM target %.1f ps" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $register_mean $target]

# SRAM clock pins and their chains
# A chain is the run of buffers from the pin back to the first net with
# other loads, which is the tap on the register tree.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {[$pin isInputSignal] && $net ne "NULL" && [string match sram_clock_* [$net getName]]} {
            lappend sram_pins $pin
        }
    }
}
if {[llength $sram_pins] != 21} {
    error "expected 21 SRAM clock pins on buffer chains, found [llength $sram_pins]"
}

proc chain_cells {pin} {
    set cells {}
    set net [$pin getNet]
    while {[llength [$net getITerms]] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lappend cells [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $cells
}

# Sizes by trial
# Each buffer of a chain, from the macro back to the tap, tries every size,
# and the size that brings the pin nearest the target is kept. Two passes
# settle the chain. A chain that stays early after that gets one more buffer
# beside its last, and its sizes are tried again. No slew along the chain
# may rise above 50 ps at SS, or above what it was where it was higher, to
# keep the clock edges within sign-off's 60 ps at TT.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
set slew_limit 50.0

proc chain_slew {pin cells} {
    set worst [slew $pin]
    foreach cell $cells {
        set worst [expr {max($worst, [slew [$cell findITerm A]])}]
    }
    return $worst
}

proc size_chain {pin cells sizes target limit} {
    set db [ord::get_db]
    set best [expr {[arrival $pin] - $target}]
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach cell $cells {
            set kept [$cell getMaster]
            foreach size $sizes {
                set master [$db findMaster ${size}_ASAP7_75t_R]
                if {$master eq $kept} continue
                $cell swapMaster $master
                set error [expr {[arrival $pin] - $target}]
                if {abs($error) < abs($best) - 0.1 && [chain_slew $pin $cells] <= $limit} {
                    set best $error
                    set kept $master
                }
            }
            $cell swapMaster $kept
        }
    }
    return $best
}

proc add_buffer {pin last name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set net [odb::dbNet_create $block ${name}_net]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    return $buffer
}

proc remove_buffer {pin buffer} {
    set feed [[$buffer findITerm A] getNet]
    set net [$pin getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $pin connect $feed
}

set added 0
foreach pin $sram_pins {
    set cells [chain_cells $pin]
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set before [expr {[arrival $pin] - $target}]
    set limit [expr {max($slew_limit, [chain_slew $pin $cells])}]
    set best [size_chain $pin $cells $sizes $target $limit]
    if {$best < -5.0} {
        set sized [lmap cell $cells {$cell getMaster}]
        set buffer [add_buffer $pin [lindex $cells 0] sram_clock_delay_$added]
        set longer [size_chain $pin [concat [list $buffer] $cells] $sizes $target $limit]
        if {abs($longer) < abs($best)} {
            set best $longer
            set cells [concat [list $buffer] $cells]
            incr added
        } else {
            remove_buffer $pin $buffer
            foreach cell $cells master $sized {
                $cell swapMaster $master
            }
        }
    }
    puts [format "%s: %d buffers, %+.1f ps off the target before, %+.1f ps after, slew %.1f ps at the pin" \
        $name [llength $cells] $before $best [slew $pin]]
    lappend tuned_cells {*}$cells
}
puts "buffers added: $added"

# The chosen cells, routed again
detailed_placement
route_changes $untuned $tuned_cells

# Hold on the new wires
# The tuning moves clocks after the last hold repair, and the register
# nearest the mean arrival, which the port delays count from, may move with
# them. The constraints are read again and hold is repaired once more on
# extracted wires, then the changes are routed.
read_extracted_wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
set unrepaired [layout_state]
# A hold margin of 4 ps, since these are the wires that sign-off extracts
repair_timing -hold -hold_margin 4 -setup_margin 10
detailed_placement
route_changes $unrepaired {}

# Slew after the hold buffers
# A hold buffer can lengthen the net that feeds it, so slew and capacitance
# are repaired on the wires as routed, and the changes routed once more.
read_extracted_wires
global_route -start_incremental
set unrepaired [layout_state]
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
route_changes $unrepaired {}

# Arrivals and slack on the final wires
read_extracted_wires
set times [register_arrivals]
foreach pin $sram_pins {
    puts [format "%s/%s arrives %+.1f ps off the target" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [expr {[arrival $pin] - $target}]]
}
set sram_times [lmap pin $sram_pins {arrival $pin}]
set all [concat $times $sram_times]
puts [format "clock arrivals at SS: registers %.1f to %.1f ps, SRAMs %.1f to %.1f ps, skew %.1f ps" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
report_worst_slack -max
report_worst_slack -min
