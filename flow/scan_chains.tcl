# Scan chain stitching, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
    error "scan stitch: $count flops for $chains chains"
}

# Chains by location
# The core is cut into vertical stripes with an equal number of flops
# (within one; the first chains take the extra flops). Each chain climbs the
# west half of its stripe and comes back down the east half, so its scan_in
# and scan_out pins both sit on the south edge below it. SDFHx1 has only QN,
# so the data invert at every stage of a chain.
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {($length + 1) / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]

    # scan_in feeds the first SI
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $previous
    }
    foreach entry [concat $up $down] {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }

    # The last QN drives scan_out in place of the RTL's constant
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach pin [$old getITerms] {
            if {[$pin isOutputSignal]} { odb::dbInst_destroy [$pin getInst] }
        }
        odb::dbNet_destroy $old
    }
    puts "scan chain $chain: $length flops"
}

# scan_en buffer tree
# The sinks are split in halves along the longer side of their bounding box
# until no group has more than 24, and each group gets a BUFx4 at its centre.
# The buffers are grouped the same way, level by level, up to the port.
# The buffers are marked dont_touch, or the buffer removal ahead of
# timing-driven placement would take the tree out again.
set enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set fanout 24

proc scan_enable_groups {sinks fanout} {
    if {[llength $sinks] <= $fanout} {
        return [list $sinks]
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                   [scan_enable_groups [lrange $sorted $half end] $fanout]]
}

set sinks {}
foreach pin [$enable getITerms] {
    lassign [[$pin getInst] getLocation] x y
    lappend sinks [list $pin $x $y]
}
set buffers {}
set level 0
while {[llength $sinks] > $fanout || $level == 0} {
    set drivers {}
    foreach group [scan_enable_groups $sinks $fanout] {
        set name "scan_en_buffer_${level}_[llength $drivers]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        set x [expr {round([tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            set pin [lindex $sink 0]
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm A] connect $enable
        lappend drivers [list [$buffer findITerm A] $x $y]
        lappend buffers $buffer
    }
    puts "scan_en tree level $level: [llength $drivers] buffers"
    set sinks $drivers
    incr level
}
foreach buffer $buffers {
    $buffer setDoNotTouch 1
}
