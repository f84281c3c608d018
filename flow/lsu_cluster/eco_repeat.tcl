# ============================================================================
# eco_repeat.tcl: repeaters on long nets whose far pins near the slew limit
# ============================================================================

# Sourced by the top's eighth ECO round (flow/lib/eco.tcl, as its
# ECO_CLOCK_TCL hook) with the sixth round's extraction loaded, ahead of
# the fourth round's slew step and repair (eco_flat.tcl).
#
# The slew step (eco_slew.tcl) gives a net over the limit a strong driver.
# Where the net is long, its slew at the far pin comes from the wire's own
# resistance and capacitance, and a stronger driver changes little: on the
# fourth round of run R35 a BUFx12f that the step had already put there
# drove net25013 over 156 um to wire25013/A, which read 386.1 ps at SS
# before the round and after it, against the 320 ps limit. Such a net gets
# a repeater half way instead, which quarters the wire's own delay on each
# side.
#
# A net is taken when a load pin reads more than (100 - ECO_REPEAT_MARGIN)%
# of 320 ps on the extraction, which sign-off's extraction equals:
# the sixth round of run R35 left hold27901/A at 321.9 ps, a pin of a hold
# cell that its own repair had placed 103 um from the input port that
# drives it, on an estimate under the limit. The loads of such a net that
# lie more than ECO_REPEAT_DISTANCE um from its driver (a cell pin or an
# input port) move behind one ECO_SLEW_BUFFER, placed on an L-shaped route
# from the driver to their centre, at the point nearest half way that lies
# on a row and outside every macro and its ECO_REPEAT_CLEARANCE. A net
# with no load that far, or no such point, gets the slew step's strong
# driver instead (eco_slew.tcl), with this step's margin.

set eco_repeat_margin    $::env(ECO_REPEAT_MARGIN)
set eco_repeat_distance  [ord::microns_to_dbu $::env(ECO_REPEAT_DISTANCE)]
set eco_repeat_clearance [ord::microns_to_dbu $::env(ECO_REPEAT_CLEARANCE)]
set eco_repeat_limit     320.0
set eco_repeat_block     [ord::get_db_block]

# Pins over the reduced limit, by a design limit under the libraries'
# 320 ps. That limit also reaches the bank's input pins, to which the
# bank's view gives none. It is then raised above every library limit, so
# that the libraries' limits alone count again, as before the step: set
# back to 320 ps, it left the bank pins limited, and the slew step after
# this one stopped on one of them in the first try of the round.
set_max_transition [expr {$eco_repeat_limit * (100.0 - $eco_repeat_margin) / 100.0}] [current_design]
set eco_repeat_report $::env(REPORTS_DIR)/eco_repeat_pins.rpt
report_check_types -max_slew -violators > $eco_repeat_report
set_max_transition 1e6 [current_design]
set channel [open $eco_repeat_report]
set eco_repeat_text [read $channel]
close $channel

# A pin by its reported name: brackets in an instance name are part of the
# name, while those of a bank's bus pin index the bus.
proc eco_repeat_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  return $pin
}

# Violating load pins, by net
set eco_repeat_nets {}
set eco_repeat_pins 0
foreach line [split $eco_repeat_text "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} continue
  set pin [eco_repeat_pin $name]
  if {$pin eq ""} {
    utl::info FLW 1101 "eco repeat: $name is a port, left to the slew step"
    continue
  }
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
  dict lappend eco_repeat_nets [$net getName] [list $iterm $slew]
  incr eco_repeat_pins
}

# Macros and their clearance, as boxes
set eco_repeat_macros {}
foreach inst [$eco_repeat_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend eco_repeat_macros [list [expr {[$box xMin] - $eco_repeat_clearance}] [expr {[$box yMin] - $eco_repeat_clearance}] \
                                  [expr {[$box xMax] + $eco_repeat_clearance}] [expr {[$box yMax] + $eco_repeat_clearance}]]
}
set eco_repeat_rows {}
foreach row [$eco_repeat_block getRows] {
  set box [$row getBBox]
  lappend eco_repeat_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc eco_repeat_free {x y} {
  upvar #0 eco_repeat_macros macros eco_repeat_rows rows
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 0 }
  }
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# The slew step's remedy, for a net with no far load or no free point on
# its route, with the margin of this step: an input port or a driver that
# is no buffer gets an ECO_SLEW_BUFFER beside it, and a smaller buffer
# driver becomes one. A net whose driver is a buffer at least as wide is
# left, and counted.
proc eco_repeat_strong {net name worst} {
  upvar #0 eco_repeat_index index eco_repeat_strong_added added eco_repeat_left left
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$sta_net eq ""} {
    set sta_net [get_nets -quiet $name]
  }
  if {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set strong [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)]
    if {[string match BUF* $master] && [[$inst getMaster] getWidth] >= [$strong getWidth]} {
      utl::info FLW 1108 [format "eco repeat: net %s, %.1f ps, driver %s %s no weaker than %s, left" \
        $name $worst [$inst getName] $master $::env(ECO_SLEW_BUFFER)]
      incr left
      return
    }
    if {[string match BUF* $master]} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] [lindex [get_lib_cells $::env(ECO_SLEW_BUFFER)] 0]
      utl::info FLW 1109 [format "eco repeat: net %s, %.1f ps, driver %s %s now %s" $name $worst [$inst getName] $master $::env(ECO_SLEW_BUFFER)]
      incr added
      return
    }
    lassign [$driver getAvgXY] found x y
  } else {
    set port NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port $bterm }
    }
    set box  [$port getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  }
  if {$sta_net eq ""} {
    utl::error FLW 1110 "eco repeat: no net $name"
  }
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $sta_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ecorep_$index -net_name ecorepnet_$index
  utl::info FLW 1111 [format "eco repeat: net %s, %.1f ps, strong driver ecorep_%d beside its driver" $name $worst $index]
  incr index
  incr added
}

set eco_repeat_strong_added 0
set eco_repeat_added 0
set eco_repeat_left  0
set eco_repeat_index 0
dict for {name loads} $eco_repeat_nets {
  set net [$eco_repeat_block findNet $name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found dx dy
      set driver [list $dx $dy]
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {$driver eq ""} {
    utl::error FLW 1100 "eco repeat: net $name has no driver"
  }
  lassign $driver dx dy

  # Loads far from the driver: every load pin of the net beyond the
  # distance, so that the repeater drives the far side as a whole
  set far {}
  set worst 0.0
  foreach entry $loads {
    lassign $entry iterm slew
    set worst [expr {max($worst, $slew)}]
  }
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) <= $eco_repeat_distance} continue
    lappend far $iterm
    incr sx $x
    incr sy $y
  }
  if {![llength $far]} {
    eco_repeat_strong $net $name $worst
    continue
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]

  # The free point nearest half way along either L-shaped route from the
  # driver to the far loads' centre (across first or along first), since
  # the router takes a net between the spine and a strip along a channel
  # or over a bank row, where no cell can stand.
  set place {}
  set ex [expr {$cx - $dx}]
  set ey [expr {$cy - $dy}]
  set length [expr {abs($ex) + abs($ey)}]
  foreach t {0.50 0.45 0.55 0.40 0.60 0.35 0.65 0.30 0.70 0.25 0.75 0.20 0.80} {
    set run [expr {$t * $length}]
    foreach first {x y} {
      set along [expr {$first eq "x" ? abs($ex) : abs($ey)}]
      set first_part [expr {min($run, $along)}]
      set second_part [expr {$run - $first_part}]
      set sx_sign [expr {$ex < 0 ? -1 : 1}]
      set sy_sign [expr {$ey < 0 ? -1 : 1}]
      if {$first eq "x"} {
        set x [expr {round($dx + $sx_sign * $first_part)}]
        set y [expr {round($dy + $sy_sign * $second_part)}]
      } else {
        set y [expr {round($dy + $sy_sign * $first_part)}]
        set x [expr {round($dx + $sx_sign * $second_part)}]
      }
      if {[eco_repeat_free $x $y]} {
        set place [list $x $y $t]
        break
      }
    }
    if {$place ne ""} break
  }
  if {$place eq ""} {
    utl::info FLW 1102 [format "eco repeat: net %s, %.1f ps, no free point between its driver and far loads" $name $worst]
    eco_repeat_strong $net $name $worst
    continue
  }
  lassign $place x y t
  set pins {}
  foreach iterm $far {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [eco_repeat_pin $pin_name]
    if {$pin eq ""} {
      utl::error FLW 1106 "eco repeat: no pin $pin_name"
    }
    lappend pins $pin
  }
  set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ecorep_$eco_repeat_index -net_name ecorepnet_$eco_repeat_index]
  if {$buffer eq ""} {
    utl::error FLW 1103 "eco repeat: no repeater inserted on net $name"
  }
  utl::info FLW 1104 [format "eco repeat: net %s, %.1f ps, %d far loads, repeater ecorep_%d at %.2f of the way (%.1f %.1f)" \
    $name $worst [llength $far] $eco_repeat_index $t [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr eco_repeat_index
  incr eco_repeat_added
}
utl::info FLW 1105 "eco repeat: $eco_repeat_pins load pins over [expr {100 - $eco_repeat_margin}]% of the slew limit on [dict size $eco_repeat_nets] nets, $eco_repeat_added repeaters, $eco_repeat_strong_added strong drivers, $eco_repeat_left nets left"

# The fourth round's slew step and flat terms, with their estimates
source [file join [file dirname [info script]] eco_flat.tcl]
