# ============================================================================
# grt_slivers.tcl: the banks' edge strips blocked for the global router
# ============================================================================

# Sourced ahead of the top's global route (PRE_GLOBAL_ROUTE_TCL). The
# bank's abstract blocks M1 to M6 only over its core, 0.54 um inside its
# outline on the east and west sides (flow/lib/abstract.tcl,
# write_abstract_lef -bloat_occupied_layers), so the global router saw
# room in the gcells over a bank's edge. In run R27 it sent fl_data[393]
# down from M7 to M5 and M6 in the gcells over the east edge of u_bank7,
# where the detailed router found no legal track beside the blockage: the
# route stage and the first ECO round each ended with one short between
# that net and u_bank7 on M6. The strip between the blockage and the
# outline is blocked here on M1 to M6 for every bank while the global
# router runs, and flow/lsu_cluster/grt_slivers_remove.tcl takes the
# obstructions out again after it (POST_GLOBAL_ROUTE_TCL): left in for the
# detailed router (run R28), they made wires that run along a bank's
# outline outside it illegal, and detailed routing held at six or seven
# markers. Region adjustments of the router's resources in the strips
# instead (run R29) left the guides as they were.

set grt_slivers_block [ord::get_db_block]
set grt_slivers_tech  [[ord::get_db] getTech]
set grt_slivers_made 0
set ::grt_slivers_obstructions {}
foreach inst [$grt_slivers_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set outline [$inst getBBox]
  # The master's blockage on M6, in the instance's frame
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set core {}
  foreach obs [$master getObstructions] {
    if {[[$obs getTechLayer] getName] ne "M6"} continue
    lassign [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]] x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    if {$orient ni {R0 MX MY R180}} {
      utl::error FLW 963 "grt slivers: [$inst getName] has orientation $orient"
    }
    set core [list [expr {[$outline xMin] + $x0}] [expr {[$outline yMin] + $y0}] \
                   [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}]]
  }
  if {$core eq ""} {
    utl::error FLW 961 "grt slivers: [$inst getName] has no M6 blockage"
  }
  lassign $core cx0 cy0 cx1 cy1
  set strips {}
  if {$cx0 > [$outline xMin]} { lappend strips [list [$outline xMin] [$outline yMin] $cx0 [$outline yMax]] }
  if {$cx1 < [$outline xMax]} { lappend strips [list $cx1 [$outline yMin] [$outline xMax] [$outline yMax]] }
  if {$cy0 > [$outline yMin]} { lappend strips [list [$outline xMin] [$outline yMin] [$outline xMax] $cy0] }
  if {$cy1 < [$outline yMax]} { lappend strips [list [$outline xMin] $cy1 [$outline xMax] [$outline yMax]] }
  foreach strip $strips {
    foreach name {M1 M2 M3 M4 M5 M6} {
      lappend ::grt_slivers_obstructions \
        [odb::dbObstruction_create $grt_slivers_block [$grt_slivers_tech findLayer $name] {*}$strip]
      incr grt_slivers_made
    }
  }
}
utl::info FLW 962 "grt slivers: $grt_slivers_made obstructions over the banks' edge strips"
