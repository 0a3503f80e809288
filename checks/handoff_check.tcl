# Hand-off views of one level: tclsh checks/handoff_check.tcl VIEW_DIR [FROZEN_VIEW_DIR]
# The functional clock period is 1,111 ps unless HANDOFF_FUNC_PERIOD_PS names another.
# The keep-out is read from the level's routed DEF, which HANDOFF_LAYOUT_DEF names.

lassign $argv view_dir frozen_dir
if {$view_dir eq "" || ![file isdirectory $view_dir]} {
    puts "FAULT: no view folder '$view_dir'"
    puts "hand-off check: 1 fault"
    exit 1
}

set faults 0
proc fault {text} {
    puts "FAULT: $text"
    incr ::faults
}

# Corners as the kit's libraries state them (V, C), and modes by clock period (ps) and the
# value at which scan_en is held, empty where the mode leaves it free
set corners {ss {0.63 100} tt {0.70 25} ff {0.77 0}}
set func_period 1111
if {[info exists ::env(HANDOFF_FUNC_PERIOD_PS)]} {
    set func_period $::env(HANDOFF_FUNC_PERIOD_PS)
}
set modes [list func [list $func_period 0] shift {10000 {}}]

# Every view
set views {ats_checker.gds ats_checker.v ats_checker.lef}
foreach corner [dict keys $corners] {
    lappend views ats_checker_$corner.spef
}
foreach mode [dict keys $modes] {
    lappend views ats_checker_$mode.sdc
    foreach corner [dict keys $corners] {
        lappend views ats_checker_${mode}_$corner.lib
    }
}
set present {}
foreach view $views {
    set path [file join $view_dir $view]
    if {![file exists $path]} {
        fault "$view is missing"
    } elseif {[file size $path] == 0} {
        fault "$view is empty"
    } else {
        dict set present $view $path
        puts [format "%-26s %12d bytes" $view [file size $path]]
    }
}

# A view's pins against the netlist's ports, at most ten faults of a kind
proc compare_pins {view pins} {
    set missing {}
    set extra {}
    set turned {}
    dict for {port direction} $::ports {
        if {![dict exists $pins $port]} {
            lappend missing "port $port has no pin in $view"
        } elseif {[dict get $pins $port] ne $direction} {
            lappend turned "$view pin $port is [dict get $pins $port], the port is $direction"
        }
    }
    dict for {pin direction} $pins {
        if {![dict exists $::ports $pin]} {
            lappend extra "$view pin $pin is no port of ats_checker"
        }
    }
    foreach list [list $missing $extra $turned] {
        foreach text [lrange $list 0 9] {
            fault $text
        }
        if {[llength $list] > 10} {
            fault "... and [expr {[llength $list] - 10}] more like it in $view"
        }
    }
}

# Netlist ports, one name a bit, and those tied or left open, which have no arc
set ports {}
set idle {}
if {[dict exists $present ats_checker.v]} {
    set file [open [dict get $present ats_checker.v]]
    set text [read $file]
    close $file
    set body ""
    if {![regexp -indices {(?:^|\n)\s*module\s+ats_checker\M} $text start]} {
        fault "ats_checker.v has no module ats_checker"
    } else {
        set start [lindex $start 1]
        set end [string first endmodule $text $start]
        set body [string range $text $start+1 [expr {$end < 0 ? "end" : $end - 1}]]
    }
    unset text
    set used {}
    foreach statement [split $body ";"] {
        if {[regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$} $statement -> direction range msb lsb names]} {
            foreach name [split $names ,] {
                set name [string trim $name]
                if {$range eq ""} {
                    dict set ports $name $direction
                    continue
                }
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*(\S+)\s+\S+\s*\((.*)\)\s*$} $statement -> cell connections]
                && ![regexp {^TIE(HI|LO)} $cell]} {
            foreach {- net} [regexp -all -inline {\.\w+\(\s*([^()\s]+)\s*\)} $connections] {
                dict set used $net 1
            }
        } elseif {[regexp {^\s*assign\s} $statement]} {
            fault "ats_checker.v has an assign statement, which this check does not read"
        }
    }
    unset body
    foreach port [dict keys $ports] {
        if {![dict exists $used $port]} {
            lappend idle $port
        }
    }
    if {![dict size $ports]} {
        fault "no ports read from ats_checker.v"
    }
    puts "ats_checker.v: [dict size $ports] ports, [llength $idle] of them tied or open"
}

# Abstract: signal pins, supply pins apart
if {[dict exists $present ats_checker.lef]} {
    set pins {}
    set supplies {}
    set file [open [dict get $present ats_checker.lef]]
    set inside 0
    set pin ""
    set direction ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+ats_checker\s*$} $line]} {
            set inside 1
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^\s*END\s+ats_checker\s*$} $line]} {
            break
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set direction ""
            set use SIGNAL
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
            set direction [string tolower $direction]
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            if {$use in {POWER GROUND}} {
                dict set supplies $use $pin
            } else {
                dict set pins $pin $direction
            }
            set pin ""
        }
    }
    close $file
    if {!$inside} {
        fault "ats_checker.lef has no macro ats_checker"
    }
    foreach use {POWER GROUND} {
        if {![dict exists $supplies $use]} {
            fault "ats_checker.lef has no [string tolower $use] pin"
        }
    }
    compare_pins ats_checker.lef $pins
    puts "ats_checker.lef: [dict size $pins] signal pins, supplies [dict values $supplies]"
}

# Abstract: obstructions on every metal layer, none on M1 to M5 over the keep-out
# The keep-out is the layout's only hard placement blockage.
if {[dict exists $present ats_checker.lef]} {
    set layout [expr {[info exists ::env(HANDOFF_LAYOUT_DEF)] ? $::env(HANDOFF_LAYOUT_DEF) : ""}]
    set keepout {}
    set units ""
    if {![file isfile $layout]} {
        fault "no routed DEF '$layout' to read the keep-out from"
    } else {
        set file [open $layout]
        set section ""
        set blockages {}
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
            } elseif {[regexp {^\s*(BLOCKAGES|SPECIALNETS|NETS)\s} $line -> section] && $section ne "BLOCKAGES"} {
                break
            } elseif {[regexp {^\s*END\s+BLOCKAGES} $line]} {
                break
            } elseif {$section eq "BLOCKAGES"
                    && [regexp {^\s*-\s+PLACEMENT\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
                lappend blockages [list $x0 $y0 $x1 $y1]
            }
        }
        close $file
        if {$units eq ""} {
            fault "[file tail $layout] gives no distance units"
        } elseif {[llength $blockages] != 1} {
            fault "[file tail $layout] has [llength $blockages] hard placement blockages, not the keep-out alone"
        } else {
            set keepout [lindex $blockages 0]
        }
    }

    set file [open [dict get $present ats_checker.lef]]
    set obstructions {}
    set inside 0
    set layer ""
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^MACRO\s+ats_checker$} $line]} {
            set inside 1
        } elseif {$inside == 1 && $line eq "OBS"} {
            set inside 2
        } elseif {$inside == 2 && $line eq "END"} {
            break
        } elseif {$inside == 2 && [regexp {^LAYER\s+(\S+)\s*;$} $line -> layer]} {
        } elseif {$inside == 2 && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]
                && [string is double -strict $x0] && [string is double -strict $y0]
                && [string is double -strict $x1] && [string is double -strict $y1]} {
            dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
        } elseif {$inside == 2} {
            fault "ats_checker.lef obstruction line '$line' is not read by this check"
        }
    }
    close $file
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {![dict exists $obstructions $layer]} {
            fault "ats_checker.lef has no obstruction on $layer"
        }
    }
    if {[llength $keepout] == 4} {
        lassign $keepout left bottom right top
        foreach layer {M1 M2 M3 M4 M5} {
            if {![dict exists $obstructions $layer]} {
                continue
            }
            foreach rect [dict get $obstructions $layer] {
                lassign [lmap value $rect {expr {round($value * $units)}}] x0 y0 x1 y1
                if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
                    fault "ats_checker.lef obstructs the keep-out on $layer (RECT $rect)"
                    break
                }
            }
        }
        puts "ats_checker.lef: obstructions on [dict size $obstructions] layers, keep-out\
            x [expr {$left / double($units)}] to [expr {$right / double($units)}] um,\
            y [expr {$bottom / double($units)}] to [expr {$top / double($units)}] um"
    }
}

# The ECO keeps the frozen outline and pins, so its abstract must match the frozen one
proc lef_macro {path} {
    set file [open $path]
    set shapes {}
    set pin ""
    set inside 0
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^MACRO\s+ats_checker$} $line]} {
            set inside 1
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^END\s+ats_checker$} $line]} {
            break
        } elseif {[regexp {^SIZE\s+(.*?)\s*;$} $line -> size]} {
            dict set shapes "" $size
        } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
            dict set shapes $pin {}
        } elseif {$pin ne "" && $line eq "END $pin"} {
            set pin ""
        } elseif {$pin ne ""} {
            dict append shapes $pin "$line\n"
        }
    }
    close $file
    return $shapes
}

if {$frozen_dir ne "" && [dict exists $present ats_checker.lef]} {
    set frozen_lef [file join $frozen_dir ats_checker.lef]
    if {![file exists $frozen_lef]} {
        fault "the frozen level's abstract $frozen_lef is missing"
    } else {
        set frozen [lef_macro $frozen_lef]
        set level [lef_macro [dict get $present ats_checker.lef]]
        set size [expr {[dict exists $level ""] ? [dict get $level ""] : "none"}]
        set frozen_size [expr {[dict exists $frozen ""] ? [dict get $frozen ""] : "none"}]
        if {$size ne $frozen_size} {
            fault "ats_checker.lef has size $size, the frozen level's $frozen_size"
        }
        set moved {}
        dict for {pin text} $frozen {
            if {$pin eq ""} {
                continue
            }
            if {![dict exists $level $pin]} {
                lappend moved "ats_checker.lef lacks the frozen level's pin $pin"
            } elseif {[dict get $level $pin] ne $text} {
                lappend moved "ats_checker.lef pin $pin differs from the frozen level's"
            }
        }
        dict for {pin text} $level {
            if {$pin ne "" && ![dict exists $frozen $pin]} {
                lappend moved "ats_checker.lef pin $pin is not in the frozen level's"
            }
        }
        foreach text [lrange $moved 0 9] {
            fault $text
        }
        if {[llength $moved] > 10} {
            fault "... and [expr {[llength $moved] - 10}] more pins unlike the frozen level's"
        }
        puts "ats_checker.lef against the frozen level's: size $size, [llength $moved] pins differ"
    }
}

# GDS: the single top cell and its labels
# Records by type: 6 STRNAME, 18 SNAME (in SREF and AREF), 25 STRING, 4 ENDLIB
if {[dict exists $present ats_checker.gds]} {
    set file [open [dict get $present ats_checker.gds] rb]
    set data [read $file]
    close $file
    set size [string length $data]
    set structures {}
    set referenced {}
    set labels {}
    set structure ""
    set ended 0
    set offset 0
    while {$offset + 4 <= $size} {
        binary scan $data @${offset}Sucu length type
        if {$length < 4 || $offset + $length > $size} {
            break
        }
        if {$type in {6 18 25}} {
            binary scan $data @[expr {$offset + 4}]a[expr {$length - 4}] text
            set text [string trimright $text \0]
            switch $type {
                6 {
                    set structure $text
                    lappend structures $text
                }
                18 {
                    dict set referenced $text 1
                }
                25 {
                    dict lappend labels $structure $text
                }
            }
        } elseif {$type == 4} {
            set ended 1
            break
        }
        incr offset $length
    }
    unset data
    if {!$ended} {
        fault "ats_checker.gds could not be read to its end (stopped at byte $offset)"
    }
    set tops [lmap structure $structures {
        if {[dict exists $referenced $structure]} continue
        set structure
    }]
    if {$tops ne "ats_checker"} {
        fault "ats_checker.gds has top cells {$tops}, not ats_checker alone"
    }
    if {[llength $tops] == 1} {
        set pins {}
        foreach label [lsort -unique [expr {[dict exists $labels $tops] ? [dict get $labels $tops] : {}}]] {
            if {$label ni {VDD VSS}} {
                dict set pins $label ""
            }
        }
        set unlabelled {}
        dict for {port direction} $ports {
            if {![dict exists $pins $port]} {
                lappend unlabelled $port
            }
        }
        foreach port [lrange $unlabelled 0 9] {
            fault "port $port has no label in ats_checker.gds"
        }
        if {[llength $unlabelled] > 10} {
            fault "... and [expr {[llength $unlabelled] - 10}] more ports without a label in ats_checker.gds"
        }
        dict for {pin -} $pins {
            if {![dict exists $ports $pin]} {
                fault "ats_checker.gds label $pin is no port of ats_checker"
            }
        }
        puts "ats_checker.gds: top cell $tops, [llength $structures] cells, [dict size $pins] port labels"
    }
}

# SPEF: design, ports and parasitics of each corner
foreach corner [dict keys $corners] {
    set view ats_checker_$corner.spef
    if {![dict exists $present $view]} {
        continue
    }
    set file [open [dict get $present $view]]
    set design ""
    set names {}
    set pins {}
    set section ""
    set nets 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} {
        } elseif {[regexp {^\*(NAME_MAP|PORTS)\s*$} $line -> section]} {
        } elseif {[regexp {^\*D_NET\s} $line]} {
            set nets 1
            break
        } elseif {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
            dict set names $index $name
        } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])} $line -> name direction]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            set name [string map {\\ ""} $name]
            dict set pins $name [dict get {I input O output B inout} $direction]
        }
    }
    close $file
    if {$design ne "ats_checker"} {
        fault "$view is of design '$design', not ats_checker"
    }
    if {!$nets} {
        fault "$view has no parasitics (no *D_NET)"
    }
    compare_pins $view $pins
    puts "$view: design $design, [dict size $pins] ports"
}

# Constraints of each mode: the clock, the scan enable and ports that exist
set held {}
foreach mode [dict keys $modes] {
    set view ats_checker_$mode.sdc
    if {![dict exists $present $view]} {
        continue
    }
    set file [open [dict get $present $view]]
    set text [read $file]
    close $file
    lassign [dict get $modes $mode] period scan_enable

    set clocks [regexp -all -inline -line {^\s*create_clock\s.*-period\s+(\S+).*\[get_ports\s+\{?clk\}?\]} $text]
    if {[llength $clocks] != 2} {
        fault "$view does not create the clock clk on its port exactly once"
    } elseif {![string is double -strict [lindex $clocks 1]] || abs([lindex $clocks 1] - $period) > 0.5} {
        fault "$view gives clk a period of [lindex $clocks 1] ps, not $period ps"
    }

    set cases [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $text]
    set scan_held ""
    foreach {- value names} $cases {
        foreach name $names {
            dict lappend held $mode $name
            if {$name eq "scan_en"} {
                set scan_held $value
            }
        }
    }
    if {$scan_enable eq "" && $scan_held ne ""} {
        fault "$view holds scan_en at $scan_held, which the mode leaves free"
    } elseif {$scan_held ne $scan_enable} {
        fault "$view does not hold scan_en at $scan_enable"
    }

    # Port patterns, with bus brackets taken literally
    set patterns 0
    foreach {- list word} [regexp -all -inline {\[get_ports\s+(?:-filter\s+"[^"]*"\s+)?(?:\{([^\}]*)\}|([^\s\]]+))\s*\]} $text] {
        foreach pattern [concat $list $word] {
            incr patterns
            set glob [string map {[ \\[ ] \\]} $pattern]
            set found 0
            foreach port [dict keys $ports] {
                if {[string match $glob $port]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                fault "$view: get_ports $pattern matches no port"
            }
        }
    }
    puts "$view: clk [lindex $clocks 1] ps, scan_en held at '$scan_held', $patterns port patterns"
}

# Liberty: library, corner, pins and arcs of one view
proc read_liberty {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set result [dict create library "" voltage "" temperature "" cell "" pins {} clocks {} clock_to_output {}]
    set timing_type ""
    set arcs {}
    set types {}
    set buses {}
    set stack {}
    foreach line [split $text \n] {
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {$opens && [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
            set owner [lindex $stack end]
            if {$group eq "library"} {
                dict set result library $name
            } elseif {$group eq "cell"} {
                dict set result cell $name
            } elseif {$group eq "type"} {
                dict set types $name {}
            } elseif {$group eq "bus" && [lindex $owner 0] eq "cell"} {
                dict set buses $name {}
            } elseif {$group eq "timing" && [lindex $owner 0] in {pin bus}} {
                dict incr arcs [lindex $owner 1]
                set timing_type ""
            }
            lappend stack [list $group $name]
            incr opens -1
        }
        for {} {$opens > 0} {incr opens -1} {
            lappend stack {group ""}
        }
        lassign [lindex $stack end] kind name
        if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            if {$kind eq "library" && $key in {nom_voltage nom_temperature}} {
                dict set result [string range $key 4 end] $value
            } elseif {$kind eq "type" && $key in {bit_from bit_to}} {
                dict set types $name $key $value
            } elseif {$kind eq "bus" && $key in {bus_type direction}} {
                dict set buses $name $key $value
            } elseif {$kind eq "pin" && $key eq "direction"} {
                dict set result pins $name $value
            } elseif {$kind eq "pin" && $key eq "clock" && $value eq "true"} {
                dict lappend result clocks $name
            } elseif {$kind eq "timing" && $key eq "timing_type"} {
                set timing_type $value
            }
        }
        # Clock-to-output: the first entry of each rising-edge arc's cell_rise table
        if {$kind eq "cell_rise" && $timing_type eq "rising_edge"
                && [regexp {^\s*values\s*\(\s*"\s*([^",\s]+)} $line -> first]} {
            if {![string is double -strict $first]} {
                dict set result unread "clock-to-output entry '$first' is no number"
            } else {
                dict lappend result clock_to_output $first
            }
        }
        set stack [lrange $stack 0 end-$closes]
    }

    # Bus bits without a pin group of their own take the bus's direction and arcs
    dict for {bus attributes} $buses {
        if {![dict exists $attributes bus_type] || ![dict exists $types [dict get $attributes bus_type] bit_from]
                || ![dict exists $types [dict get $attributes bus_type] bit_to]} {
            dict set result unread "bus $bus has no bus_type with a range"
            continue
        }
        set range [dict get $types [dict get $attributes bus_type]]
        set from [dict get $range bit_from]
        set to [dict get $range bit_to]
        for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
            set pin "$bus\[$bit\]"
            if {![dict exists $result pins $pin] && [dict exists $attributes direction]} {
                dict set result pins $pin [dict get $attributes direction]
            }
            if {[dict exists $arcs $bus]} {
                dict incr arcs $pin [dict get $arcs $bus]
            }
        }
    }
    dict set result arcs $arcs
    set start [regexp -inline -indices -line {^\s*library\s*\(.*$} $text]
    dict set result text [string range $text [expr {$start eq "" ? 0 : [lindex $start 0 1] + 1}] end]
    return $result
}

set texts {}
set clock_to_output {}
foreach mode [dict keys $modes] {
    foreach corner [dict keys $corners] {
        set view ats_checker_${mode}_$corner.lib
        if {![dict exists $present $view]} {
            continue
        }
        set liberty [read_liberty [dict get $present $view]]
        dict set texts $view [dict get $liberty text]
        if {[dict get $liberty library] ne "ats_checker_${mode}_$corner"} {
            fault "$view holds library '[dict get $liberty library]', not ats_checker_${mode}_$corner"
        }
        if {[dict get $liberty cell] ne "ats_checker"} {
            fault "$view has no cell ats_checker"
        }
        if {[dict exists $liberty unread]} {
            fault "$view: [dict get $liberty unread]"
        }

        lassign [dict get $corners $corner] voltage temperature
        set read_voltage [dict get $liberty voltage]
        set read_temperature [dict get $liberty temperature]
        if {![string is double -strict $read_voltage] || ![string is double -strict $read_temperature]
                || abs($read_voltage - $voltage) > 0.001 || abs($read_temperature - $temperature) > 0.1} {
            fault "$view is at '$read_voltage' V and '$read_temperature' C, not [string toupper $corner] ($voltage V, $temperature C)"
        }

        compare_pins $view [dict get $liberty pins]
        if {"clk" ni [dict get $liberty clocks]} {
            fault "$view does not mark clk as a clock"
        }

        # Every live pin has an arc, but those that the mode holds constant
        set constant [concat $idle [expr {[dict exists $held $mode] ? [dict get $held $mode] : {}}]]
        set without {}
        dict for {pin direction} [dict get $liberty pins] {
            if {$pin ni $constant && ![dict exists $liberty arcs $pin]} {
                lappend without $pin
            }
        }
        foreach pin [lrange $without 0 9] {
            fault "$view has no timing arc on $pin"
        }
        if {[llength $without] > 10} {
            fault "... and [expr {[llength $without] - 10}] more pins without an arc in $view"
        }
        set delays [lsort -real [dict get $liberty clock_to_output]]
        if {![llength $delays]} {
            fault "$view has no clock-to-output arc"
        } else {
            dict set clock_to_output $view [list [lindex $delays 0] [lindex $delays end]]
        }
        puts "$view: library [dict get $liberty library], $read_voltage V, $read_temperature C,\
            [dict size [dict get $liberty pins]] pins, [llength $without] without an arc,\
            clock-to-output [join [expr {[llength $delays] ? [list [lindex $delays 0] [lindex $delays end]] : {none}}] { to }] ps"
    }
}

# A view copied from the other mode would pass all of the above
foreach corner [dict keys $corners] {
    set views [lmap mode [dict keys $modes] {string cat ats_checker_${mode}_$corner.lib}]
    if {[llength [lmap view $views {if {![dict exists $texts $view]} continue; set view}]] == 2
            && [dict get $texts [lindex $views 0]] eq [dict get $texts [lindex $views 1]]} {
        fault "[lindex $views 1] has the same content as [lindex $views 0]"
    }
}

# Each view is written in a session with only its corner's libraries loaded. A view
# that took a slower corner's delays would hide hold misses at the top, so the
# fastest and the slowest clock-to-output must both fall from SS to TT to FF.
foreach mode [dict keys $modes] {
    set previous ""
    foreach corner [dict keys $corners] {
        set view ats_checker_${mode}_$corner.lib
        if {![dict exists $clock_to_output $view]} {
            continue
        }
        lassign [dict get $clock_to_output $view] fastest slowest
        if {$previous ne ""} {
            lassign [dict get $clock_to_output $previous] previous_fastest previous_slowest
            if {!($fastest < $previous_fastest) || !($slowest < $previous_slowest)} {
                fault "$view clock-to-output $fastest to $slowest ps is not below $previous's $previous_fastest to $previous_slowest ps"
            }
        }
        set previous $view
    }
}

if {$faults} {
    puts "hand-off check: $faults faults"
    exit 1
}
puts "hand-off check: pass"
