# ============================================================================
# bank_clock.tcl: bank clock pins hung on the register tree
# ============================================================================

# The tree builder put the bank clock pins on a macro tree of their own
# that split from the register tree at the clock port (run R12). Every
# top-to-bank path then had about 550 ps of clock path on each side that
# the two did not share, and the 5% derate of the constraints took about
# 55 ps of each such path at SS and its mirror from hold at FF. Here the
# pins are taken off before the tree is built, and afterwards each is
# driven from the latest register tree buffer near it that is still early
# enough for the pin's latency target, through a buffer of its own beside
# the pin. The clock paths of a bank and of the top registers around it
# then share the tree down to that buffer. The balance passes that follow
# pad each pin to its target.

# Before the tree
proc bank_clock_detach {} {
  source $::env(FLOW_LIB)/clock.tcl
  clock_detach_macros lsu_bank clk
}

# Late arrival of the clk register clock pins at a percentile, in ps. The
# balance passes pad the early leaves up to the same percentile, so that is
# where the registers end up and what a bank pin's target counts from.
proc bank_clock_register_arrival {percentile} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_is_register $inst]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[string match *hclk* [[$iterm getNet] getName]]} continue
    set arrival [clock_pin_arrival "[$inst getName]/CLK"]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 970 "bank clock: no clocked register"
  }
  set arrivals [lsort -real $arrivals]
  lindex $arrivals [expr {int($percentile / 100.0 * ([llength $arrivals] - 1))}]
}

# A buffer whose input reaches the clk port through buffers alone. A bank
# pin must never hang below a clock gate, which would stop its clock.
proc bank_clock_is_free {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
  return 0
}

# Ungated buffers of the clk tree, as {instance arrival_ps x y}
proc bank_clock_tree_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [string match *hclk* [$net getName]]} continue
    if {![bank_clock_is_free $inst]} continue
    set arrival [clock_pin_arrival "[$inst getName]/Y"]
    if {$arrival eq ""} continue
    lassign [$output getAvgXY] ok x y
    lappend found [list $inst $arrival $x $y]
  }
  return $found
}

# After the tree, with propagated clocks and placement parasitics
proc bank_clock_attach {margin reach} {
  set block [ord::get_db_block]
  set goal [expr {[bank_clock_register_arrival $::env(CLOCK_BALANCE_PERCENTILE)] \
                   - [clock_bank_insertion]}]
  set target [expr {$goal - $margin}]
  set buffers [bank_clock_tree_buffers]
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  foreach entry $::clock_macro_pins {
    lassign $entry name pin
    set bank  [$block findInst $name]
    set iterm [$bank findITerm $pin]
    lassign [$iterm getAvgXY] ok px py

    # Own buffer beside the pin, outside the bank's halo
    set box [$bank getBBox]
    set y [expr {$py > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 2700 : [$box yMin] - 2700}]
    regsub -all {[^A-Za-z0-9_]} $name _ tag

    # The pin is fed from a tap beside a tree buffer at least MARGIN ps
    # ahead of the goal, through repeaters at most REACH um apart, so that
    # the tree buffer sees one pin and none of the wire. In run R14's first
    # tree stage four bank wires of 96 to 260 um on one buffer made its own
    # leaves up to 100 ps late. Of those buffers, the one whose estimated
    # arrival at the pin comes latest without passing the goal is taken,
    # else the earliest estimate.
    set best {}
    foreach candidate $buffers {
      lassign $candidate inst arrival x y0
      if {$arrival > $target} continue
      set distance [ord::dbu_to_microns [expr {abs($x - $px) + abs($y0 - $y)}]]
      set hops [expr {max(1, int(ceil($distance / $reach)))}]
      set estimate [expr {$arrival + ($hops + 1) * $::clock_tap_delay \
                            + $hops * [clock_wire_delay [expr {$distance / $hops}]]}]
      set score [expr {$estimate <= $goal ? $estimate : -$estimate}]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $inst $arrival $distance $hops $estimate]
      }
    }
    if {$best eq ""} {
      utl::error FLW 971 "bank clock: no tree buffer before [format %.1f $target] ps for $name"
    }
    lassign $best score source arrival distance hops estimate

    set feed [[$source findITerm Y] getNet]
    lassign [[$source findITerm Y] getAvgXY] ok sx sy
    for {set hop 0} {$hop < $hops} {incr hop} {
      set fraction [expr {double($hop) / $hops}]
      set repeater [odb::dbInst_create $block $master "clkbank_${tag}_hop$hop"]
      $repeater setLocation [expr {int($sx + ($px - $sx) * $fraction)}] \
        [expr {int($sy + ($y - $sy) * $fraction)}]
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $feed
      set feed [odb::dbNet_create $block "clkbanknet_${tag}_hop$hop"]
      $feed setSigType CLOCK
      [$repeater findITerm Y] connect $feed
    }

    set buffer [odb::dbInst_create $block $master "clkbank_$tag"]
    $buffer setLocation [expr {int($px)}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set net [odb::dbNet_create $block "clkbanknet_$tag"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    utl::info FLW 972 [format "bank clock: %s/%s from %s at %.1f ps, %.1f um away, %d taps and repeaters, %.1f ps expected (goal %.1f ps)" \
      $name $pin [$source getName] $arrival $distance $hops $estimate $goal]
  }
}
