# Before detailed placement: the south keep-out lifted
# The keep-out steers global placement and the first repair only. Detailed
# placement would take its rows as no rows at all and fail its check on the
# taps there.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
