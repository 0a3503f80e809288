# ECO netlist for the equivalence check: scan_out ports taken off, physical-only cells left out
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
