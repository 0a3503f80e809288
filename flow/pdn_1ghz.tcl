# Power grid of the 1.0 GHz grade: the released grid, with more straps over the register files

source $::env(DESIGN_DIR)/pdn.tcl

# Register file straps
# A register file draws about 6.4 mW at 1.0 GHz, and with the released grid
# it reaches M7 through one strap of each net and three via arrays. Its own
# grid gets M7 straps every 2.7 um and a second M5 pair between the released
# ones. Both layers run north to south, so the M6 rows that cross the hold
# queue keep their free tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regfile_grids {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        dict set regfile_grids sram_narrow_[expr {[[$inst getBBox] yMin] / $dbu}] 1
    }
}
foreach grid [dict keys $regfile_grids] {
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.84
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.2
    add_pdn_connect -grid $grid -layers {M7 M8}
}
