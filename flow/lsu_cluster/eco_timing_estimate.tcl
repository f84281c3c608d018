# ============================================================================
# eco_timing_estimate.tcl: the timing repair of an ECO round on global-route
# estimates
# ============================================================================

# Sourced by flow/lib/eco.tcl (ECO_TIMING_ESTIMATE_TCL) in every ECO round
# of the top, after the slew repair and ahead of the setup and hold repair.
# The global router first routes the nets that the round has changed so
# far, and the timing repair then times each net that it changes, or whose
# driver it resizes, on the global router's route; every other net keeps
# its extraction. The slew repair before it keeps the placement estimates
# of eco_estimate.tcl: on global-route estimates it stopped with RSZ-0074
# (no tree from the global routes for a scan-enable net whose 18 pins lie
# within 5 um).
#
# Placement estimates take each net the shortest way. At the top, a net
# between the north or south strip and the spine crosses a bank row on M7,
# the only vertical layer above the banks' blockage, and the router takes
# such nets along M6 to free M7 tracks. On the first ECO round of run R30,
# three nets of the worst path, with pins 92 um apart, had 16 to 18 fF of
# wire on placement estimates, 38 to 39 fF on global-route estimates and 50
# to 53 fF routed and extracted; over all the round's nets with 30 fF or
# more of extracted wire, extraction read 2.53 times the placement
# estimates and 1.22 times the global-route ones. The first two rounds of
# R30 repaired setup on placement estimates to within their 10 ps margin
# but for 10 and 14 endpoints, and routed they read -151.2 and -102.7 ps.
# The cells that the round has added or grown so far are legalized first,
# with every other cell locked, as flow/lib/eco.tcl does after the repair:
# on R31's first round the global router spent over 20 minutes in maze
# routing on the unlegalized cells and was stopped.
set eco_timing_estimate_status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set former [lindex [dict get $cells_before $name] 0]
  if {[[[ord::get_db] findMaster $former] getWidth] != [[$inst getMaster] getWidth]} continue
  dict set eco_timing_estimate_status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {20 10}
dict for {name former} $eco_timing_estimate_status {
  [$block findInst $name] setPlacementStatus $former
}

set eco_timing_estimate_mode {}
if {[info exists ::env(ECO_RESISTANCE_AWARE)] && $::env(ECO_RESISTANCE_AWARE)} {
  set eco_timing_estimate_mode -resistance_aware
}
# With replaced guides the router may end with overflow, as in
# flow/lib/eco.tcl.
if {[info exists ::env(ECO_GUIDES_TCL)] && $::env(ECO_GUIDES_TCL) ne ""} {
  lappend eco_timing_estimate_mode -allow_congestion
}
global_route -end_incremental {*}$eco_timing_estimate_mode
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $::env(WORK_HOME)/reports/route.spef
}
utl::info FLW 968 [format "eco timing estimate: setup %.1f ps at SS, hold %.1f ps at FF before the timing repair" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
