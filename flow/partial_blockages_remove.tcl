# The detailed placement takes a partial blockage for a hard one and empties it, so the partial
# blockages serve the global placement only and are removed once it has spread the cells.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
