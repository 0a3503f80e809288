# Pin placement
# The transaction layer enters on the west edge and the IOMMU side on the east
# edge below the keep-out, both on M4 and M6. The register port, reset, scan
# and clock come in on the south edge on M5 and M7, with clk at its middle.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

place_pin -pin_name clk -layer M5 -location [list [expr {[$die xMax] / 2.0 / $dbu}] 0] -force_to_die_boundary

set keepout_bottom [expr {[$core yMax] / double($dbu) - $::env(KEEPOUT_HEIGHT)}]
set_io_pin_constraint -pin_names [get_ports tl_*] -region left:*
set_io_pin_constraint -pin_names [get_ports mmu_*] -region right:0-[expr {int($keepout_bottom) - 2}]
set_io_pin_constraint -pin_names [get_ports {reg_* rst_n scan_*}] -region bottom:*
