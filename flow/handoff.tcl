# Hand-off views of a routed database

set_thread_count $::env(NUM_CORES)
read_db $::env(ODB_FILE)

switch $::env(VIEW) {
    lef {
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    }
    spef {
        define_process_corner -ext_model_index $::env(RC_MODEL) $::env(CORNER)
        extract_parasitics -ext_model_file $::env(RC_RULES)
        write_spef $::env(VIEW_FILE)
    }
    lib {
        foreach lib $::env(CORNER_LIBS) {
            read_liberty $lib
        }

        # Port budgets count from the built tree, as sign-off reads them
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        set_propagated_clock [all_clocks]
        read_spef $::env(SPEF_FILE)

        write_timing_model -library_name ats_checker_$::env(MODE)_$::env(CORNER) $::env(VIEW_FILE)

        # Port arcs that meet an SRAM rest on its typical-only view
        set inputs [lmap port [get_ports -filter "direction == input"] {
            if {[get_full_name $port] eq "clk"} continue
            set port
        }]
        set srams [get_cells -filter "ref_name =~ fake*"]
        set into [find_timing_paths -from $inputs -to [get_pins -of_objects $srams -filter "direction == input"] -path_delay min_max]
        set out_of [find_timing_paths -from $srams -to [all_outputs] -path_delay min_max]
        puts "SRAMs: [llength $srams], paths from inputs into them: [llength $into], from them to outputs: [llength $out_of]"
    }
    default {
        error "no hand-off view '$::env(VIEW)'"
    }
}
