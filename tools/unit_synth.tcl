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
# A macro whose simulation model is among the files is built from it instead, as registers
set macro_models 0
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_32x46} {
    if {[lsearch -glob $rtl_files "*/$macro.v"] < 0} {
        read_liberty $platform/lib/NLDM/$macro.lib
    } else {
        set macro_models 1
    }
}
if {$macro_models} {
    set_memory_limit 32768
}

# Registers as written, so that eqcheck pairs them by name, as in the block's own synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQN* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Units named in UNIT_BOXES stay black boxes, named by their parameters as in the reference
set box_options {}
if {[info exists ::env(UNIT_BOXES)] && [llength $::env(UNIT_BOXES)] > 0} {
    foreach box $::env(UNIT_BOXES) {
        lappend box_options -blackbox $box
    }
    lappend box_options -boxes_by_parameters
}
read_rtl -top $top {*}$box_options $rtl_files
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/net.v
write_hints $out_dir/hints
