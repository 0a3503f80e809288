# Clock tree preparation

set block [ord::get_db_block]

# Clock wires are estimated as M5, where the trunks run
set_wire_rc -clock -layer M5

# Trunk rule: double spacing on M5 and M6
# The kit's width tables have no double width on these layers (M5 goes from
# 0.024 to 0.12 um), and the router drops a rule whose width is off the
# table, spacing and all.
create_ndr -name clock_trunk -spacing {M5 *2 M6 *2}

# SRAM clock pins off the clock net
# The tree builder would put the macros on a tree of their own, clocked apart
# from the registers that meet their data. Once the tree stands, each pin
# gets a short buffer chain from the ungated register tree (clock_repair.tcl).
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach pin [$clock_net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
        lappend ::sram_clock_pins [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
        $pin disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] != 21} {
    error "expected 21 SRAM clock pins on clk, found [llength $::sram_clock_pins]"
}

# Clock gate copies
# A gate with many registers gets a subtree of two or three levels, which the
# tree builder balances against the rest in whole buffer steps, so the wide
# gated groups came up to 23 ps after the ungated registers. Each gate with
# more than 32 registers is therefore split. Its registers are grouped by
# place (k-means), each group gets its own copy of the gate with the same
# enables, and every copy stands at the centre of its group. The tree builder
# then sees small gated groups of one level, as it does the ungated leaves.
set gate_group_size 32
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc group_registers {pins count} {
    set points {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend points [list $x $y $pin]
    }
    # seed the centres along the wider side
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set point [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
        lappend centres [lrange $point 0 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set groups [lmap group $groups {if {[llength $group]} {set group} else continue}]
        set centres [lmap group $groups {
            list [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}] \
                [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
        }]
        set count [llength $groups]
    }
    lmap group $groups centre $centres {list $centre [lmap point $group {lindex $point 2}]}
}

set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
set gates_split 0
set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_clock [[$gate findITerm GCLK] getNet]
    set pins [lmap pin [$gated_clock getITerms] {if {[$pin isInputSignal]} {set pin} else continue}]
    if {[llength $pins] <= $gate_group_size} continue

    set groups [group_registers $pins [expr {int(ceil([llength $pins] / double($gate_group_size)))}]]
    set index 0
    foreach group $groups {
        lassign $group centre members
        lassign $centre x y
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
            set net [odb::dbNet_create $block "[$gated_clock getName]_clone_$index"]
            foreach terminal {CLK ENA SE} {
                [$copy findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach pin $members {
                $pin disconnect
                $pin connect $net
            }
            incr copies
        }
        $copy setLocation $x [expr {$y - $y % $row_height}]
        $copy setPlacementStatus PLACED
        incr index
    }
    incr gates_split
}
puts "clock gates split: $gates_split, copies added: $copies"
global_connect
detailed_placement
