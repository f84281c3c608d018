# ============================================================================
# report_budgets.tcl: bank port budgets in the top's contexts
# ============================================================================

source [file join [file dirname [info script]] report_port_clocks_session.tcl]

foreach name {BUDGET_INPUT_MIN_PS BUDGET_INPUT_MAX_PS BUDGET_OUTPUT_MIN_PS BUDGET_OUTPUT_MAX_PS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    utl::error FLW 960 "budgets: $name is not set to a number"
  }
}
set input_min  $::env(BUDGET_INPUT_MIN_PS)
set input_max  $::env(BUDGET_INPUT_MAX_PS)
set output_min $::env(BUDGET_OUTPUT_MIN_PS)
set output_max $::env(BUDGET_OUTPUT_MAX_PS)

# The top side counts from the top registers' mean clock arrival. The bank
# counts its budgets from its own mean, which the bank clock pin's latency
# target puts at the same time.
set reference [mean_clock_arrival clk]
set period [get_property [get_clocks clk] period]

# Worst of the rise and fall figures of a pin; empty when neither is timed
proc worst {pin property side} {
  set values {}
  foreach transition {rise fall} {
    set value [get_property $pin ${property}_$transition]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::$side {*}$values
}

# Required time of one transition at a pin, from its arrival and slack
proc required {pin side transition} {
  set arrival [arrival $pin $side $transition]
  set slack [get_property $pin slack_${side}_$transition]
  if {$arrival eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}
}

# ----------------------------------------------------------------------------
# Bank pins
# ----------------------------------------------------------------------------

set banks [lsort -dictionary [lmap inst [get_cells *] {
  if {[get_property $inst ref_name] ne "lsu_bank"} continue
  get_full_name $inst
}]]
if {![llength $banks]} {
  utl::error FLW 961 "budgets: no lsu_bank instance in $::env(CLOCK_ODB)"
}

# One record a timed pin: bank, side, bus, top side late and early, setup
# and hold slack. Pins without a timed path are listed apart.
set records {}
set untimed {}
set excluded 0
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$name in {clk VDD VSS} || $direction ni {input output}} continue
    # Scan data moves only in shift mode, so these pins are left to the
    # shift budget.
    if {[string match scan_* $name]} {
      incr excluded
      continue
    }

    if {$direction eq "input"} {
      set late  [worst $pin arrival_max max]
      set early [worst $pin arrival_min min]
      set top_max [expr {$late eq "" ? "" : $late - $reference}]
      set top_min [expr {$early eq "" ? "" : $early - $reference}]
    } else {
      # The top side of an output is what the top's required time at the
      # pin leaves of the cycle, with the uncertainty added back, because
      # the bank's output delay leaves it out.
      set setup_required {}
      set hold_required {}
      foreach transition {rise fall} {
        set value [required $pin max $transition]
        if {$value ne ""} { lappend setup_required $value }
        set value [required $pin min $transition]
        if {$value ne ""} { lappend hold_required $value }
      }
      set top_max [expr {[llength $setup_required]
        ? $period + $reference - $uncertainty(setup) - [tcl::mathfunc::min {*}$setup_required] : ""}]
      set top_min [expr {[llength $hold_required]
        ? $reference + $uncertainty(hold) - [tcl::mathfunc::max {*}$hold_required] : ""}]
    }
    if {$top_max eq "" || $top_min eq ""} {
      lappend untimed $bank/$name
      continue
    }
    regexp {^([a-z]+)} $name -> bus
    lappend records [list $bank $direction $bus $name $top_max $top_min \
      [worst $pin slack_max min] [worst $pin slack_min min]]
  }
}

# Worst figures of a group of records, with the pins of the extremes
proc summary {records} {
  set top_max ""
  set top_min ""
  set setup ""
  set hold ""
  foreach record $records {
    lassign $record bank direction bus name late early setup_slack hold_slack
    if {$top_max eq "" || $late > $top_max} {
      set top_max $late
      set max_pin $bank/$name
    }
    if {$top_min eq "" || $early < $top_min} {
      set top_min $early
      set min_pin $bank/$name
    }
    if {$setup_slack ne "" && ($setup eq "" || $setup_slack < $setup)} { set setup $setup_slack }
    if {$hold_slack ne "" && ($hold eq "" || $hold_slack < $hold)} { set hold $hold_slack }
  }
  list [llength $records] $setup $hold $top_max $max_pin $top_min $min_pin
}

proc cell {value} {
  expr {$value eq "" ? "--" : [format %.1f $value]}
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

set failures {}
foreach pin $untimed {
  lappend failures "$pin $clock_corner: no timed path"
}
set lines {}
foreach bank $banks {
  foreach direction {input output} {
    set group [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $records $bank] $direction]
    if {![llength $group]} {
      lappend failures "$bank $clock_corner $direction: no timed pin"
      continue
    }
    lassign [summary $group] count setup hold top_max max_pin top_min min_pin
    lappend lines [format "%-8s %-6s %5d %9s %9s %9s %9s  %-26s %-26s" $bank $direction $count \
      [cell $setup] [cell $hold] [cell $top_max] [cell $top_min] \
      [lindex [split $max_pin /] 1] [lindex [split $min_pin /] 1]]
    set low  [expr {$direction eq "input" ? $input_min : $output_min}]
    set high [expr {$direction eq "input" ? $input_max : $output_max}]
    if {$top_max > $high} {
      lappend failures [format "%s %s %s top side %.1f ps over the budget of %s ps at %s" \
        $bank $clock_corner $direction $top_max $high $max_pin]
    }
    if {$top_min < $low} {
      lappend failures [format "%s %s %s top side %.1f ps under the minimum of %s ps at %s" \
        $bank $clock_corner $direction $top_min $low $min_pin]
    }
  }
}

set bus_lines {}
foreach direction {input output} {
  set group [lsearch -all -inline -index 1 $records $direction]
  foreach bus [lsort -unique [lmap record $group {lindex $record 2}]] {
    lassign [summary [lsearch -all -inline -index 2 $group $bus]] count setup hold top_max max_pin top_min min_pin
    lappend bus_lines [format "%-6s %-6s %5d %9s %9s %9s %9s  %-26s %-26s" $bus $direction $count \
      [cell $setup] [cell $hold] [cell $top_max] [cell $top_min] $max_pin $min_pin]
  }
}

# Each bus of each instance
set group_lines {}
foreach bank $banks {
  set own [lsearch -all -inline -index 0 $records $bank]
  foreach bus [lsort -unique [lmap record $own {lindex $record 2}]] {
    lassign [summary [lsearch -all -inline -index 2 $own $bus]] count setup hold top_max max_pin top_min min_pin
    lappend group_lines [format "%-8s %-6s %5d %9s %9s %9s %9s  %-26s %-26s" $bank $bus $count \
      [cell $setup] [cell $hold] [cell $top_max] [cell $top_min] \
      [lindex [split $max_pin /] 1] [lindex [split $min_pin /] 1]]
  }
}

set report [file join $::env(CLOCK_DIR) budgets.$clock_corner.txt]
set channel [open $report w]
write_header $channel "Bank port budgets in the top, written by scripts/report_budgets.tcl"
puts $channel [format "%-16s %.1f" reference_ps $reference]
puts $channel [format "%-16s %s %s" input_ps $input_min $input_max]
puts $channel [format "%-16s %s %s" output_ps $output_min $output_max]
puts $channel [format "%-16s %d" scan_pins_left $excluded]
puts $channel [format "%-16s %d %s" untimed [llength $untimed] [lrange $untimed 0 15]]
puts $channel ""
puts $channel "Slacks are the top's, at the bank pins. The top side of an input is its"
puts $channel "late or early arrival at the pin, and that of an output the time from the"
puts $channel "pin to the capturing register's setup or hold, both in ps from the"
puts $channel "reference."
puts $channel ""
puts $channel [format "%-8s %-6s %5s %9s %9s %9s %9s  %-26s %-26s" \
  instance side pins setup_ps hold_ps top_max top_min max_pin min_pin]
foreach line $lines {
  puts $channel $line
}
puts $channel ""
puts $channel "The same figures for each bus over all instances:"
puts $channel ""
puts $channel [format "%-6s %-6s %5s %9s %9s %9s %9s  %-26s %-26s" \
  bus side pins setup_ps hold_ps top_max top_min max_pin min_pin]
foreach line $bus_lines {
  puts $channel $line
}
puts $channel ""
puts $channel "The same figures for each bus of each instance:"
puts $channel ""
puts $channel [format "%-8s %-6s %5s %9s %9s %9s %9s  %-26s %-26s" \
  instance bus pins setup_ps hold_ps top_max top_min max_pin min_pin]
foreach line $group_lines {
  puts $channel $line
}
puts $channel ""
foreach failure $failures {
  puts $channel "FAIL $failure"
}
if {![llength $failures]} {
  puts $channel [format "PASS %s: every bank pin within %s to %s ps in, %s to %s ps out" \
    $clock_corner $input_min $input_max $output_min $output_max]
}
close $channel

set channel [open $report]
puts [read $channel]
close $channel
if {[llength $failures]} {
  exit 1
}
