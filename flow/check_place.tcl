# Checks and timing after placement

# Supplies of the cells that placement added
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] unconnected supply pins, such as [lrange $unconnected 0 4]"
}

# Every name in the constraints matches something
# The SDC is read once more with queries that stop at a pattern that matches
# nothing, since OpenSTA only warns of those.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query plain_$query
    proc $query {args} [format {
        if {"-quiet" ni $args && "-of_objects" ni $args} {
            foreach pattern [lindex $args end] {
                if {![llength [plain_%1$s {*}[lrange $args 0 end-1] $pattern]]} {
                    error "constraint matches nothing: %1$s [lrange $args 0 end-1] $pattern"
                }
            }
        }
        plain_%1$s {*}$args
    } $query]
}
set failed [catch {read_sdc $::env(FLOW_SDC)} message]
foreach query $queries {
    rename $query {}
    rename plain_$query $query
}
if {$failed} {
    error $message
}

# Every endpoint is constrained and every register clocked
set report [open $::env(REPORTS_DIR)/3_check_setup.rpt w]
with_output_to_variable setup_text {
    check_setup -verbose
}
puts $report $setup_text
close $report
if {[string trim $setup_text] ne ""} {
    error "check_setup is not clean, see 3_check_setup.rpt:\n[string range $setup_text 0 2000]"
}

# Timing at the slow corner after placement
# Ideal clocks, placement parasitics, the func SDC with its derates and uncertainty
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1

# Worst paths by unit
# Cells are counted along each path; units are the top-level instances they sit in.
set report [open $::env(REPORTS_DIR)/3_worst_paths.rpt w]
puts $report [format "%8s %6s  %-40s %-56s %s" slack cells start end units]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    set units {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_full_name $inst] eq ""} continue
        set name [get_full_name $inst]
        dict set cells $name 1
        dict set units [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "-"}] 1
    }
    puts $report [format "%8.1f %6d  %-40s %-56s %s" [sta::time_sta_ui [$path_end slack]] [dict size $cells] \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]] [join [dict keys $units] " "]]
}
close $report
