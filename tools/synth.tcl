# Synthesis of ats_checker: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]

# Slow corner, RVT and LVT for logic, macro views last
foreach vt {RVT LVT} {
    foreach group {SEQ AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_32x46} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}

# Cells
# Every register maps to DFFHQNx1, because the scan swap after the floorplan
# replaces it with SDFHx1 and no other flop of the kit has a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQN* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers stay as written, so that the sign-off logic check and eqcheck pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Units keep their borders for the cell count, with logic optimised across them
set_keep_hierarchy -all -across

read_rtl -top ats_checker $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates are instantiated by the RTL wrappers
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/ats_checker.v
write_hints $out_dir/hints
write_register_record -flat $out_dir/registers.tsv

# Cell count by unit
# Taken from the written netlist, whose names carry the path of their unit.
# A unit inside another (u_inv_tracker.u_overlap) is counted on its own row too.
set units {}
set netlist [open $out_dir/ats_checker.v]
foreach line [split [read $netlist] \n] {
    if {![regexp {^\s+\w+\s+\\?(\S+)\s+\($} $line -> name]} continue
    set path [split [string map {/ .} $name] .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    dict incr units $unit
    if {[llength $path] > 2 && [string match u_* $unit] && [string match u_* [lindex $path 1]] && ![string match *_gate [lindex $path 1]]} {
        dict incr units "$unit.[lindex $path 1]"
    }
}
close $netlist
set total 0
set counts [open $out_dir/cells_by_unit.txt w]
puts $counts [format "%-32s %8s" unit cells]
foreach unit [lsort -dictionary [dict keys $units]] {
    puts $counts [format "%-32s %8d" $unit [dict get $units $unit]]
    if {[string first . $unit] < 0} {
        incr total [dict get $units $unit]
    }
}
puts $counts [format "%-32s %8d" total $total]
close $counts
