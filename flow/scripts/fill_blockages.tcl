# the hold buffer strips beside the banks are partial placement blockages, and the filler placement leaves
# them empty; a row segment between two empty strips then has an n-well that reaches no tap, so the strips
# are opened before the rows are filled
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}
