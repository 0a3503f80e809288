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
    }
    default {
        error "no hand-off view '$::env(VIEW)'"
    }
}
