# Clock tree preparation

set block [ord::get_db_block]

# Clock wires are estimated as M5, where the trunks run
set_wire_rc -clock -layer M5

# Trunk rule: double spacing on M5 and M6
# The kit's width tables have no double width on these layers (M5 goes from
# 0.024 to 0.12 um), and the router drops a rule whose width is off the
# table, spacing and all.
create_ndr -name clock_trunk -spacing {M5 *2 M6 *2}

# SRAM clock pins off the clock net
# The tree builder would put the macros on a tree of their own, clocked apart
# from the registers that meet their data. Once the tree stands, each pin
# gets a short buffer chain from the ungated register tree (clock_repair.tcl).
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach pin [$clock_net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
        lappend ::sram_clock_pins [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
        $pin disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] != 21} {
    error "expected 21 SRAM clock pins on clk, found [llength $::sram_clock_pins]"
}
