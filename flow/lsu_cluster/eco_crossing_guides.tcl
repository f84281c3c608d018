# ============================================================================
# eco_crossing_guides.tcl: nets across a bank row guided over the bank on M7
# ============================================================================

# Sourced by flow/lib/eco.tcl (ECO_GUIDES_TCL) in every ECO round of the
# top, after the global router has routed the round's changes and before
# the detailed router routes the design from its guides.
#
# The global router marks every M7 gcell over a bank as full: on the
# tree-stage database of run R34 it read 1,405,543 M7 resources with M7
# as its top layer, about the third of the die outside the banks, and
# 2,544,405 with M8 as its top layer; the bank's abstract blocks M1 to M6
# only. A net between the spine and a strip therefore went round the bank
# row through a channel: 578 of the 582 signal nets across a row on R34's
# global route, for example an issue input whose two pins lie 91.5 um
# apart at x = 231 um, routed 77 um east to the channel at x = 308 um and
# back, and a writeback output of run R33 that took about 230 um of M2 and
# M3 and read 679 ps of slew against the 320 ps limit.
#
# Each signal net with pins on both sides of a bank row (at most
# ECO_GUIDE_MAX_PINS pins, no clock net, no pin on a bank or in a channel
# beside one) whose guides have no M7 box over a bank gets new guides in the global router's own form: one M7 column
# gcell from its lowest to its highest pin, at the x of its strip pins,
# an M6 row of gcells from each pin to the column, and a stack of gcells
# from M1 to M7 at each pin and at each end of a row. A column gcell
# takes at most ECO_GUIDE_COLUMN_NETS nets and no gcell that a supply strap
# on M7 covers; the next free column, alternately east and west, is taken
# otherwise. The detailed router then routes these nets straight over the
# bank on M7, where the bank leaves every track free.

set ecg_block [ord::get_db_block]
set ecg_tech  [ord::get_db_tech]
set ecg_grid  [$ecg_block getGCellGrid]
if {$ecg_grid eq "NULL"} {
  utl::error FLW 975 "crossing guides: the database has no gcell grid"
}
set ecg_gx [$ecg_grid getGridX]
set ecg_gy [$ecg_grid getGridY]
set ecg_die [$ecg_block getDieArea]
set ecg_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$ecg_tech findLayer $name]
  if {$layer eq "NULL"} {
    utl::error FLW 976 "crossing guides: no layer $name"
  }
  dict set ecg_layers $name $layer
}
set ecg_max_pins [expr {[info exists ::env(ECO_GUIDE_MAX_PINS)] ? $::env(ECO_GUIDE_MAX_PINS) : 8}]
set ecg_per_column [expr {[info exists ::env(ECO_GUIDE_COLUMN_NETS)] ? $::env(ECO_GUIDE_COLUMN_NETS) : 4}]

# Index of the gcell that holds coordinate V in the sorted origins LIST
proc ecg_index {list v} {
  set low 0
  set high [expr {[llength $list] - 1}]
  while {$low < $high} {
    set mid [expr {($low + $high + 1) / 2}]
    if {[lindex $list $mid] <= $v} { set low $mid } else { set high [expr {$mid - 1}] }
  }
  return $low
}
# Lower and upper edge of gcell I along LIST, the last one ending at END
proc ecg_span {list i end} {
  set low [lindex $list $i]
  if {$i + 1 < [llength $list]} {
    return [list $low [lindex $list [expr {$i + 1}]]]
  }
  return [list $low $end]
}

# Bank rows: the y extent of each row and the x extent of each bank; the
# spine lies about ecg_ymid
set ecg_rows {}
set ecg_banks {}
foreach inst [$ecg_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ecg_banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set key [$box yMin]
  if {[dict exists $ecg_rows $key]} continue
  dict set ecg_rows $key [list [$box yMin] [$box yMax]]
}
if {[dict size $ecg_rows] == 0} {
  utl::error FLW 977 "crossing guides: no bank row"
}
set ecg_keys [lsort -integer [dict keys $ecg_rows]]
set ecg_ymid [expr {([lindex $ecg_keys 0] + [lindex $ecg_keys end]) / 2}]
proc ecg_in_bank {x y} {
  foreach bank $::ecg_banks {
    lassign $bank x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# M7 gcell columns that a supply strap overlaps
set ecg_strapped {}
foreach name {VDD VSS} {
  set net [$ecg_block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set first [ecg_index $ecg_gx [$box xMin]]
      set last  [ecg_index $ecg_gx [expr {[$box xMax] - 1}]]
      for {set i $first} {$i <= $last} {incr i} {
        dict set ecg_strapped $i 1
      }
    }
  }
}

# Whether a net's pins lie on both sides of a bank row, from the pins'
# points (a bank's own pins count on the spine side of its row)
proc ecg_crosses {points} {
  dict for {key row} $::ecg_rows {
    lassign $row y0 y1
    set below 0
    set above 0
    foreach point $points {
      lassign $point x y
      if {[ecg_in_bank $x $y]} {
        # A bank pin lies on the spine edge of its bank
        if {$y - $y0 < $y1 - $y} { incr below } else { incr above }
        continue
      }
      if {$y < $y0} { incr below }
      if {$y > $y1} { incr above }
    }
    if {$below && $above} { return 1 }
  }
  return 0
}

# Whether the net's guides already cross a bank on M7
proc ecg_over_bank {net} {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M7"} continue
    set box [$guide getBox]
    foreach bank $::ecg_banks {
      lassign $bank x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        return 1
      }
    }
  }
  return 0
}

# Points of a net's pins: instance pins and ports
proc ecg_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc ecg_guide {net name ix0 iy0 ix1 iy1} {
  lassign [ecg_span $::ecg_gx $ix0 [$::ecg_die xMax]] x0 -
  lassign [ecg_span $::ecg_gx $ix1 [$::ecg_die xMax]] - x1
  lassign [ecg_span $::ecg_gy $iy0 [$::ecg_die yMax]] y0 -
  lassign [ecg_span $::ecg_gy $iy1 [$::ecg_die yMax]] - y1
  set layer [dict get $::ecg_layers $name]
  set rect [odb::new_Rect]
  odb::Rect_init $rect $x0 $y0 $x1 $y1
  odb::dbGuide_create $net $layer $layer $rect 0
}

set ecg_column_use {}
set ecg_guided 0
set ecg_crossing 0
set ecg_skipped 0
set ecg_in_row 0
foreach net [$ecg_block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set points [ecg_points $net]
  if {[llength $points] < 2} continue
  if {![ecg_crosses $points]} continue
  incr ecg_crossing
  if {[ecg_over_bank $net]} continue
  if {[llength $points] > $ecg_max_pins} {
    incr ecg_skipped
    continue
  }
  # A bank's pin lies under the bank's M6 blockage, at its spine edge, and
  # a pin in a channel lies beside the banks of its row, where an M6 row to
  # the column would cross a bank: such nets keep the global router's
  # guides. In the first try of run R34's first round, two nets with a pin
  # in the channel between u_bank0 and u_bank2 got M6 rows over u_bank2 and
  # left 8 shorts with it that the router could not mend.
  set in_row 0
  foreach point $points {
    lassign $point x y
    dict for {key row} $ecg_rows {
      lassign $row y0 y1
      if {$y >= $y0 && $y <= $y1} { set in_row 1 }
    }
  }
  if {$in_row} {
    incr ecg_in_row
    continue
  }
  # The column stands at the middle x of the pins in the strips, which lie
  # nearest their ports, or of all pins if none lies in a strip
  set xs {}
  set ys {}
  foreach point $points {
    lassign $point x y
    lappend xs $x
    lappend ys $y
  }
  set strip_xs {}
  dict for {key row} $ecg_rows {
    lassign $row y0 y1
    foreach point $points {
      lassign $point x y
      if {($y > $y1 && $y0 > $ecg_ymid) || ($y < $y0 && $y1 < $ecg_ymid)} {
        lappend strip_xs $x
      }
    }
  }
  if {![llength $strip_xs]} { set strip_xs $xs }
  set strip_xs [lsort -integer $strip_xs]
  set want [ecg_index $ecg_gx [lindex $strip_xs [expr {[llength $strip_xs] / 2}]]]
  set ys [lsort -integer $ys]
  set iy_low  [ecg_index $ecg_gy [lindex $ys 0]]
  set iy_high [ecg_index $ecg_gy [lindex $ys end]]
  set column -1
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$want + $step}] [expr {$want - $step}]] {
      if {$candidate < 1 || $candidate >= [llength $ecg_gx] - 1} continue
      if {[dict exists $ecg_strapped $candidate]} continue
      set used [expr {[dict exists $ecg_column_use $candidate] ? [dict get $ecg_column_use $candidate] : 0}]
      if {$used >= $ecg_per_column} continue
      set column $candidate
      break
    }
    if {$column >= 0} break
  }
  if {$column < 0} {
    utl::error FLW 978 "crossing guides: no free M7 column near [$net getName]"
  }
  dict incr ecg_column_use $column

  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted [$net getName] 1
  # The column, with stacks at its ends
  ecg_guide $net M7 $column $iy_low $column $iy_high
  foreach point $points {
    lassign $point x y
    set ix [ecg_index $ecg_gx $x]
    set iy [ecg_index $ecg_gy $y]
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
      ecg_guide $net $name $ix $iy $ix $iy
    }
    if {$ix != $column} {
      ecg_guide $net M6 [expr {min($ix, $column)}] $iy [expr {max($ix, $column)}] $iy
      ecg_guide $net M6 $column $iy $column $iy
      ecg_guide $net M7 $column $iy $column $iy
    }
  }
  incr ecg_guided
}
utl::info FLW 979 "crossing guides: $ecg_crossing signal nets across a bank row, $ecg_guided guided over a bank on M7, $ecg_skipped with more than $ecg_max_pins pins and $ecg_in_row with a pin beside or on a bank left to the global router"
