# ============================================================================
# report_clock_groups.tcl: top register clock arrivals by clock gate
# ============================================================================

# Reads a stage database of the top (CLOCK_GROUPS_ODB, CLOCK_GROUPS_SDC) in
# the ORFS environment, on placement or global-route wires
# (CLOCK_GROUPS_WIRES = placement or global_route), and prints the late
# clock arrival at SS of the clk registers grouped by the clock gate in
# front of them (twins by region counted with their gate), all registers
# together, and the arrival at each bank clock pin. A report, not a check:
# it has no limit. The trials of the top tree (run record R11 and R12,
# section 3) were read with it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_GROUPS_ODB) $::env(CLOCK_GROUPS_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_GROUPS_WIRES) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

set block [ord::get_db_block]

# The clock gate in front of a clock pin, or root:NET for a free register
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return "root:[$net getName]" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [regsub {_(south|spine|north)$} [$inst getName] {}]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "other:$master" }
    set net [$input getNet]
  }
  return "unclocked"
}

proc summary {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set sorted [lsort -real $values]
  format "n=%4d min=%6.1f mean=%6.1f max=%6.1f" [llength $sorted] \
    [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

set all {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set group [gate_of [$inst findITerm CLK]]
  if {$group eq "root:hclk"} continue
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {$arrival eq ""} continue
  lappend all $arrival
  lappend groups($group) $arrival
}
if {![llength $all]} {
  utl::error FLW 970 "clock groups: no clk register has a clock arrival"
}
foreach group [lsort [array names groups]] {
  puts [format "GROUP %-55s %s" $group [summary $groups($group)]]
}
puts "ALL   [summary $all]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lsu_bank"} continue
  puts [format "BANK  %-8s %6.1f" [$inst getName] \
    [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]]
}
