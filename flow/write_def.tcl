# Layout database to DEF, and to a netlist when one is asked for
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
if {[info exists ::env(NETLIST_FILE)]} {
    write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
}
