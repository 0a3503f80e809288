# Synthesis of one unit for a mutant proof: gatesyn unit_synth.tcl TOP OUT_DIR RTL_FILES...

lassign $argv top out_dir
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 2

foreach vt {RVT LVT} {
    foreach group {SEQ AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
# UNIT_MACROS names the macros read as Liberty cells, so that an empty list reads their models as RTL
set macros {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_32x46}
if {[info exists ::env(UNIT_MACROS)]} {
    set macros $::env(UNIT_MACROS)
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Registers as written, so that eqcheck pairs them by name, as in the block's own synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQN* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# The macro models hold up to 32768 bits, which the check of a proof view builds from registers
set_memory_limit 32768
# UNIT_BOXES names modules read as black boxes, whose outputs the proof then takes as free inputs
set box_options {}
if {[info exists ::env(UNIT_BOXES)]} {
    foreach box $::env(UNIT_BOXES) {
        lappend box_options -blackbox $box
    }
}
if {[llength $box_options] > 0} {
    lappend box_options -boxes_by_parameters
}
read_rtl -top $top {*}$box_options $rtl_files
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/net.v
write_hints $out_dir/hints
