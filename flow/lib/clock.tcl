# ============================================================================
# clock.tcl: macro clock pins moved from the tree to register leaves
# ============================================================================

# The pins taken off are kept in ::clock_macro_pins as {instance pin}, because
# the tree is built between the two calls in one session.

proc clock_detach_macros {masters pins} {
  set ::clock_macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend ::clock_macro_pins [list [$inst getName] $pin]
      $iterm disconnect
    }
  }
  utl::info FLW 940 "clock: [llength $::clock_macro_pins] macro clock pins taken off the tree"
}

# Leaf nets of the tree, as {net x y} with the position of the driving buffer
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "NULL" || $registers == 0} continue
    set box [$driver getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $leaves
}

# Each pin goes on the leaf whose buffer is nearest, so that the macro is
# clocked with the registers around it. A macro clock pin loads a leaf like
# fifty register clock pins, so a leaf that already feeds a macro clock pin,
# even the other pin of the same macro, is passed over: in run R06 the read
# and write clock pins of one register file on one leaf gave 62.8 ps of
# clock-pin slew at TT against the 60 ps limit.
proc clock_attach_macros {} {
  set block  [ord::get_db_block]
  set leaves [clock_leaves]
  if {![llength $leaves]} {
    utl::error FLW 941 "clock: no leaf net with registers"
  }
  set owners {}
  foreach entry $::clock_macro_pins {
    lassign $entry name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      if {[dict exists $owners [$net getName]]} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 943 "clock: no free leaf for $name/$pin"
    }
    $iterm connect $best
    dict set owners [$best getName] "$name/$pin"
    utl::info FLW 942 [format "clock: %s/%s on %s, buffer %.1f um away" \
      $name $pin [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}
