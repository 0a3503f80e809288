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
set channel_row_minimum 14.0
set room_rows_minimum 1365.0
set room_density_maximum 50.0

# Every fault is listed, and any fault ends the run with an error
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

# Flow settings
# A level's settings may include another file of the same folder, whose
# settings come first. Of make's conditionals only ifeq on one variable is
# read, the variable taken from the environment or from its ?= default.
proc read_settings {file} {
    global settings
    set config [open $file]
    set skipping {}
    foreach line [split [read $config] \n] {
        if {[regexp {^\s*ifeq\s*\(\$\((\w+)\),\s*([^)]*?)\s*\)\s*$} $line -> name value]} {
            set current [expr {[dict exists $settings $name] ? [dict get $settings $name]
                : ([info exists ::env($name)] ? $::env($name) : "")}]
            lappend skipping [expr {$current ne $value}]
        } elseif {[regexp {^\s*else\s*$} $line] && [llength $skipping]} {
            lset skipping end [expr {![lindex $skipping end]}]
        } elseif {[regexp {^\s*endif\s*$} $line] && [llength $skipping]} {
            set skipping [lrange $skipping 0 end-1]
        } elseif {[regexp {^\s*(ifn?eq|ifn?def|else|endif)\M} $line]} {
            fault "the conditional '[string trim $line]' of $file cannot be read"
        } elseif {1 in $skipping} {
            continue
        } elseif {[regexp {^\s*include\s+.*?([\w.]+\.mk)\s*$} $line -> included]} {
            read_settings [file join [file dirname $file] $included]
        } elseif {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        } elseif {[regexp {^\s*(\w+)\s*\?=\s*(.*?)\s*$} $line -> name value] && ![dict exists $settings $name]} {
            dict set settings $name [expr {[info exists ::env($name)] ? $::env($name) : $value}]
        }
    }
    close $config
    if {[llength $skipping]} {
        fault "a conditional of $file has no endif"
    }
}
set settings {}
read_settings $config_file
foreach name {MAX_ROUTING_LAYER KEEPOUT_WIDTH KEEPOUT_HEIGHT SCAN_CHAINS IO_PLACER_H IO_PLACER_V MACRO_PLACE_HALO} {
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
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
    fault "MACRO_PLACE_HALO is '[dict get $settings MACRO_PLACE_HALO]', not two figures"
    lassign {2.0 2.0} halo_x halo_y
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
# A level with an outline of its own gives its starting utilization in its settings
set target_source "the specification's"
if {[dict exists $settings STARTING_UTILIZATION]} {
    set target_utilization [dict get $settings STARTING_UTILIZATION]
    set target_source "the settings'"
    if {![string is double -strict $target_utilization]} {
        fault "STARTING_UTILIZATION is '$target_utilization', not a figure"
        set target_utilization 0.0
    }
}
puts [format "utilization: %.1f%% of a %.2f x %.2f um core, against %s %.1f%%" $utilization \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $target_source $target_utilization]
if {abs($utilization - $target_utilization) > $utilization_band} {
    fault [format "utilization %.1f%% is more than %.0f points from %.1f%%" $utilization $utilization_band $target_utilization]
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

# East pins and the hold queue's register files
# Files east of the bank stand in the east strip, and no east pin may stand
# beside them. Where they reach up to the keep-out, that holds every east pin
# below the lowest file. The 1.0 GHz grade's files stand clear of it, with
# the frozen pins above and below them. Files in the south band leave the
# east edge free up to the keep-out.
set bank_east 0
set files {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [list $tag_master $line_master]} {
        set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
    } elseif {$master eq $hold_master} {
        lappend files [$inst getBBox]
    }
}
set east_pins {}
foreach port [$block getBTerms] {
    if {![string match mmu_* [$port getName]]} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lappend east_pins [list [$port getName] [$box yMin] [$box yMax]]
        }
    }
}
set east_top [tcl::mathfunc::max 0 {*}[lmap pin $east_pins {lindex $pin 2}]]
set strip [lmap box $files {expr {[$box xMin] >= $bank_east ? $box : [continue]}}]
if {![llength $files]} {
    fault "no hold queue register files are placed"
} elseif {![llength $strip]} {
    puts [format "east pins: the register files stand in the south band, so the east pins are held below the keep-out alone, highest pin top %.3f um, keep-out from %.3f um" \
        [expr {$east_top / double($dbu)}] [expr {[$keepout yMin] / double($dbu)}]]
} else {
    set files_bottom [tcl::mathfunc::min {*}[lmap box $strip {$box yMin}]]
    set files_top [tcl::mathfunc::max {*}[lmap box $strip {$box yMax}]]
    set flush [expr {[$keepout yMin] - $files_top < $halo_y * $dbu}]
    foreach pin $east_pins {
        lassign $pin name bottom top
        if {$flush && $top > $files_bottom} {
            fault "port $name stands above the lowest hold queue register file"
        } elseif {!$flush && $top > $files_bottom && $bottom < $files_top} {
            fault "port $name stands beside the hold queue register files"
        }
    }
    set rule [expr {$flush ? "under the keep-out, so every east pin is held below the lowest file"
        : "clear of the keep-out, so no east pin may stand beside them"}]
    puts [format "east pins: the register files stand in the east strip from %.3f to %.3f um, %s, highest pin top %.3f um" \
        [expr {$files_bottom / double($dbu)}] [expr {$files_top / double($dbu)}] $rule [expr {$east_top / double($dbu)}]]
}

# Pin order: each signal pin on its frozen edge and layer, in the frozen order along that edge
proc edge_of {left bottom right top die} {
    lassign $die die_left die_bottom die_right die_top
    foreach side {west east south north} at [list $left $right $bottom $top] edge [list $die_left $die_right $die_bottom $die_top] {
        if {$at == $edge} {
            return $side
        }
    }
    return none
}
if {![info exists ::env(FROZEN_DEF)]} {
    if {[dict exists $settings FROZEN_PLACE_DEF]} {
        fault "the settings take pins from the frozen layout, but no FROZEN_DEF is given to hold their order to"
    } else {
        puts "pin order: NOT compared, no frozen layout (FROZEN_DEF) is given"
    }
} elseif {[catch {open $::env(FROZEN_DEF)} frozen_file]} {
    fault "the frozen layout $::env(FROZEN_DEF) cannot be read"
} else {
    # The frozen PINS section is read statement by statement; signal pins only
    set frozen {}
    set frozen_die {}
    set frozen_units {}
    set in_pins 0
    set statement {}
    while {[gets $frozen_file line] >= 0} {
        if {!$in_pins} {
            regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> frozen_units
            if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> left bottom right top]} {
                set frozen_die [list $left $bottom $right $top]
            }
            set in_pins [regexp {^\s*PINS\s+\d+\s*;} $line]
            continue
        }
        if {[regexp {^\s*END\s+PINS} $line]} break
        append statement " " $line
        if {[string first ";" $line] < 0} continue
        regexp {^\s*-\s+(\S+)} $statement -> name
        if {[regexp {\+\s*SPECIAL|\+\s*USE\s+(POWER|GROUND)} $statement]} {
            set statement {}
            continue
        }
        if {![regexp {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> layer x0 y0 x1 y1]
            || ![regexp {\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement -> x y orient]} {
            fault "frozen pin $name has no shape or place that the check reads"
        } elseif {$orient ne "N"} {
            fault "frozen pin $name is placed $orient, which the check does not read"
        } else {
            dict set frozen $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
        set statement {}
    }
    close $frozen_file
    if {$frozen_units ne $dbu || [llength $frozen_die] != 4 || ![dict size $frozen]} {
        fault "the frozen layout $::env(FROZEN_DEF) lacks its units, die area or signal pins"
        set frozen {}
    }

    set edges {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND} || ![llength [$port getBPins]]} continue
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set side [edge_of [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
        if {![dict exists $frozen $name]} {
            fault "port $name has no pin in the frozen layout"
            continue
        }
        lassign [dict get $frozen $name] layer left bottom right top
        set frozen_side [edge_of $left $bottom $right $top $frozen_die]
        if {$side eq "none"} {
            fault "port $name touches no edge of the die, the frozen layout has it on the $frozen_side edge"
        } elseif {$side ne $frozen_side} {
            fault "port $name is on the $side edge, the frozen layout has it on the $frozen_side edge"
        } elseif {[[$box getTechLayer] getName] ne $layer} {
            fault "port $name is on [[$box getTechLayer] getName], the frozen layout has it on $layer"
        } elseif {$side in {west east}} {
            dict lappend edges $side [list [expr {([$box yMin] + [$box yMax]) / 2.0}] [expr {($bottom + $top) / 2.0}] $name]
        } else {
            dict lappend edges $side [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {($left + $right) / 2.0}] $name]
        }
        dict unset frozen $name
    }
    foreach name [dict keys $frozen] {
        fault "frozen port $name has no pin in the layout"
    }
    foreach {side pins} $edges {
        set pins [lsort -real -index 0 [lsort -real -index 1 $pins]]
        set reversed 0
        foreach before [lrange $pins 0 end-1] after [lrange $pins 1 end] {
            if {[lindex $after 1] < [lindex $before 1]} {
                fault "ports [lindex $before 2] and [lindex $after 2] stand in the reverse of the frozen order along the $side edge"
                incr reversed
            }
        }
        puts "pin order on the $side edge: [llength $pins] pins, $reversed against the frozen order of [file tail $::env(FROZEN_DEF)]"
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

# Macro spacing
# Two macros either abut or stand at least one halo apart, so that no gap is
# left too narrow for rows. The one narrower gap by design is the 0.48 um
# seam (10 M4 tracks) between the two stacked data macros of a way pair.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set seam [expr {round(0.48 * $dbu)}]
set abutting 0
set seams 0
set overlapping 0
set close 0
foreach first $macros {
    set first_box [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set second_box [$second getBBox]
        set gap_x [expr {max([$second_box xMin] - [$first_box xMax], [$first_box xMin] - [$second_box xMax])}]
        set gap_y [expr {max([$second_box yMin] - [$first_box yMax], [$first_box yMin] - [$second_box yMax])}]
        if {$gap_x < 0 && $gap_y < 0} {
            fault "macro [$first getName] overlaps macro [$second getName]"
            incr overlapping
            continue
        }
        if {$gap_x >= $halo_x * $dbu || $gap_y >= $halo_y * $dbu} continue
        set gap [expr {max($gap_x, $gap_y)}]
        set data_pair [expr {[[$first getMaster] getName] eq $line_master && [[$second getMaster] getName] eq $line_master}]
        if {$gap == 0} {
            incr abutting
        } elseif {$gap == $seam && $gap_x < 0 && $data_pair} {
            incr seams
        } else {
            fault [format "macros %s and %s stand %.3f um apart, within the %s um halo" [$first getName] [$second getName] \
                [expr {$gap / double($dbu)}] [expr {$gap_x > $gap_y ? $halo_x : $halo_y}]]
            incr close
        }
    }
}
puts "macro spacing: [llength $macros] macros, $overlapping pairs overlapping, $close within the $halo_x x $halo_y um halo, $abutting abutting, $seams data macro seams of 0.48 um"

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
set row_lengths {}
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
            lappend row_lengths [expr {[$box dx] / double($dbu)}]
            if {[$box dx] < $channel_row_minimum * $dbu} {
                fault [format "row %s in the channel of %s is %.3f um long, under %.0f um" [$row getName] [$west getName] \
                    [expr {[$box dx] / double($dbu)}] $channel_row_minimum]
            }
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
if {[llength $row_lengths]} {
    puts [format "channels between facing macros: %d, %d rows of %.3f to %.3f um against at least %.0f um" $channels [llength $row_lengths] \
        [tcl::mathfunc::min {*}$row_lengths] [tcl::mathfunc::max {*}$row_lengths] $channel_row_minimum]
} else {
    puts "channels between facing macros: $channels"
}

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

# ECO room: at least the frozen room's free row area, and standard-cell area over it at most 50%
# The level's own box comes from ECO_ROOM_TCL in its settings, else the
# released box beside the settings is read. ECO_ROOM_FILE overrides both.
set settings_dir [file dirname [file normalize $config_file]]
if {[info exists ::env(ECO_ROOM_FILE)]} {
    set room_file $::env(ECO_ROOM_FILE)
} elseif {[dict exists $settings ECO_ROOM_TCL]} {
    set room_file [string map [list {$(DESIGN_DIR)} $settings_dir] [dict get $settings ECO_ROOM_TCL]]
} else {
    set room_file [file join $settings_dir eco_room.tcl]
}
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
        puts [format "ECO room {%s} of %s: %d cells, %.1f um2 over %.1f um2 of free rows, density %.1f%%" \
            $::eco_room [file tail $room_file] $cells [expr {$cell_area / $square}] [expr {$row_area / $square}] $density]
        if {$row_area / $square < $room_rows_minimum} {
            fault [format "ECO room {%s} holds %.1f um2 of free rows, under %.0f um2" $::eco_room [expr {$row_area / $square}] $room_rows_minimum]
        }
        if {$density > $room_density_maximum} {
            fault [format "ECO room density %.1f%% is above %.0f%%" $density $room_density_maximum]
        }
    }
}

if {[llength $faults]} {
    error "floorplan check: [llength $faults] faults"
}
puts "floorplan check: pass"
