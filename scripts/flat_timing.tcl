# ============================================================================
# flat_timing.tcl: flat timing on each level's 6_final.spef, both corners
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stem   $::env(FLAT_OUT)/${mode}_$corner
set top    $::env(FLAT_TOP)
set block  $::env(FLAT_BLOCK)
set result [open $stem.result w]

set started [clock seconds]

proc record {key value} {
  puts $::result "$key $value"
  flush $::result
  puts "FLAT $key $value"
}

proc fail {text} {
  record error "{$text}"
  close $::result
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [concat $::env(FLAT_LIBERTY) [list $::env(FLAT_SDC) \
  $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF)]]
foreach path $inputs {
  if {![file isfile $path]} { fail "missing file $path" }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach path $::env(FLAT_LIBERTY) {
  read_liberty $path
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design $top]} { fail "link of $top failed" }

set copies {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $block} {
    lappend copies [get_full_name $instance]
  }
}
if {[llength $copies] == 0} { fail "no instance of $block in $top" }
record copies "{$copies}"
record link_s [expr {[clock seconds] - $started}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Both levels carry one extraction each, with the kit's single RC rule set,
# and it is read at both corners. Every SPEF must be in before the first
# timing query, since a net across the bank's edge that was timed already
# keeps the parasitics of one level only.
read_spef $::env(FLAT_TOP_SPEF)
set skipped [expr {[info exists ::env(FLAT_SPEF_SKIP)] ? $::env(FLAT_SPEF_SKIP) : {}}]
foreach path $copies {
  if {$path in $skipped} {
    puts "FLAT parasitics of $path left out"
    continue
  }
  read_spef -path $path $::env(FLAT_BLOCK_SPEF)
}

# Every loaded net of both levels must be annotated. The report also lists
# drivers without loads (dummy clock loads, unread SRAM outputs), which
# extraction leaves out and which time nothing.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { fail "no pin $name from the annotation report" }
  set count 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_load]} { incr count }
  }
  $others finish
  return $count
}

report_parasitic_annotation -report_unannotated > $stem.annotation.txt
set handle [open $stem.annotation.txt]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "unreadable parasitic annotation report"
}

# A partially annotated driver is listed with its missing loads below it.
set section ""
set missing {}
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} continue
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section ne "" || [load_count $name] > 0} { lappend missing $name }
}
record parasitics_s [expr {[clock seconds] - $started}]
record unannotated_drivers $unannotated
record partially_annotated $partial
record unannotated_loaded [llength $missing]
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded drivers without parasitics ([join [lrange $missing 0 4] {, }])"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC counts port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
record constraints_s [expr {[clock seconds] - $started}]

# The SRAM views are typical only, so they carry twice the derate, as in the
# bank's own constraints. The top's SDC has no SRAM of its own.
foreach sram $::env(FLAT_SRAMS) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach {kind side} {setup max hold min} {
  record ${kind}_wns [format %.1f [sta::worst_slack -$side]]
  record ${kind}_tns [format %.1f [sta::total_negative_slack -$side]]
  record ${kind}_failing [sta::endpoint_violation_count $side]
}
record endpoints [sta::endpoint_count]
record slack_s [expr {[clock seconds] - $started}]

# Worst path of each kind
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $stem.paths.txt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $stem.paths.txt
report_worst_slack -max -digits 1 >> $stem.paths.txt
report_worst_slack -min -digits 1 >> $stem.paths.txt

record seconds [expr {[clock seconds] - $started}]
close $result
exit 0
