# ============================================================================
# report_clock_leaves.tcl: top clock leaves by region, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {CLOCK_ODB CLOCK_SDC CLOCK_SPEF} {
  if {$::env($name) eq "" || ![file exists $::env($name)]} {
    utl::error FLW 980 "leaves: $name '$::env($name)' not found"
  }
}
read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
report_worst_slack -max

source $::env(FLOW_LIB)/clock.tcl
source $::env(BLOCK_DIR)/balance.tcl
set block [ord::get_db_block]

# Regions from the bank rows
set rows_bottom 1e12
set rows_top    -1e12
set spine_bottom -1e12
set spine_top    1e12
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lsu_bank"} continue
  set box [$inst getBBox]
  set rows_bottom [expr {min($rows_bottom, [$box yMin])}]
  set rows_top    [expr {max($rows_top, [$box yMax])}]
  if {[$box yMax] < $middle} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
if {$rows_top < $rows_bottom} {
  utl::error FLW 981 "leaves: no lsu_bank instance"
}
proc region {y} {
  if {$y >= $::rows_top} { return north }
  if {$y <= $::rows_bottom} { return south }
  if {$y >= $::spine_bottom && $y <= $::spine_top} { return spine }
  return rows
}

# Mean late arrival of each clk leaf's registers
set count 0
set sums {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match *hclk* [$net getName]]} continue
  set driver NULL
  set total 0.0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[clock_is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set arrival [clock_pin_arrival "[[$iterm getInst] getName]/CLK"]
      if {$arrival eq ""} continue
      set total [expr {$total + $arrival}]
      incr registers
    }
  }
  if {$driver eq "NULL" || !$registers} continue
  set x [[$driver getBBox] xMin]
  set y [[$driver getBBox] yMin]
  set place [region $y]
  set mean [expr {$total / $registers}]
  set gate [clock_leaf_gate $driver]
  puts [format "LEAF %-8s %7.1f %6.1f %6.1f %3d %s %s" $place $mean \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $registers [$net getName] \
    [expr {$gate eq "NULL" ? "-" : [$gate getName]}]]
  dict lappend sums $place $mean
  dict lappend sums all $mean
  incr count
}
if {!$count} {
  utl::error FLW 982 "leaves: no clock leaf with a timed register"
}
foreach place {north rows spine south all} {
  if {![dict exists $sums $place]} continue
  set values [lsort -real [dict get $sums $place]]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts [format "REGION %-6s %4d leaves  min %6.1f  mean %6.1f  max %6.1f ps" $place \
    [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}
