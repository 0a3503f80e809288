# Power grid of the compact derivative
# The 1.0 GHz grade's grid, with the M8 and M9 mesh at the technology's widest
# straps. In outline A the hold queue's east column of register files stands
# under a column of VSS bumps and 26 to 29 um east of the nearest column of
# VDD bumps, so its VDD current runs that far along M8. With the released
# 1.6 um mesh the first layout read 3.06% of static drop there, against
# 2.3% on VSS and under 1.7% elsewhere.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# As released, but for two changes. The M8 and M9 pairs still repeat every
# 6.25 um, with straps 2.0 um wide and 1.125 um apart, above the kit's 1.0 um
# spacing for wide straps. The M5 straps of the two nets stand 2.7 um apart
# rather than side by side. Each M5 strap meets its net's M2 rail every
# other row with a stack of vias through M3 and M4, and with the pair side
# by side both stacks fell in one global-route cell, which lost about a
# third of its M4 tracks. In the 27.84 um band that left M4 one track over
# at a few such cells.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
set m6_pitch 5.4
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.8
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cache macro grid, as released
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
    -cells {fakeram_256x128 fakeram_256x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 1.0 -pitch 12.5 -offset 4.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# Register file and tracker grid
# As released, with the grade's straps over the register files: M5 every
# 0.54 um, M6 on the rows of the core's M6 straps, and M7 every 2.7 um joined
# to M8. All run north to south but M6, so the few nets that cross the files
# keep their M6 rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set narrow_rows {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {fakeram_32x46 fakeregfile_32x46}} {
        # The grid reads instance names as patterns, and the netlist escapes brackets
        set name [string map {\\ {}} [$inst getName]]
        dict lappend narrow_rows [list [[$inst getBBox] yMin] $master] "^[string map {. \\. [ \\\\?\\[ ] \\\\?\\]} $name]\$"
    }
}
foreach {key names} $narrow_rows {
    lassign $key bottom master
    set offset [expr {fmod($m6_pitch - fmod($bottom / double($dbu) - $core_bottom - $m6_offset, $m6_pitch), $m6_pitch)}]
    set grid narrow_[expr {$bottom / $dbu}]_$master
    define_pdn_grid -name $grid -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -instances $names
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset [format %.3f $offset]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
    if {$master eq "fakeregfile_32x46"} {
        add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.84
        add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.2
        add_pdn_connect -grid $grid -layers {M7 M8}
    }
}
