# Clock insertion and skew at SS on a routed layout, SRAM clock pins included
# openroad -exit -no_init checks/clock_tree_check.tcl, with LAYOUT_DEF, REPORT and FLOW_HOME set

set platform $::env(FLOW_HOME)/platforms/asap7
set skew_limit 40.0
set insertion_aim 320.0

# Every fault is listed, and any fault ends the run with an error
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

# Layout and slow-corner views
read_lef $platform/lef/asap7_tech_1x_201209.lef
set macros {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_32x46}
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(LAYOUT_DEF)

# The clock as the constraints define it, without derates
create_clock -name clk -period 1111 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_propagated_clock [all_clocks]

# Extracted wires
set spef [file rootname $::env(REPORT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $spef
write_spef $spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    fault "no wire was extracted, so the layout is not routed"
}

# Latency of the rising clock edge at every register and SRAM clock pin
proc latency {pin} {
    set late ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$late eq "" || $time > $late} {
                set late $time
            }
        }
    }
    $paths finish
    return $late
}
# Registers, and every clock pin of every SRAM (a register file has two)
sta::worst_slack_cmd max
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin] && $pin ni $sinks} {
            lappend sinks $pin
        }
    }
}
set registers {}
set srams {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    set time [latency $pin]
    if {$time eq ""} {
        fault "$name gets no rising edge of clk"
        continue
    }
    if {[$master isBlock]} {
        dict set srams $name $time
    } else {
        dict set registers $name $time
    }
}
set sram_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr sram_count
    }
}
if {![dict size $registers]} {
    fault "no register is clocked"
}
if {$sram_count && ![dict size $srams]} {
    fault "none of the $sram_count SRAM macros is clocked"
}

# Figures
set report [open $::env(REPORT) w]
proc figure {name value} {
    set line [format "FIGURE %s %.1f" $name $value]
    puts $line
    puts $::report $line
}
if {[dict size $registers]} {
    set times [dict values $registers]
    set all [concat $times [dict values $srams]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    puts $report "registers [llength $times], SRAM clock pins [dict size $srams], SS, extracted wires, no derates"
    figure clock_insertion_ps $mean
    figure clock_insertion_min_ps [tcl::mathfunc::min {*}$all]
    figure clock_insertion_max_ps [tcl::mathfunc::max {*}$all]
    figure clock_skew_registers_ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    figure clock_skew_ps $skew
    if {[dict size $srams]} {
        figure sram_clock_min_ps [tcl::mathfunc::min {*}[dict values $srams]]
        figure sram_clock_max_ps [tcl::mathfunc::max {*}[dict values $srams]]
    }
    puts [format "insertion %.1f ps against the aim of %.0f ps" $mean $insertion_aim]
    if {$skew > $skew_limit} {
        fault [format "skew %.1f ps is above %.0f ps" $skew $skew_limit]
    }

    # Earliest and latest sinks, for the record
    set ranked [lsort -real -stride 2 -index 1 [concat $registers $srams]]
    if {[llength $ranked] > 40} {
        set ranked [concat [lrange $ranked 0 19] [lrange $ranked end-19 end]]
    }
    foreach {name time} $ranked {
        puts $report [format "%8.1f  %s" $time $name]
    }
}
foreach text $faults {
    puts $report "FAULT: $text"
}
close $report

if {[llength $faults]} {
    error "clock tree check: [llength $faults] faults"
}
puts "clock tree check: pass"
