# Guides released after global placement
# The partial blockages and the stage register boxes guide only the global
# placer. Once they are gone the legalizer and every later repair treat the
# boxed registers like any other cell.
source $::env(DESIGN_DIR)/placement_release.tcl

set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
