# ============================================================================
# eco_gate_enable.tcl: enable logic of a clock gate copied next to the gate
# ============================================================================

# Sourced by eco_slew.tcl in the top's ECO rounds 2 to 6, on the previous
# round's extraction, ahead of the strong-driver step and the estimates. Each lane has a copy of its issue and skid clock gates in the
# north or south strip and one in the spine, both on one enable net. The
# placer puts that enable's logic in the spine, beside the ready and take
# signals that it reads, while the lane's issue-valid input arrives at a
# port in the strip, so the strip copy's enable path crosses the bank row
# twice: down from the port and up again to the gate. In the second ECO
# round of run R30, is2_valid reached g_lane[2].u_lane.u_skid_gate.u_cell
# at -102.7 ps at SS, 354 ps of it from the port to the gate's enable,
# across two 92 um crossings, and the repair could not mend it by sizing.
#
# For a clock gate whose enable misses setup, whose worst enable path
# starts within ECO_GATE_ENABLE_DISTANCE of the gate, and whose logic cells
# on that path (four at most, buffers not counted) all lie further away
# than that, the step copies those logic cells next to the gate. The copies
# take the path's own input from the net that feeds the path's first buffer
# (the port's or the register's own net), and every side input from the
# original's net, so they compute the same function. The gate's enable
# then comes from the last copy, and buffers left with no load on the old
# enable net are taken out. The path's side inputs cross the bank row once
# instead; they start at registers clocked from the tree, with a cycle to
# reach the gate. Legalization places the copies.

set eco_gate_distance [ord::microns_to_dbu $::env(ECO_GATE_ENABLE_DISTANCE)]
set eco_gate_block    [ord::get_db_block]
set eco_gate_copied   0
set eco_gate_gates    0

# Location of a path pin: a port's pin or the pin's instance
proc eco_gate_location {pin} {
  if {[get_property $pin is_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

proc eco_gate_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach eco_gate_cell [get_cells -hierarchical -filter {ref_name =~ ICG*}] {
  set eco_gate_pin [get_pins -of_objects $eco_gate_cell -filter {lib_pin_name == ENA}]
  if {$eco_gate_pin eq ""} continue
  set slack [get_property $eco_gate_pin slack_max]
  if {$slack eq "" || $slack >= 0} continue
  set path [lindex [find_timing_paths -to $eco_gate_pin -path_delay max -group_path_count 1] 0]
  if {$path eq ""} continue
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  # Stages between the startpoint and the gate: input pin, output pin
  set start [lindex $pins 0]
  set first 1
  if {![get_property $start is_port]} {
    # A register: its clock pin, then its output
    set start [lindex $pins 1]
    set first 2
  }
  set stages {}
  for {set k $first} {$k + 1 < [llength $pins] - 1} {incr k 2} {
    lappend stages [list [lindex $pins $k] [lindex $pins [expr {$k + 1}]]]
  }
  set gate_place [eco_gate_location $eco_gate_pin]
  if {[eco_gate_distance [eco_gate_location $start] $gate_place] > $eco_gate_distance} continue
  set logic {}
  set near 0
  foreach stage $stages {
    lassign $stage input output
    set inst [[sta::sta_to_db_pin $input] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    lappend logic $stage
    if {[eco_gate_distance [eco_gate_location $input] $gate_place] <= $eco_gate_distance} {
      set near 1
    }
  }
  if {$near || [llength $logic] == 0 || [llength $logic] > 4} continue

  # The net that feeds the path's first cell after the startpoint, through
  # any buffers
  set feed [[sta::sta_to_db_pin [lindex $stages 0 0]] getNet]
  set name [get_full_name $eco_gate_cell]
  set index 0
  lassign $gate_place gx gy
  foreach stage $logic {
    lassign $stage input output
    set original [[sta::sta_to_db_pin $input] getInst]
    set input_term [[sta::sta_to_db_pin $input] getMTerm]
    set copy [odb::dbInst_create $eco_gate_block [$original getMaster] "ecogate_${eco_gate_gates}_$index"]
    foreach iterm [$original getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} continue
      if {$mterm eq $input_term} {
        [$copy findITerm [$mterm getName]] connect $feed
      } elseif {[$iterm getNet] ne "NULL"} {
        [$copy findITerm [$mterm getName]] connect [$iterm getNet]
      }
    }
    set output_term [[sta::sta_to_db_pin $output] getMTerm]
    set net [odb::dbNet_create $eco_gate_block "ecogatenet_${eco_gate_gates}_$index"]
    [$copy findITerm [$output_term getName]] connect $net
    $copy setLocation $gx $gy
    $copy setPlacementStatus PLACED
    set feed $net
    incr index
    incr eco_gate_copied
  }

  # The gate's enable from the last copy; buffers that drove only the gate
  # are taken out
  set enable_iterm [sta::sta_to_db_pin $eco_gate_pin]
  set old [$enable_iterm getNet]
  $enable_iterm disconnect
  $enable_iterm connect $feed
  while {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set driver NULL
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
  utl::info FLW 969 [format "eco gate enable: %s at %.1f ps, %d logic cells copied next to it from %s" \
    $name $slack $index [get_full_name $start]]
  incr eco_gate_gates
}
utl::info FLW 970 "eco gate enable: $eco_gate_gates clock gates, $eco_gate_copied cells copied"
