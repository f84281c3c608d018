# ============================================================================
# floorplan_bad.tcl: placed bank with deliberate floorplan faults
# ============================================================================

# Input of make check-floorplan-bad. The floorplan check must fail on each
# fault planted here: a pin on the wrong edge, a macro turned away from its
# channel, a broken scan chain and a cell inside a macro keep-out.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Pin on the edge away from the spine
set bterm [$block findBTerm "al_valid\[0\]"]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer  [$box getTechLayer]
    set width  [$box getDX]
    set height [$box getDY]
    set x      [$box xMin]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
$bpin setPlacementStatus PLACED

# Data RAM whose pins face the back of its neighbour
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}

# Scan chain cut at its first flop
set first [lindex [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] 0]
$first disconnect

# Cell inside a macro keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set macro_box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro_box xMin] - 500}] [$macro_box yMin]
    break
  }
}

write_db $::env(BAD_ODB)
