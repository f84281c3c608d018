# ============================================================================
# report_budgets.tcl: bank port budgets in the top's contexts
# ============================================================================

source [file join [file dirname [info script]] report_port_clocks_session.tcl]

# Budget table: one line an entry of the bank's sign-off configuration,
# PATTERN INPUT_MIN INPUT_MAX OUTPUT_MIN OUTPUT_MAX in ps, the entry "*"
# first (scripts/budget_table.py).
if {![info exists ::env(BUDGET_TABLE)] || ![file exists $::env(BUDGET_TABLE)]} {
  utl::error FLW 960 "budgets: BUDGET_TABLE is not set to a file"
}
set budgets {}
set channel [open $::env(BUDGET_TABLE)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 5} {
    utl::error FLW 962 "budgets: unparsed budget line '$line'"
  }
  foreach value [lrange $line 1 end] {
    if {![string is double -strict $value]} {
      utl::error FLW 962 "budgets: unparsed budget line '$line'"
    }
  }
  lappend budgets $line
}
close $channel
if {![llength $budgets] || [lindex $budgets 0 0] ne "*"} {
  utl::error FLW 963 "budgets: the table $::env(BUDGET_TABLE) does not start with the entry '*'"
}

# Budget of one pin: the entries that match its name, the tightest figure of
# each. The low and high ends of the input or output pair, and the entries
# that set them.
proc pin_budget {name direction} {
  set offset [expr {$direction eq "input" ? 1 : 3}]
  set low ""
  set high ""
  foreach entry $::budgets {
    set pattern [lindex $entry 0]
    if {![string match $pattern $name]} continue
    set entry_low  [lindex $entry $offset]
    set entry_high [lindex $entry [expr {$offset + 1}]]
    if {$low eq "" || $entry_low < $low} {
      set low $entry_low
      set low_from $pattern
    }
    if {$high eq "" || $entry_high > $high} {
      set high $entry_high
      set high_from $pattern
    }
  }
  list $low $high $low_from $high_from
}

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
    lassign [pin_budget $name $direction] low high low_from high_from
    lappend records [list $bank $direction $bus $name $top_max $top_min \
      [worst $pin slack_max min] [worst $pin slack_min min] $low $high $low_from $high_from]
  }
}

# Worst figures of a group of records, with the pins of the extremes, and
# the least margin of the group's top sides to their own budgets (negative
# for a miss), with its pin
proc summary {records} {
  set top_max ""
  set top_min ""
  set setup ""
  set hold ""
  set max_margin ""
  set min_margin ""
  foreach record $records {
    lassign $record bank direction bus name late early setup_slack hold_slack low high
    if {$top_max eq "" || $late > $top_max} {
      set top_max $late
      set max_pin $bank/$name
    }
    if {$top_min eq "" || $early < $top_min} {
      set top_min $early
      set min_pin $bank/$name
    }
    if {$max_margin eq "" || $high - $late < $max_margin} {
      set max_margin [expr {$high - $late}]
      set max_margin_pin $bank/$name
      set max_budget $high
    }
    if {$min_margin eq "" || $early - $low < $min_margin} {
      set min_margin [expr {$early - $low}]
      set min_margin_pin $bank/$name
      set min_budget $low
    }
    if {$setup_slack ne "" && ($setup eq "" || $setup_slack < $setup)} { set setup $setup_slack }
    if {$hold_slack ne "" && ($hold eq "" || $hold_slack < $hold)} { set hold $hold_slack }
  }
  list [llength $records] $setup $hold $top_max $max_pin $top_min $min_pin \
    $max_margin $max_margin_pin $max_budget $min_margin $min_margin_pin $min_budget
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
set row_format "%-8s %-6s %5s %9s %9s %9s %9s %9s %9s  %-26s %-26s"
set lines {}
foreach bank $banks {
  foreach direction {input output} {
    set group [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $records $bank] $direction]
    if {![llength $group]} {
      lappend failures "$bank $clock_corner $direction: no timed pin"
      continue
    }
    lassign [summary $group] count setup hold top_max max_pin top_min min_pin max_margin - - min_margin
    lappend lines [format $row_format $bank $direction $count \
      [cell $setup] [cell $hold] [cell $top_max] [cell $top_min] [cell $max_margin] [cell $min_margin] \
      [lindex [split $max_pin /] 1] [lindex [split $min_pin /] 1]]
  }
}

set bus_lines {}
foreach direction {input output} {
  set group [lsearch -all -inline -index 1 $records $direction]
  foreach bus [lsort -unique [lmap record $group {lindex $record 2}]] {
    lassign [summary [lsearch -all -inline -exact -index 2 $group $bus]] \
      count setup hold top_max max_pin top_min min_pin max_margin - - min_margin
    lappend bus_lines [format $row_format $bus $direction $count \
      [cell $setup] [cell $hold] [cell $top_max] [cell $top_min] [cell $max_margin] [cell $min_margin] \
      $max_pin $min_pin]
  }
}

# Each bus of each instance, and a failure for each bus of an instance
# that misses its budget, at its worst pin
set group_lines {}
foreach bank $banks {
  set own [lsearch -all -inline -exact -index 0 $records $bank]
  foreach bus [lsort -unique [lmap record $own {lindex $record 2}]] {
    set group [lsearch -all -inline -exact -index 2 $own $bus]
    lassign [summary $group] count setup hold top_max max_pin top_min min_pin \
      max_margin max_margin_pin max_budget min_margin min_margin_pin min_budget
    lappend group_lines [format $row_format $bank $bus $count \
      [cell $setup] [cell $hold] [cell $top_max] [cell $top_min] [cell $max_margin] [cell $min_margin] \
      [lindex [split $max_pin /] 1] [lindex [split $min_pin /] 1]]
    set direction [lindex $group 0 1]
    if {$max_margin < 0} {
      lappend failures [format "%s %s %s top side %.1f ps over the budget of %s ps at %s" \
        $bank $clock_corner $direction [expr {$max_budget - $max_margin}] $max_budget $max_margin_pin]
    }
    if {$min_margin < 0} {
      lappend failures [format "%s %s %s top side %.1f ps under the minimum of %s ps at %s" \
        $bank $clock_corner $direction [expr {$min_budget + $min_margin}] $min_budget $min_margin_pin]
    }
  }
}

set report [file join $::env(CLOCK_DIR) budgets.$clock_corner.txt]
set channel [open $report w]
write_header $channel "Bank port budgets in the top, written by scripts/report_budgets.tcl"
puts $channel [format "%-16s %.1f" reference_ps $reference]
foreach entry $budgets {
  puts $channel [format "%-16s %-8s in %s %s out %s %s" budget_ps {*}$entry]
}
puts $channel [format "%-16s %d" scan_pins_left $excluded]
puts $channel [format "%-16s %d %s" untimed [llength $untimed] [lrange $untimed 0 15]]
puts $channel ""
puts $channel "Slacks are the top's, at the bank pins. The top side of an input is its"
puts $channel "late or early arrival at the pin, and that of an output the time from the"
puts $channel "pin to the capturing register's setup or hold, both in ps from the"
puts $channel "reference. Each pin has the tightest budget of the entries whose pattern"
puts $channel "matches its name; max_mgn is the least budget maximum less top_max and"
puts $channel "min_mgn the least top_min less budget minimum, negative for a miss."
puts $channel ""
puts $channel [format $row_format instance side pins setup_ps hold_ps top_max top_min max_mgn min_mgn max_pin min_pin]
foreach line $lines {
  puts $channel $line
}
puts $channel ""
puts $channel "The same figures for each bus over all instances:"
puts $channel ""
puts $channel [format $row_format bus side pins setup_ps hold_ps top_max top_min max_mgn min_mgn max_pin min_pin]
foreach line $bus_lines {
  puts $channel $line
}
puts $channel ""
puts $channel "The same figures for each bus of each instance:"
puts $channel ""
puts $channel [format $row_format instance bus pins setup_ps hold_ps top_max top_min max_mgn min_mgn max_pin min_pin]
foreach line $group_lines {
  puts $channel $line
}
puts $channel ""
foreach failure $failures {
  puts $channel "FAIL $failure"
}
if {![llength $failures]} {
  puts $channel [format "PASS %s: every bank pin of %d within its budget (%d entries)" \
    $clock_corner [llength $records] [llength $budgets]]
}
close $channel

set channel [open $report]
puts [read $channel]
close $channel
if {[llength $failures]} {
  exit 1
}
