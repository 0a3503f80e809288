# Partial blockages after global placement
# They guide only the global placer. The legalizer takes any blockage as a
# full one, so they are removed before the first detailed placement.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
