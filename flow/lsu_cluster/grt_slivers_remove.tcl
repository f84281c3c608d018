# ============================================================================
# grt_slivers_remove.tcl: the global router's obstructions taken out again
# ============================================================================

# Sourced after the top's global route (POST_GLOBAL_ROUTE_TCL). Takes out
# the obstructions that flow/lsu_cluster/grt_slivers.tcl put over the banks'
# edge strips for the global router, so that the detailed router and the
# ECO rounds see the strips as the bank's abstract gives them.

if {![info exists ::grt_slivers_obstructions] || ![llength $::grt_slivers_obstructions]} {
  utl::error FLW 965 "grt slivers: no obstructions to take out"
}
foreach obstruction $::grt_slivers_obstructions {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 966 "grt slivers: [llength $::grt_slivers_obstructions] obstructions taken out after the global route"
set ::grt_slivers_obstructions {}
