# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on M1 and M2, straps on M5 and M6 over the rows, M7 landing straps,
# and a mesh of M8 and M9 over the whole block. M8 and M9 pairs repeat every
# 6.25 um, so any 16 um bump pad of either rail covers two straps of its net
# both ways. The first mesh, at 12.5 um, left 11% of static drop at the
# register files.
# The M7 pairs repeat every 5.4 um, so that both nets cross even the 6 um
# wide register files and the tracker macro.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set m6_pitch 5.4
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.525 -pitch 6.25 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the cut spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros bring VDD and VSS as M4 rails across their width. M5 straps over
# each macro join them, and M6 landing pieces at the M8 pitch carry stacked
# vias up to the M7 straps that cross the macro. The grid's halo is 1 um,
# inside the 2 um halo of the rows, so the rails beside a macro still meet
# the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
    -cells {fakeram_256x128 fakeram_256x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 1.0 -pitch 12.5 -offset 4.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# Register file and tracker grid
# These narrow macros draw a cache macro's power from a sixth of its area,
# nearly all at their clock pins (a register file about 5.6 mW in the
# analysis). With the bank's grid each fed the core's M7 through one via, so
# they get M5 straps every 1.08 um and M6 straps that meet the M7 strap of
# each net over the macro.
# M6 is the only horizontal layer over these macros, so their M6 straps lie
# on the rows of the core's M6 straps, which end at the macros' halos. A wire
# that crosses the hold queue's register files then keeps to one free row.
# Straps of their own every 1.536 um took half of M6 there, and the global
# route overflowed on the register files.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set narrow_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fakeram_32x46 fakeregfile_32x46}} {
        # The grid reads instance names as patterns, and the netlist escapes brackets
        set name [string map {\\ {}} [$inst getName]]
        dict lappend narrow_rows [[$inst getBBox] yMin] "^[string map {. \\. [ \\\\?\\[ ] \\\\?\\]} $name]\$"
    }
}
foreach {bottom names} $narrow_rows {
    set offset [expr {fmod($m6_pitch - fmod($bottom / double($dbu) - $core_bottom - $m6_offset, $m6_pitch), $m6_pitch)}]
    set grid sram_narrow_[expr {$bottom / $dbu}]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -instances $names
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset [format %.3f $offset]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
}
