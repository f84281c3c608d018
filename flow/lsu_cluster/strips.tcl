# ============================================================================
# strips.tcl: the strips and channels closed to global placement
# ============================================================================

# The design plan puts the top logic in the spine and keeps the north and
# south strips and the channels between the bank columns for the port
# wires and their buffers. Left free, global placement pulled the lanes'
# issue and skid registers, part of the slot control and of the return
# path into the north strip towards their ports, and the address adders
# and match logic that read them ended up on both sides of the north bank
# row: after the first ECO round of run R31 the worst match path crossed
# the bank row three times, on wires that took 140 to 211 ps a stage.
#
# Both global placements (without and with the pins) therefore see a hard
# placement blockage over every row outside the spine: from the core's
# south edge to the top of the south bank row, and from the bottom of the
# north bank row to the core's north edge, over the whole width. The
# blockages are taken out again after global placement
# (strips_remove.tcl), so that the buffers of the later repairs, and the
# port buffers that legalization moves, may use the strips.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set south_top    {}
set north_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lsu_bank"} continue
  set box [$inst getBBox]
  # North banks are mirrored about x; both rows face the spine.
  if {[$box yMin] > [expr {([$core yMin] + [$core yMax]) / 2}]} {
    if {$north_bottom eq "" || [$box yMin] < $north_bottom} { set north_bottom [$box yMin] }
  } else {
    if {$south_top eq "" || [$box yMax] > $south_top} { set south_top [$box yMax] }
  }
}
if {$south_top eq "" || $north_bottom eq "" || $south_top >= $north_bottom} {
  utl::error FLW 971 "strips: no spine between the bank rows"
}

foreach {name y0 y1} [list south [$core yMin] $south_top north $north_bottom [$core yMax]] {
  set blockage [odb::dbBlockage_create $block [$core xMin] $y0 [$core xMax] $y1]
  utl::info FLW 972 [format "strips: %s blockage %.3f %.3f %.3f %.3f um" $name \
    [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns $y1]]
}
