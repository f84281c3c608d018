# ============================================================================
# eco_delay_move.tcl: hold delay cells moved next to the loads that they drive
# ============================================================================

# Sourced at the start of the clock or slew step of every ECO round of the
# top, before any repair. The resizer puts a hold delay cell at the place
# of the pin that drives the net it splits. Since global placement keeps
# the top logic in the spine (strips.tcl), an input port's net runs from
# the port across a bank row to its input buffer in the spine, and the
# tree stage's hold repair put delay cells at the ports. A delay cell is a
# weak driver: at the global-route stage of run R32 an HB4xp67 at the port
# of is1_base[42] drove 44.4 fF across the north bank row with 1,039 ps of
# slew and 496 ps of delay, and such input paths missed setup by up to
# 181 ps. Moved next to its loads, the cell drives a short net, and the
# long wire lies ahead of it, behind the stronger driver of the port or
# of the cell before it; its hold delay stays about the same.
#
# A cell of HOLD_DELAY_CELLS is moved when its nearest load lies more than
# ECO_DELAY_MOVE_DISTANCE um away and its loads lie within that distance of
# their centre; it goes to the centre. The moved cells are then legalized
# with every other cell locked, so that eco.tcl's own legalization, which
# locks every cell that kept its width, finds them on legal sites. Their
# nets count as changed, since their pins moved.

set eco_delay_move_limit [ord::microns_to_dbu $::env(ECO_DELAY_MOVE_DISTANCE)]
set eco_delay_move_masters {}
foreach eco_delay_move_cell $::env(HOLD_DELAY_CELLS) {
  dict set eco_delay_move_masters $eco_delay_move_cell 1
}

set eco_delay_move_moved {}
set eco_delay_move_far 0
set eco_delay_move_longest 0
foreach eco_delay_move_inst [$block getInsts] {
  if {![dict exists $eco_delay_move_masters [[$eco_delay_move_inst getMaster] getName]]} continue
  set eco_delay_move_output {}
  foreach eco_delay_move_iterm [$eco_delay_move_inst getITerms] {
    if {[$eco_delay_move_iterm isOutputSignal]} { set eco_delay_move_output $eco_delay_move_iterm }
  }
  if {$eco_delay_move_output eq "" || [$eco_delay_move_output getNet] eq "NULL"} continue
  set eco_delay_move_net [$eco_delay_move_output getNet]
  lassign [$eco_delay_move_inst getLocation] eco_delay_move_x eco_delay_move_y
  set eco_delay_move_points {}
  foreach eco_delay_move_iterm [$eco_delay_move_net getITerms] {
    if {[$eco_delay_move_iterm getInst] eq $eco_delay_move_inst} continue
    lassign [$eco_delay_move_iterm getAvgXY] eco_delay_move_ok eco_delay_move_lx eco_delay_move_ly
    if {!$eco_delay_move_ok} {
      lassign [[$eco_delay_move_iterm getInst] getLocation] eco_delay_move_lx eco_delay_move_ly
    }
    lappend eco_delay_move_points [list $eco_delay_move_lx $eco_delay_move_ly]
  }
  foreach eco_delay_move_bterm [$eco_delay_move_net getBTerms] {
    set eco_delay_move_box [$eco_delay_move_bterm getBBox]
    lappend eco_delay_move_points [list [expr {([$eco_delay_move_box xMin] + [$eco_delay_move_box xMax]) / 2}] \
                                        [expr {([$eco_delay_move_box yMin] + [$eco_delay_move_box yMax]) / 2}]]
  }
  if {![llength $eco_delay_move_points]} continue
  set eco_delay_move_nearest {}
  set eco_delay_move_sx 0
  set eco_delay_move_sy 0
  foreach eco_delay_move_point $eco_delay_move_points {
    lassign $eco_delay_move_point eco_delay_move_px eco_delay_move_py
    set eco_delay_move_d [expr {abs($eco_delay_move_px - $eco_delay_move_x) + abs($eco_delay_move_py - $eco_delay_move_y)}]
    if {$eco_delay_move_nearest eq "" || $eco_delay_move_d < $eco_delay_move_nearest} {
      set eco_delay_move_nearest $eco_delay_move_d
    }
    incr eco_delay_move_sx $eco_delay_move_px
    incr eco_delay_move_sy $eco_delay_move_py
  }
  if {$eco_delay_move_nearest <= $eco_delay_move_limit} continue
  incr eco_delay_move_far
  set eco_delay_move_n [llength $eco_delay_move_points]
  set eco_delay_move_cx [expr {$eco_delay_move_sx / $eco_delay_move_n}]
  set eco_delay_move_cy [expr {$eco_delay_move_sy / $eco_delay_move_n}]
  set eco_delay_move_spread 0
  foreach eco_delay_move_point $eco_delay_move_points {
    lassign $eco_delay_move_point eco_delay_move_px eco_delay_move_py
    set eco_delay_move_spread [expr {max($eco_delay_move_spread, \
      abs($eco_delay_move_px - $eco_delay_move_cx) + abs($eco_delay_move_py - $eco_delay_move_cy))}]
  }
  if {$eco_delay_move_spread > $eco_delay_move_limit} continue
  # The cell's origin goes half its size left of and below the centre.
  set eco_delay_move_master [$eco_delay_move_inst getMaster]
  $eco_delay_move_inst setLocation \
    [expr {$eco_delay_move_cx - [$eco_delay_move_master getWidth] / 2}] \
    [expr {$eco_delay_move_cy - [$eco_delay_move_master getHeight] / 2}]
  dict set eco_delay_move_moved [$eco_delay_move_inst getName] 1
  set eco_delay_move_longest [expr {max($eco_delay_move_longest, $eco_delay_move_nearest)}]
}

# Legalization of the moved cells alone
set eco_delay_move_status {}
foreach eco_delay_move_inst [$block getInsts] {
  if {[dict exists $eco_delay_move_moved [$eco_delay_move_inst getName]]} continue
  dict set eco_delay_move_status [$eco_delay_move_inst getName] [$eco_delay_move_inst getPlacementStatus]
  $eco_delay_move_inst setPlacementStatus LOCKED
}
if {[dict size $eco_delay_move_moved]} {
  detailed_placement -max_displacement {20 10}
}
dict for {eco_delay_move_name eco_delay_move_former} $eco_delay_move_status {
  [$block findInst $eco_delay_move_name] setPlacementStatus $eco_delay_move_former
}
utl::info FLW 975 [format "delay cells: %d drive loads over %.1f um away, %d moved, the farthest from %.1f um" \
  $eco_delay_move_far $::env(ECO_DELAY_MOVE_DISTANCE) [dict size $eco_delay_move_moved] \
  [ord::dbu_to_microns $eco_delay_move_longest]]
