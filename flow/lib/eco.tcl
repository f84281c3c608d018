# ============================================================================
# eco.tcl: timing repair on the routed database with extracted wires
# ============================================================================

# The round starts from the router's filled database, so that a rerun gives
# the same result, and writes 5_route.odb for the final stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FLOW_LIB)/hold_mend.tcl
set_propagated_clock [all_clocks]

# load_design leaves the platform's barred cells free, so the list is set
# here. Scan flops stay free for sizing alone, since the repair never turns
# a flop into a scan flop: with them barred, the bank's round of run R23
# left -2.9 ps behind a queue register (SDFHx1 driving 25 fF at 315 ps).
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells SDF*]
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
set setup_before [sta::worst_slack -max -scene slow]
set hold_before  [sta::worst_slack -min -scene fast]
set slew_before  [sta::max_slew_violation_count]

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

# Master and origin of every instance
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

remove_fillers
set before       [eco_pins]
set cells_before [eco_cells]
global_route -start_incremental

# A level may change its clock tree first (ECO_CLOCK_TCL), with the router
# in the same incremental mode as the repair.
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# A level may change the estimates that the timing repair reads
# (ECO_TIMING_ESTIMATE_TCL), once the slew repair has placed its buffers.
if {[info exists ::env(ECO_TIMING_ESTIMATE_TCL)] && $::env(ECO_TIMING_ESTIMATE_TCL) ne ""} {
  source $::env(ECO_TIMING_ESTIMATE_TCL)
}
set bound {}
if {[info exists ::env(ECO_MAX_ITERATIONS)]} {
  set bound [list -max_iterations $::env(ECO_MAX_ITERATIONS)]
}

# Setup is repaired by sizing alone first, which needs no new site, and
# with buffers only where sizing leaves a violation.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose {*}$bound \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose {*}$bound
}

set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose {*}$bound

# Endpoints that the hold repair leaves under its margin get a delay cell
# in front of their own pin, where a level asks for it (ECO_HOLD_MEND). In
# run R22 the repair left the bank's allocation inputs up to 10.4 ps short
# at FF and inserted nothing there, although the same paths kept 110 ps of
# setup at SS. Port paths keep ECO_HOLD_PORT_MARGIN, since the bank's port
# slack must also cover the bank clock pin's distance from its latency
# target.
set mended 0
set mend_left 0
if {[info exists ::env(ECO_HOLD_MEND)] && $::env(ECO_HOLD_MEND)} {
  set port_margin $::env(ECO_HOLD_MARGIN)
  if {[info exists ::env(ECO_HOLD_PORT_MARGIN)]} {
    set port_margin $::env(ECO_HOLD_PORT_MARGIN)
  }
  lassign [hold_mend eco_hold $::env(ECO_HOLD_MARGIN) $port_margin $::env(ECO_SETUP_MARGIN)] mended mend_left
  utl::info FLW 948 "eco: $mended delay cells put before endpoints, $mend_left endpoints left under their hold margin"
}
set_dont_use $delay_cells
set setup_repaired [sta::worst_slack -max -scene slow]
set hold_repaired  [sta::worst_slack -min -scene fast]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every cell that the repair left alone or swapped for one of the same
# width is locked, so that legalization moves only new and grown cells.
# Moving the others took the wires off thousands of nets in run R12.
set db [ord::get_db]
set cells_repaired [eco_cells]
set status {}
dict for {name cell} $cells_repaired {
  if {![dict exists $cells_before $name]} continue
  set former [lindex [dict get $cells_before $name] 0]
  set master [lindex $cell 0]
  if {[[$db findMaster $former] getWidth] != [[$db findMaster $master] getWidth]} continue
  set inst [$block findInst $name]
  dict set status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# The strips between the bank rows and the die edge are packed. On the
# R12 top four hold buffers found no free sites within 10 um and seven
# rows, and one then moved 19.6 um, so the bound is 20 um along a row and
# 10 um across rows.
detailed_placement -max_displacement {20 10}
dict for {name former} $status {
  [$block findInst $name] setPlacementStatus $former
}

set cells_placed [eco_cells]
set resized 0
set added 0
set removed 0
set moved 0
set largest 0.0
dict for {name cell} $cells_placed {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    incr resized
  }
  lassign [dict get $cells_repaired $name] master x y
  lassign $cell master placed_x placed_y
  if {$x == $placed_x && $y == $placed_y} continue
  if {[dict exists $status $name]} {
    utl::error FLW 955 "eco: locked cell $name moved"
  }
  incr moved
  set distance [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
  set largest [expr {max($largest, $distance)}]
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_placed $name]} { incr removed }
}
utl::info FLW 956 [format "eco: %d cells resized, %d added, %d removed, %d moved by up to %.2f um" \
  $resized $added $removed $moved $largest]
check_placement -verbose

# The wires of a net whose pins changed or moved are taken out, so that the
# router routes it afresh from new guides.
set after    [eco_pins]
set rerouted {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted $name 1
}
set touched [dict size $rerouted]
utl::info FLW 951 "eco: $touched nets touched"
# A level whose global route stage runs in resistance-aware mode routes the
# round's nets in the same mode (ECO_RESISTANCE_AWARE), so that a changed
# clock net keeps the upper layers that the stage gave it.
set resistance_aware {}
if {[info exists ::env(ECO_RESISTANCE_AWARE)] && $::env(ECO_RESISTANCE_AWARE)} {
  set resistance_aware -resistance_aware
}
# A level that replaces guides (ECO_GUIDES_TCL) lets the router end with
# overflow, which the detailed router is left to resolve: the round starts
# from the replaced guides of the round before, which run over gcells that
# the router takes as full, and on the second round of run R34 it rerouted
# 1,029 nets and stopped with GRT-0116 on one overflowed M6 edge (a probe
# outside the build, run with -allow_congestion, counted the edge).
set allow_congestion {}
if {[info exists ::env(ECO_GUIDES_TCL)] && $::env(ECO_GUIDES_TCL) ne ""} {
  set allow_congestion -allow_congestion
}
global_route -end_incremental {*}$resistance_aware {*}$allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect
# A level may replace the guides of some nets before the detailed router
# routes them (ECO_GUIDES_TCL); the hook adds each such net to rerouted and
# takes out its wires.
if {[info exists ::env(ECO_GUIDES_TCL)] && $::env(ECO_GUIDES_TCL) ne ""} {
  source $::env(ECO_GUIDES_TCL)
}

# A level may take out the wires of every other net as well and route the
# whole design afresh from its guides (ECO_REROUTE_ALL), as its route stage
# did. On the top of run R26 the second round's router ended with about
# 1,600 markers that stayed from its fifth to its 64th iteration, most of
# them on the clock gates' root nets and next to the supply rails, around
# wires that the round had left in place.
proc eco_take_out_all {} {
  upvar #0 rerouted rerouted
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr kept
    }
    dict set rerouted [$net getName] 1
  }
  utl::info FLW 960 "eco: wires of $kept more nets taken out, every net routed afresh from its guides"
}

# A level that routes afresh may first try the round with the other nets'
# wires kept, for at most ECO_ROUTE_KEPT_ITERATIONS iterations of the
# router. Where markers remain after them, the round writes nothing and
# leaves the file eco_kept_failed in its results folder, so that make runs
# the round again without the try (ECO_ROUTE_KEPT_ITERATIONS unset), in a
# session of its own: on the R33 bank, a second detailed_route in the same
# session, after every wire had been taken out, kept the first one's 78
# markers through 60 iterations.
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]
set kept_iterations 0
if {$reroute_all && [info exists ::env(ECO_ROUTE_KEPT_ITERATIONS)]} {
  set kept_iterations $::env(ECO_ROUTE_KEPT_ITERATIONS)
}
file delete $::env(RESULTS_DIR)/eco_kept_failed
if {$reroute_all && $kept_iterations == 0} {
  eco_take_out_all
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin of a net that kept its wires,
# next to a changed cell. That net is taken out as well and the route
# repeated, twice at most. The markers left are counted from the router's
# report.
set drc       $::env(REPORTS_DIR)/5_eco_drc.rpt
set route_log $::env(LOG_DIR)/5_eco_route.log
proc eco_route {iterations} {
  upvar #0 rerouted rerouted drc drc route_log route_log access_rounds rounds
  set block [ord::get_db_block]
  while {1} {
    set failed [catch {
      tee -file $route_log [list detailed_route -output_drc $drc -verbose 1 -droute_end_iter $iterations]
    } message]
    if {!$failed} break

    set channel [open $route_log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins]} {
      error $message
    }
    incr rounds
    if {$rounds > 2} {
      utl::error FLW 952 "eco: pins without access point after $rounds routes"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 953 "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[dict exists $rerouted [$net getName]]} {
        utl::error FLW 957 "eco: pin $pin has no access point on a net routed afresh"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set rerouted [$net getName] 1
      utl::info FLW 958 "eco: net [$net getName] of pin $pin routed afresh"
    }
  }
  if {![file exists $drc]} {
    utl::error FLW 959 "eco: no detailed route report $drc"
  }
  set channel [open $drc]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

set access_rounds 0
set markers       0
set start         [clock seconds]
if {$touched} {
  if {$kept_iterations > 0} {
    set markers [eco_route $kept_iterations]
    if {$markers} {
      set channel [open $::env(RESULTS_DIR)/eco_kept_failed w]
      puts $channel "$markers markers after $kept_iterations iterations with wires kept"
      close $channel
      utl::error FLW 961 "eco: $markers markers after $kept_iterations iterations with wires kept"
    }
  } else {
    set markers [eco_route 64]
  }
}
set route_seconds [expr {[clock seconds] - $start}]
set rounds $access_rounds

if {$markers} {
  utl::error FLW 949 "eco: $markers router markers remain"
}
if {![design_is_routed]} {
  utl::error FLW 950 "eco: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# The result is extracted only after it is written, with the route stage's
# rules, so that the slack after the round compares with the slack before.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORTS_DIR)/5_eco.spef
}

set summary [open $::env(REPORTS_DIR)/eco_summary.txt w]
puts $summary [format "%-28s %d" cells_resized $resized]
puts $summary [format "%-28s %d" cells_added $added]
puts $summary [format "%-28s %d" cells_removed $removed]
puts $summary [format "%-28s %d" cells_moved $moved]
puts $summary [format "%-28s %.2f" largest_displacement_um $largest]
puts $summary [format "%-28s %d" nets_touched $touched]
puts $summary [format "%-28s %d" nets_rerouted [dict size $rerouted]]
puts $summary [format "%-28s %d" access_point_rounds $rounds]
puts $summary [format "%-28s %d" route_kept_iterations $kept_iterations]
puts $summary [format "%-28s %d" route_markers $markers]
puts $summary [format "%-28s %d" route_time_s $route_seconds]
puts $summary [format "%-28s %.1f" setup_wns_slow_before_ps $setup_before]
puts $summary [format "%-28s %.1f" setup_wns_slow_repaired_ps $setup_repaired]
puts $summary [format "%-28s %.1f" setup_wns_slow_after_ps \
  [sta::worst_slack -max -scene slow]]
puts $summary [format "%-28s %.1f" hold_wns_fast_before_ps $hold_before]
puts $summary [format "%-28s %.1f" hold_wns_fast_repaired_ps $hold_repaired]
puts $summary [format "%-28s %d" hold_cells_mended $mended]
puts $summary [format "%-28s %d" hold_endpoints_left $mend_left]
puts $summary [format "%-28s %.1f" hold_wns_fast_after_ps \
  [sta::worst_slack -min -scene fast]]
puts $summary [format "%-28s %d" slew_violations_before $slew_before]
puts $summary [format "%-28s %d" slew_violations_after [sta::max_slew_violation_count]]
close $summary

puts [read [set channel [open $::env(REPORTS_DIR)/eco_summary.txt]]]
close $channel
