# ============================================================================
# pins.tcl: bank pins on the spine-facing edge, grouped by bus
# ============================================================================

# Groups run west to east as the top level feeds them: steering, tag and
# grant buses from the front end, results to the return crossbar, then the
# write path and the register and test pins. The clock pin is in the middle.
set groups {
  {al_ tw_ gr_ pk_}
  {rt_ rd_}
  {fl_ st_}
  {cf_ ev_ el_ rst_n scan_}
}

set block  [ord::get_db_block]
set die    [$block getDieArea]
set left   [ord::dbu_to_microns [$die xMin]]
set right  [ord::dbu_to_microns [$die xMax]]
set edge   $::env(SPINE_EDGE)

# Corners stay free for the top-level channels.
set margin 2.0
set span   [expr {$right - $left - 2 * $margin}]

proc pins_with_prefixes {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk"} continue
    foreach prefix $prefixes {
      if {[string match "${prefix}*" $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Regions in proportion to pin counts
# ----------------------------------------------------------------------------

set total 0
foreach prefixes $groups {
  set members($prefixes) [pins_with_prefixes $prefixes]
  incr total [llength $members($prefixes)]
}

set x [expr {$left + $margin}]
foreach prefixes $groups {
  set count [llength $members($prefixes)]
  if {$count == 0} {
    utl::error FLW 902 "bank pins: no port with prefixes $prefixes"
  }
  set x_end [expr {$x + $span * $count / double($total)}]
  set_io_pin_constraint -pin_names $members($prefixes) -region $edge:$x-$x_end
  set x $x_end
}

set middle [expr {($left + $right) / 2.0}]
set_io_pin_constraint -pin_names clk -region $edge:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]

# Nothing is left for another edge.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name eq "clk"} continue
  set found 0
  foreach prefixes $groups {
    if {$name in $members($prefixes)} { set found 1 }
  }
  if {!$found} {
    utl::error FLW 903 "bank pins: $name belongs to no pin group"
  }
}
