# the density limit around the band's mouth steers global placement only: legalization treats a
# blockage with a density limit as closed, and the tap cells under it would fail the placement check
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
