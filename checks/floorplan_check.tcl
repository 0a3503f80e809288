# Floorplan and scan targets, held against the placed DEF (PLACED_DEF) and the flow settings (FLOW_CONFIG)
# With ROUTED=1 the DEF is the routed layout, which no longer carries the
# router's obstructions, so its wires are held to the keep-out instead.

set def_file $::env(PLACED_DEF)
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set config_file $::env(FLOW_CONFIG)
set platform $::env(FLOW_HOME)/platforms/asap7

# Targets of the specification
# Until the outline is fixed at RTL freeze the core stays 264 x 132 um, so
# the utilization is only held within 5 points of its target.
set target_utilization 52.0
set utilization_band 5.0
set keepout_width 24.0
set keepout_height 20.0
set top_signal_layer M7
set scan_chain_count 8
set tag_master fakeram_256x128
set line_master fakeram_256x64
set hold_master fakeregfile_32x46
set west_layers {M4 M6}
set east_layers {M4 M6}
set south_layers {M5 M7}

# Every fault is listed, and any fault ends the run with an error
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

# Flow settings
# A level's settings may include another file of the same folder, whose settings come first
proc read_settings {file} {
    global settings
    set config [open $file]
    foreach line [split [read $config] \n] {
        if {[regexp {^\s*include\s+.*?([\w.]+\.mk)\s*$} $line -> included]} {
            read_settings [file join [file dirname $file] $included]
        } elseif {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}
set settings {}
read_settings $config_file
foreach name {MAX_ROUTING_LAYER KEEPOUT_WIDTH KEEPOUT_HEIGHT SCAN_CHAINS IO_PLACER_H IO_PLACER_V} {
    if {![dict exists $settings $name]} {
        fault "the flow settings lack $name"
        dict set settings $name {}
    }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_signal_layer} {
    fault "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_signal_layer"
}
if {![string is double -strict [dict get $settings KEEPOUT_WIDTH]] || [dict get $settings KEEPOUT_WIDTH] < $keepout_width
    || ![string is double -strict [dict get $settings KEEPOUT_HEIGHT]] || [dict get $settings KEEPOUT_HEIGHT] < $keepout_height} {
    fault "the flow's keep-out is smaller than $keepout_width x $keepout_height um"
}
if {[dict get $settings SCAN_CHAINS] ne $scan_chain_count} {
    fault "SCAN_CHAINS is [dict get $settings SCAN_CHAINS], not $scan_chain_count"
}
if {[lsort [concat [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]]] ne [lsort [concat $west_layers $south_layers]]} {
    fault "the pin layers are [dict get $settings IO_PLACER_H] and [dict get $settings IO_PLACER_V]"
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master [list $tag_master $line_master fakeram_32x46 $hold_master] {
    read_lef $platform/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]

# Utilization: cells, taps and macros over the core
set area 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization: %.1f%% of a %.2f x %.2f um core" $utilization [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
if {abs($utilization - $target_utilization) > $utilization_band} {
    fault [format "utilization %.1f%% is more than %.0f points from %.0f%%" $utilization $utilization_band $target_utilization]
}

# Keep-out: no cell, macro, pin or signal shape on M1 to M5 in the northeast core corner
set keepout [odb::Rect]
$keepout init [expr {[$core xMax] - round($keepout_width * $dbu)}] [expr {[$core yMax] - round($keepout_height * $dbu)}] \
    [$core xMax] [$core yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
        fault "[$inst getName] lies in the keep-out"
    }
}
foreach layer [expr {$routed ? {} : {M1 M2 M3 M4 M5}}] {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
            && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "no routing obstruction on $layer covers the keep-out"
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
        && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        set blocked 1
    }
}
if {!$blocked} {
    fault "no placement blockage covers the keep-out"
}
# Signal wires are read from the DEF text, segment by segment. A patch
# (RECT) counts from the point before it, and mask numbers are passed by.
set levels {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set levels [$layer getName] [$layer getRoutingLevel]
    }
}
set text [read [set file [open $def_file]]]
close $file
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
foreach statement [split [string range $text $first $last] ";"] {
    if {![regexp {\+\s*(ROUTED|FIXED|COVER)\s} $statement]} continue
    set net [lindex $statement 1]
    set layer ""
    set x ""
    set y ""
    set points {}
    set coordinate {}
    set patch {}
    set in_patch 0
    set masked 0
    foreach word [concat [regsub -all {[()]} $statement " "] NEW] {
        if {$masked} {
            set masked 0
            continue
        }
        if {$in_patch} {
            lappend patch $word
            if {[llength $patch] == 4} {
                lassign $patch left bottom right top
                lappend points [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
                set in_patch 0
            }
            continue
        }
        if {$word eq "RECT"} {
            set patch {}
            set in_patch 1
            set coordinate {}
            continue
        }
        if {$word eq "MASK"} {
            set masked 1
            continue
        }
        if {$word in {ROUTED FIXED COVER NEW}} {
            if {$layer ne "" && [llength $points] >= 2} {
                set level [dict get $levels $layer]
                set xs [lmap {px py} $points {set px}]
                set ys [lmap {px py} $points {set py}]
                if {$level > $top_level} {
                    fault "net $net is routed on $layer"
                }
                if {$level <= 5 && [tcl::mathfunc::min {*}$xs] < [$keepout xMax] && [tcl::mathfunc::max {*}$xs] > [$keepout xMin]
                    && [tcl::mathfunc::min {*}$ys] < [$keepout yMax] && [tcl::mathfunc::max {*}$ys] > [$keepout yMin]} {
                    fault "net $net crosses the keep-out on $layer"
                }
            }
            set layer next
            set points {}
        } elseif {$layer eq "next"} {
            set layer $word
        } elseif {[string is integer -strict $word] || $word eq "*"} {
            lappend coordinate [expr {$word eq "*" ? ([llength $coordinate] ? $y : $x) : $word}]
            if {[llength $coordinate] == 2} {
                lassign $coordinate x y
                lappend points $x $y
                set coordinate {}
            }
        } else {
            set coordinate {}
        }
    }
}

# Pins: side and layer by prefix; clk at the middle of the south edge; none above the top signal layer
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[string match tl_* $name]} {
        set side west
        set layers $west_layers
    } elseif {[string match mmu_* $name]} {
        set side east
        set layers $east_layers
    } elseif {[regexp {^(reg_|scan_|clk$|rst_n$)} $name]} {
        set side south
        set layers $south_layers
    } else {
        fault "port $name has no side"
        continue
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        fault "port $name is not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                fault "port $name is on $layer, not [join $layers { or }]"
            }
            set at [dict get {west xMin east xMax south yMin} $side]
            set edge [dict get [list west [$die xMin] east [$die xMax] south [$die yMin]] $side]
            if {[$box $at] != $edge} {
                fault "port $name is not on the $side edge"
            }
            if {$side eq "east" && [$box yMax] > [$keepout yMin]} {
                fault "port $name is beside the keep-out"
            }
            if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) > 5 * $dbu} {
                fault "clk is not at the middle of the south edge"
            }
        }
    }
}

# Macros: R0 or MY only, tags mirrored with pins east, data macros R0, the bank flush with the north core edge
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fault "macro [$inst getName] is $orient"
    }
    if {$master eq $tag_master && $orient ne "MY"} {
        fault "tag macro [$inst getName] is $orient, not MY"
    }
    if {$master eq $line_master && $orient ne "R0"} {
        fault "data macro [$inst getName] is $orient, not R0"
    }
    if {$master eq $tag_master && [[$inst getBBox] yMax] != [$core yMax]} {
        fault "tag macro [$inst getName] is not flush with the north core edge"
    }
}

# Scan chains: each runs from scan_in[i] through SI pins to scan_out[i];
# buffers and inverters (cells of one input and one output) that repair put
# on the way are followed
proc scan_loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set inputs 0
        set outputs 0
        foreach term [[$inst getMaster] getMTerms] {
            if {[$term getSigType] ne "SIGNAL"} continue
            if {[$term getIoType] eq "INPUT"} { incr inputs }
            if {[$term getIoType] eq "OUTPUT"} { incr outputs }
        }
        if {[[$pin getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {$inputs == 1 && $outputs == 1} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend found [$port getName]
        }
    }
    return $found
}
set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set end "scan_out\[$chain\]"
    if {$port eq "NULL" || [$block findBTerm $end] eq "NULL" || [$port getNet] eq "NULL"} {
        fault "scan chain $chain has no scan_in or scan_out port"
        continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -not -glob $loads scan_out*]
        if {$end in $loads && [llength $flops] == 0} {
            break
        }
        if {[llength $flops] != 1} {
            fault "scan chain $chain forks or stops after $length flops, at net [$net getName]"
            break
        }
        set flop [lindex $flops 0]
        if {[dict exists $chained [$flop getName]]} {
            fault "scan chain $chain comes back to [$flop getName]"
            break
        }
        dict set chained [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            fault "scan chain $chain stops after $length flops"
            break
        }
    }
    lappend lengths $length
    puts "scan chain $chain: $length flops"
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $chained [$inst getName]]} {
            fault "scan flop [$inst getName] is in no chain"
        }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
        fault "register [$inst getName] is no scan flop"
    }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fault "scan chain lengths differ by more than one: $lengths"
}
if {$flops == 0} {
    fault "the layout has no scan flops"
}

# Taps: every row in the channels between facing macros holds a tap
set taps {}
set facing {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    } elseif {[[$inst getMaster] isBlock]} {
        lappend facing $inst
    }
}
set channels 0
set channel_boxes {}
foreach west $facing {
    if {[$west getOrient] ne "MY"} continue
    set west_box [$west getBBox]
    foreach east $facing {
        set east_box [$east getBBox]
        if {[$east getOrient] ne "R0" || [$east_box xMin] <= [$west_box xMax]
            || [$east_box xMin] - [$west_box xMax] > 25 * $dbu
            || [$east_box yMax] <= [$west_box yMin] || [$east_box yMin] >= [$west_box yMax]} continue
        incr channels
        set low [expr {max([$west_box yMin], [$east_box yMin])}]
        set high [expr {min([$west_box yMax], [$east_box yMax])}]
        set name [$west getName]
        if {[dict exists $channel_boxes $name]} {
            lassign [dict get $channel_boxes $name] left bottom right top
            dict set channel_boxes $name [list $left [expr {min($bottom, $low)}] $right [expr {max($top, $high)}]]
        } else {
            dict set channel_boxes $name [list [$west_box xMax] $low [$east_box xMin] $high]
        }
        set rows 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] < $low || [$box yMax] > $high || [$box xMin] < [$west_box xMax] || [$box xMax] > [$east_box xMin]} continue
            incr rows
            set tapped 0
            if {[dict exists $taps [$box yMin]]} {
                foreach span [dict get $taps [$box yMin]] {
                    if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
                        set tapped 1
                    }
                }
            }
            if {!$tapped} {
                fault "row [$row getName] in the channel of [$west getName] has no tap"
            }
        }
        if {$rows == 0} {
            fault "the channel between [$west getName] and [$east getName] has no rows"
        }
    }
}
puts "channels between facing macros: $channels"

# Cells in each channel by unit, the first level of their instance path
foreach {name box} $channel_boxes {
    lassign $box left bottom right top
    set units {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        lassign [$inst getLocation] x y
        set x [expr {$x + [$master getWidth] / 2}]
        set y [expr {$y + [$master getHeight] / 2}]
        if {$x < $left || $x > $right || $y < $bottom || $y > $top} continue
        set path [split [string map {\\ {}} [$inst getName]] .]
        dict incr units [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    }
    set total [::tcl::mathop::+ 0 {*}[dict values $units]]
    set listed [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {format "%s %d" $unit $count}]
    puts [format "channel of %s (x %.2f to %.2f um): %d cells, %s" [string map {\\ {}} $name] \
        [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] $total [join $listed ", "]]
}
if {$channels == 0} {
    fault "no channel between facing macros"
}

# ECO room: standard-cell area over the free row area inside the box, at most 50%
set room_file [file join [file dirname $config_file] eco_room.tcl]
if {[catch {source $room_file} message] || ![info exists ::eco_room] || [llength $::eco_room] != 4} {
    fault "the ECO room cannot be read from $room_file"
} else {
    lassign [lmap value $::eco_room {expr {round($value * $dbu)}}] room_left room_bottom room_right room_top
    proc overlap {box left bottom right top} {
        set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
        set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
        expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set row_area [expr {$row_area + [overlap [$row getBBox] $room_left $room_bottom $room_right $room_top]}]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            set row_area [expr {$row_area - [overlap [$blockage getBBox] $room_left $room_bottom $room_right $room_top]}]
        }
    }
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set part [overlap [$inst getBBox] $room_left $room_bottom $room_right $room_top]
        if {$part > 0} {
            set cell_area [expr {$cell_area + $part}]
            incr cells
        }
    }
    set square [expr {double($dbu) * $dbu}]
    if {$row_area <= 0} {
        fault "the ECO room {$::eco_room} holds no free rows"
    } else {
        set density [expr {100.0 * $cell_area / $row_area}]
        puts [format "ECO room {%s}: %d cells, %.1f um2 over %.1f um2 of free rows, density %.1f%%" \
            $::eco_room $cells [expr {$cell_area / $square}] [expr {$row_area / $square}] $density]
        if {$density > 50.0} {
            fault [format "ECO room density %.1f%% is above 50%%" $density]
        }
    }
}

if {[llength $faults]} {
    error "floorplan check: [llength $faults] faults"
}
puts "floorplan check: pass"
