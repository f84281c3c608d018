# ============================================================================
# report_port_clocks.tcl: clock insertion at port registers, one corner
# ============================================================================

source [file join [file dirname [info script]] report_port_clocks_session.tcl]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Clock sources, resets and scan ports have no port registers of their own.
set ignored {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ignored [get_full_name $source]
  }
}
set data_inputs  {}
set data_outputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $ignored} continue
  if {[regexp {^(rst_n|hresetn|scan_)} $name]} {
    lappend ignored $name
  } else {
    lappend data_inputs $port
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[regexp {^scan_} $name]} {
    lappend ignored $name
  } else {
    lappend data_outputs $port
  }
}
if {![llength $data_inputs] || ![llength $data_outputs]} {
  utl::error FLW 956 "report: no data inputs or outputs"
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Clock pin, clock and active edge of every register that is not a macro
set registers {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[is_macro $inst]} continue
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
  if {[llength $clocks] != 1} {
    utl::error FLW 957 "report: [get_full_name $pin] has clocks '$clocks'"
  }
  set edge [expr {[regexp {^DFFL} [get_property $inst ref_name]] ? "fall" : "rise"}]
  dict set registers [get_full_name $inst] [list $pin [lindex $clocks 0] $edge]
}

# Input port registers: register data pins reached from an input through
# logic alone. Macro pins and outputs reached that way are counted apart.
set input_registers {}
set input_other {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set inst [$pin instance]
  if {$inst ne "NULL" && [dict exists $registers [get_full_name $inst]]} {
    dict set input_registers [get_full_name $inst] 1
  } else {
    lappend input_other [get_full_name $pin]
  }
}

# Output port registers: register clock pins that start a path to an output
set output_registers {}
set output_other {}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  set inst [$pin instance]
  if {$inst ne "NULL" && [dict exists $registers [get_full_name $inst]]} {
    dict set output_registers [get_full_name $inst] 1
  } else {
    lappend output_other [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

set times {}
dict for {name entry} $registers {
  lassign $entry pin clock edge
  set time [insertion $pin $edge]
  dict lappend times all,$clock $time
  set port 0
  if {[dict exists $input_registers $name]} {
    dict lappend times input,$clock $time
    set port 1
  }
  if {[dict exists $output_registers $name]} {
    dict lappend times output,$clock $time
    set port 1
  }
  if {$port} {
    dict lappend times port,$clock $time
  }
}

# Worst slack of the port paths, from which the clock-alignment tolerance
# between the levels is derived
proc port_slack {direction ports side} {
  set ends [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  sta::time_sta_ui [[lindex $ends 0] slack]
}
set slacks {}
foreach side {max min} {
  lappend slacks [port_slack from $data_inputs $side] [port_slack to $data_outputs $side]
}
if {"" in $slacks} {
  utl::error FLW 959 "report: no timed path from the inputs or to the outputs"
}

# The same for each bus, named by its prefix
set bus_slacks {}
foreach {direction ports} [list from $data_inputs to $data_outputs] {
  set buses {}
  foreach port $ports {
    regexp {^([a-z]+)} [get_full_name $port] -> bus
    dict lappend buses $bus $port
  }
  foreach bus [lsort [dict keys $buses]] {
    set members [dict get $buses $bus]
    lappend bus_slacks [list $bus [expr {$direction eq "from" ? "input" : "output"}] [llength $members] \
      [port_slack $direction $members max] [port_slack $direction $members min]]
  }
}

# The SDC's own mean over every register must be the one measured here,
# or the two count insertion differently.
set sdc_mean [mean_clock_arrival clk]
set own_mean [mean [dict get $times all,clk]]
if {abs($own_mean - $sdc_mean) > 0.5} {
  utl::error FLW 962 [format "report: mean insertion %.1f ps, the SDC's %.1f ps" $own_mean $sdc_mean]
}

# Bank clock pins of the top
set bank_pins {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] ne "lsu_bank"} continue
  set pin [get_pins -quiet [get_full_name $inst]/clk]
  if {$pin eq ""} {
    utl::error FLW 958 "report: [get_full_name $inst] has no pin clk"
  }
  dict set bank_pins [get_full_name $inst] [insertion $pin rise]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

file mkdir $::env(CLOCK_DIR)
set report [file join $::env(CLOCK_DIR) $::env(DESIGN_NAME).$clock_corner.txt]
set channel [open $report w]
write_header $channel "Clock insertion at port registers, written by scripts/report_port_clocks.tcl"
puts $channel [format "%-16s %s" ignored [lsort -dictionary $ignored]]
puts $channel [format "%-16s %d %d" data_ports [llength $data_inputs] [llength $data_outputs]]
puts $channel [format "%-16s %d %d" other_ends [llength $input_other] [llength $output_other]]
foreach {label ends} [list inputs_to $input_other outputs_from $output_other] {
  if {[llength $ends]} {
    puts $channel [format "%-16s %s" $label [lrange [lsort -dictionary $ends] 0 15]]
  }
}
puts $channel [format "%-16s %.1f" sdc_mean_ps $sdc_mean]
puts $channel [format "%-16s %s %s" setup_in_out_ps {*}[lmap value [lrange $slacks 0 1] {format %.1f $value}]]
puts $channel [format "%-16s %s %s" hold_in_out_ps {*}[lmap value [lrange $slacks 2 3] {format %.1f $value}]]
puts $channel ""
puts $channel "Insertion is the midpoint of the early and late arrival at a register's"
puts $channel "clock pin, in ps from the clock port. Spread is max less min."
puts $channel ""
puts $channel [format "%-10s %-6s %6s %8s %8s %8s %9s" registers clock count min_ps mean_ps max_ps spread_ps]
foreach group {input output port all} {
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    if {![dict exists $times $group,$clock]} continue
    set values [dict get $times $group,$clock]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $channel [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %9.1f" \
      $group $clock [llength $values] $low [mean $values] $high [expr {$high - $low}]]
  }
}
puts $channel ""
puts $channel "Worst slack of the paths from the inputs and to the outputs of each bus,"
puts $channel "in ps."
puts $channel ""
puts $channel [format "%-8s %-6s %5s %9s %9s" bus side ports setup_ps hold_ps]
foreach entry $bus_slacks {
  lassign $entry bus side count setup hold
  puts $channel [format "%-8s %-6s %5d %9s %9s" $bus $side $count \
    [expr {$setup eq "" ? "--" : [format %.1f $setup]}] [expr {$hold eq "" ? "--" : [format %.1f $hold]}]]
}
if {[dict size $bank_pins]} {
  puts $channel ""
  puts $channel "Arrival of the rising clock edge at each bank clock pin, in ps, the"
  puts $channel "midpoint of early and late."
  puts $channel ""
  puts $channel [format "%-10s %-6s %10s" instance pin arrival_ps]
  foreach name [lsort -dictionary [dict keys $bank_pins]] {
    puts $channel [format "%-10s %-6s %10.1f" $name clk [dict get $bank_pins $name]]
  }
}
close $channel

set channel [open $report]
puts [read $channel]
close $channel
