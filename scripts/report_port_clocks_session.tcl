# ============================================================================
# report_port_clocks_session.tcl: one corner of a level, timed
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 950 "report: one corner a session, not '$::env(CORNERS)'"
}
set clock_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {CLOCK_ODB CLOCK_SDC} {
  if {![file exists $::env($name)]} {
    utl::error FLW 951 "report: $name $::env($name) not found"
  }
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# Clock tree
#
# A tree counts as built once the clock port drives a buffer or an
# inverter. Before that the clocks stay ideal, so every insertion reads 0.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 952 "report: no net on the clock port clk"
}
set tree_built 0
foreach iterm [[$clock_port getNet] getITerms] {
  if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 1
  }
}

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne "" && ![file exists $spef]} {
  utl::error FLW 953 "report: CLOCK_SPEF $spef not found"
}
if {$spef eq "" && $tree_built && [info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
proc read_parasitics {spef} {
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics $spef

# Constraints
#
# The SDC measures the registers' mean clock arrival as it is read, so the
# wires must be known first. Its set_load then needs the SPEF once more.
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(CLOCK_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics $spef

# Macro masters, the bank and the SRAMs
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

proc is_macro {inst} {
  expr {[get_property $inst ref_name] in $::macro_masters}
}

# OpenSTA has no query for the clock uncertainty, so it is read back from
# the constraints as written.
file mkdir $::env(CLOCK_DIR)
set written [file join $::env(CLOCK_DIR) $::env(DESIGN_NAME).$clock_corner.written.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
foreach side {setup hold} {
  set pattern [string map [list SIDE $side] {^set_clock_uncertainty -SIDE ([0-9.]+) clk$}]
  if {![regexp -line -- $pattern $text -> value]} {
    utl::error FLW 954 "report: no $side uncertainty on clk in $written"
  }
  set uncertainty($side) $value
}

# Mean of a list of numbers
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The pin's arrival of one transition, early or late; empty when none
proc arrival {pin side transition} {
  set value [get_property $pin arrival_${side}_$transition]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Insertion of a clock pin: midway between its early and late arrival of
# the given edge, as the port budgets count it. An ideal clock has none,
# although OpenSTA still propagates arrivals through its net.
proc insertion {pin edge} {
  if {!$::tree_built} {
    return 0.0
  }
  set early [arrival $pin min $edge]
  set late  [arrival $pin max $edge]
  if {$early eq "" || $late eq ""} {
    utl::error FLW 955 "report: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc relative {path} {
  set root $::env(PROJECT_DIR)/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

# Header lines shared by both reports
proc write_header {channel title} {
  global clock_corner tree_built spef uncertainty
  puts $channel "# $title"
  puts $channel [format "%-16s %s" level $::env(DESIGN_NAME)]
  puts $channel [format "%-16s %s" corner $clock_corner]
  puts $channel [format "%-16s %s" database [relative $::env(CLOCK_ODB)]]
  puts $channel [format "%-16s %s" constraints [relative $::env(CLOCK_SDC)]]
  if {$spef ne ""} {
    puts $channel [format "%-16s %s" parasitics [relative $spef]]
  } else {
    puts $channel [format "%-16s %s" parasitics "placement estimate"]
  }
  puts $channel [format "%-16s %s" clock_tree [expr {$tree_built ? "built, propagated" : "none, ideal"}]]
  puts $channel [format "%-16s %s" period_ps [get_property [get_clocks clk] period]]
  puts $channel [format "%-16s %s %s" uncertainty_ps $uncertainty(setup) $uncertainty(hold)]
}
