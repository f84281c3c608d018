# ============================================================================
# strips_remove.tcl: the placement blockages of strips.tcl taken out
# ============================================================================

# Run after global placement, ahead of the scan stitching, so that no later
# stage sees them.
set block   [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} continue
  odb::dbBlockage_destroy $blockage
  incr removed
}
if {$removed != 2} {
  utl::error FLW 973 "strips: $removed placement blockages found after global placement, 2 expected"
}
utl::info FLW 974 "strips: $removed placement blockages taken out"
