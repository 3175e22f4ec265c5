# The channel density limits steer global placement only. The detailed
# placer stalls on partial blockages, so they are removed before it runs.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
