# Hand-off views of the routed layout

read_db $::env(ODB_FILE)

# Abstract, once for every corner
if {![info exists ::env(CORNER_NAME)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
} else {

    # One corner's libraries, constraints and parasitics
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    # Port budgets count from the built tree, as sign-off reads them
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF_FILE)

    write_timing_model -library_name ats_checker_$::env(CORNER_NAME) $::env(LIB_FILE)
}
