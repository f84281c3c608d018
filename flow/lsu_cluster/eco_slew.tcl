# ============================================================================
# eco_slew.tcl: nets with pins over the slew limit mended on extracted wires
# ============================================================================

# Sourced by the top's ECO rounds 2 to 6 (flow/lib/eco.tcl, as their
# ECO_CLOCK_TCL hook) with the first round's extraction loaded, ahead of
# the repair. In run R16 the first round's repair_design reported four
# nets repaired with no cell added or resized, and sign-off then found the
# same 9 pins over the 320 ps limit at SS as in R15: the output of
# u_bank4/rd_data0[2] over 75 um, a BUFx3 over 112 um, and an output
# buffer driving its port 99 um away. Each net with a load pin over the
# limit here gets a strong driver: a buffer driver becomes the
# ECO_SLEW_BUFFER, and any other driver (a bank output, a gate, an input
# port) gets an ECO_SLEW_BUFFER beside it that drives the whole net. The stage then
# legalizes and routes them with its repair.

# Hold delay cells that drive far loads go next to them first
# (eco_delay_move.tcl, ECO_DELAY_MOVE_DISTANCE in um).
if {[info exists ::env(ECO_DELAY_MOVE_DISTANCE)]} {
  source [file join [file dirname [info script]] eco_delay_move.tcl]
}

# Enable logic of clock gates copied next to the gates whose enable paths
# cross a bank row twice (ECO_GATE_ENABLE_DISTANCE, in um). It comes first,
# on the extraction alone: after the strong drivers, whose nets have no
# wire until the estimates, R31's second round read all but one of those
# enables as met and copied nothing for them.
if {[info exists ::env(ECO_GATE_ENABLE_DISTANCE)]} {
  source [file join [file dirname [info script]] eco_gate_enable.tcl]
}

set eco_slew_report $::env(REPORTS_DIR)/eco_slew_violators.rpt
report_check_types -max_slew -violators > $eco_slew_report
set channel [open $eco_slew_report]
set eco_slew_text [read $channel]
close $channel

set eco_slew_nets {}
foreach line [split $eco_slew_text "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {$port eq ""} {
      utl::error FLW 985 "eco slew: no pin or port $name"
    }
    set net [get_nets -of_objects $port]
  } else {
    set net [get_nets -of_objects $pin]
  }
  dict set eco_slew_nets [get_full_name $net] $net
}

set eco_slew_master [lindex [get_lib_cells $::env(ECO_SLEW_BUFFER)] 0]
if {$eco_slew_master eq ""} {
  utl::error FLW 986 "eco slew: no cell $::env(ECO_SLEW_BUFFER)"
}
set eco_slew_resized 0
set eco_slew_added 0
set eco_slew_index 0
dict for {name net} $eco_slew_nets {
  set db_net [sta::sta_to_db_net $net]
  set driver NULL
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} {
    # A net driven by an input port gets its buffer at the port, moved
    # into the core.
    set port NULL
    foreach bterm [$db_net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port $bterm }
    }
    if {$port eq "NULL"} {
      utl::error FLW 987 "eco slew: net $name has no driving instance pin or input port"
    }
    set box  [$port getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ecoslew_$eco_slew_index -net_name ecoslewnet_$eco_slew_index
    utl::info FLW 988 "eco slew: net $name, input port, buffer ecoslew_$eco_slew_index at it"
    incr eco_slew_index
    incr eco_slew_added
    continue
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    if {$master ne $::env(ECO_SLEW_BUFFER)} {
      replace_cell [get_cells [$inst getName]] $eco_slew_master
      incr eco_slew_resized
    }
    utl::info FLW 988 "eco slew: net $name, driver [$inst getName] $master now $::env(ECO_SLEW_BUFFER)"
    continue
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ecoslew_$eco_slew_index -net_name ecoslewnet_$eco_slew_index
  utl::info FLW 988 "eco slew: net $name, driver [$inst getName] $master, buffer ecoslew_$eco_slew_index beside it"
  incr eco_slew_index
  incr eco_slew_added
}
utl::info FLW 989 "eco slew: [dict size $eco_slew_nets] nets with pins over the limit, $eco_slew_resized drivers resized, $eco_slew_added buffers added"

# The round's repair times each net that it changes on placement estimates
source [file join [file dirname [info script]] eco_estimate.tcl]
