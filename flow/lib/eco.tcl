# ============================================================================
# eco.tcl: timing repair on the routed database with extracted wires
# ============================================================================

# The round starts from the router's filled database, so that a rerun gives
# the same result, and writes 5_route.odb for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The route stage's report extracted this database in a session of its own.
# Extraction here would drop the router's patches from the database that
# this round writes, and sign-off then finds them missing from the GDS.
set spef $::env(WORK_HOME)/reports/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pins of every signal net, with the place and master of each instance, so
# that the nets which the repair touches can be found afterwards
proc eco_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found [list [$inst getName] [[$iterm getMTerm] getName] \
                          [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $found]
  }
  return $pins
}

set before [eco_pins]
remove_fillers
global_route -start_incremental

# A level may change its clock tree first (ECO_CLOCK_TCL), with the router
# in the same incremental mode as the repair.
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set bound {}
if {[info exists ::env(ECO_MAX_ITERATIONS)]} {
  set bound [list -max_iterations $::env(ECO_MAX_ITERATIONS)]
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose {*}$bound

set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose {*}$bound
set_dont_use $delay_cells

detailed_placement
check_placement -verbose

# The wires of a net whose pins changed or moved are taken out, so that the
# router routes it afresh from new guides.
set after   [eco_pins]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 951 "eco: $touched nets touched"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

if {$touched} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
    -droute_end_iter 64
}
if {![design_is_routed]} {
  utl::error FLW 950 "eco: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
