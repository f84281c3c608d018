# ============================================================================
# eco_clock.tcl: top clock leaves balanced once more on extracted wires
# ============================================================================

# Sourced by the ECO stage (flow/lib/eco.tcl) with the route stage's
# extraction loaded, ahead of its repair. The tree stage pads early leaves
# on placement and trial-route estimates (balance.tcl), and some of them
# come out late on routed wires: in run R15 the lane 0 skid registers in
# the north strip were clocked at 613.8 ps at SS against a mean of 535.1 ps
# over all registers (port-register skew 78.6 ps against 62.5 ps), behind
# two padding buffers that the tree stage had put in front of their leaf
# when its estimate read that leaf early. Here each leaf is measured on the
# extracted wires against one target:
#
# - a late leaf loses padding buffers of its own chain (those that feed
#   nothing else), one for each CLOCK_BALANCE_STEP ps that it is late;
# - an early leaf gets padding buffers as in the tree stage;
# - last, the registers of a leaf that lie farther than CLOCK_SPLIT_RADIUS
#   um from its buffer get twins of that buffer among them (run R15: a
#   106 um leaf of the fill gate gave 68.3 ps of clock-pin slew at TT on
#   u_write_station.fill_set[1] against 60 ps).
#
# The target is the percentile CLOCK_BALANCE_ECO_PERCENTILE of the leaf
# insertions on these wires. A padding buffer counts CLOCK_BALANCE_ECO_STEP
# ps: the BUFx12 padding buffers of run R15 took 21 to 22 ps each at SS in
# sign-off's timing where they drive the next buffer beside them, against
# the tree stage's 27 ps (which also covers the wire to a moved leaf). Leaves within CLOCK_BALANCE_TOLERANCE ps of it
# are left alone. The stage legalizes and routes what changed with its
# repair. With ECO_CLOCK_PLAN set, the plan is only reported.

# Hold delay cells that drive far loads go next to them first
# (eco_delay_move.tcl, ECO_DELAY_MOVE_DISTANCE in um).
if {[info exists ::env(ECO_DELAY_MOVE_DISTANCE)]} {
  source [file join [file dirname [info script]] eco_delay_move.tcl]
}

source $::env(BLOCK_DIR)/balance.tcl
set ::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_ECO_STEP)

# Padding buffers that feed only LEAF's registers, nearest first: the
# leaf's own driver when it is one, then up its input while each net
# joins one buffer to the next element alone.
proc eco_clock_pad_chain {kind object} {
  set chain {}
  if {$kind eq "leaf"} {
    if {[string match clkpad_* [$object getName]]} {
      lappend chain $object
    }
    set iterm [clock_driver_input $object]
  } elseif {$kind eq "bank"} {
    set iterm $object
  } else {
    return {}
  }
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL" || ![string match clkpad_* [$driver getName]]} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

# Registers farther than RADIUS um from their leaf buffer are grouped,
# each group around its first register, and each group gets a twin of the
# leaf buffer among its registers, driven from the leaf buffer's input.
# Unlike the tree stage's split (balance.tcl), no buffer moves, since the
# stage keeps every cell that it does not change in place, and a leaf
# with registers on both sides of its buffer gets a twin on each side: on
# the R15 top the 106 um leaf of u_write_station.fill_set[1] had all of
# its three registers far, 70 um to the west and 36 um to the east.
# When every register is far, the group nearest the buffer stays on it.
proc eco_clock_split_far_leaves {radius} {
  set block  [ord::get_db_block]
  set limit  [ord::microns_to_dbu $radius]
  set split  0
  set twins  0
  set moved  0
  foreach net [$block getNets] {
    set driver NULL
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[clock_is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {$driver eq "NULL" || [llength $registers] < 2} continue
    if {[string match *hclk* [$net getName]]} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set near 0
    set groups {}
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) <= $limit} {
        incr near
        continue
      }
      set joined 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        if {abs($x - $gx) + abs($y - $gy) <= $limit} {
          lappend members $iterm
          lset groups $i [list $gx $gy $members]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    if {![llength $groups]} continue
    if {!$near} {
      set nearest 0
      set best {}
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $i
        }
      }
      set groups [lreplace $groups $nearest $nearest]
      if {![llength $groups]} continue
    }
    regsub -all {[^A-Za-z0-9_]} [$net getName] _ tag
    set k 0
    foreach group $groups {
      lassign $group gx gy members
      set sx 0
      set sy 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set name "clkecotwin_${tag}_$k"
      set twin [odb::dbInst_create $block [$buffer getMaster] $name]
      if {$twin eq "NULL"} {
        utl::error FLW 994 "eco clock split: instance $name exists"
      }
      $twin setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
      $twin setPlacementStatus PLACED
      [$twin findITerm A] connect [$input getNet]
      set twin_net [odb::dbNet_create $block "clkecotwinnet_${tag}_$k"]
      $twin_net setSigType CLOCK
      [$twin findITerm Y] connect $twin_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $twin_net
      }
      incr k
      incr twins
      incr moved [llength $members]
    }
    incr split
  }
  utl::info FLW 993 "eco clock split: $split leaves, $twins twins, $moved registers moved to twins"
}

# A padding buffer taken out: its loads move to its input net.
proc eco_clock_unpad {pad} {
  set input  [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc eco_clock_name {kind object} {
  if {$kind eq "leaf"} { return [$object getName] }
  if {$kind eq "bank"} { return [[$object getInst] getName] }
  return [[lindex $object 0] getName]
}

# The cells that a leaf clocks: the registers (and clock gates) on its
# driver's output net, or the bank
proc eco_clock_sinks {kind object} {
  if {$kind eq "bank"} {
    return [list [$object getInst]]
  }
  if {$kind eq "split"} {
    set block [ord::get_db_block]
    return [lmap name [lindex $object 1] {$block findInst [lindex [split $name /] 0]}]
  }
  set sinks {}
  foreach output [$object getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
        lappend sinks [$iterm getInst]
      }
    }
  }
  return $sinks
}

# Worst setup slack in ps of the paths that SINKS launch (at their
# outputs) and capture (at their data inputs)
proc eco_clock_setup_slacks {sinks} {
  set launch 1e9
  set capture 1e9
  foreach inst $sinks {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pin [get_pins -quiet "[$inst getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]"]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} continue
      if {[$iterm isOutputSignal]} {
        set launch [expr {min($launch, $slack)}]
      } elseif {[$iterm isInputSignal]} {
        set capture [expr {min($capture, $slack)}]
      }
    }
  }
  list $launch $capture
}

# Actions {kind object mean change chain} with change > 0 for buffers
# added and < 0 for buffers taken out. A leaf that is padded launches its
# paths later, and one that loses padding captures earlier, which costs
# their setup slack one for one: the change stops where the slack on the
# extracted wires would fall under ECO_SETUP_MARGIN. (In run R16 without
# that bound, a padded leaf launched the 30-level allocation paths into
# u_bank6, which then missed setup by 16.3 ps.) Hold is not bounded here,
# because the repair that follows can pad a data path, which it cannot do
# for setup.
proc eco_clock_plan {target} {
  set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
  set step      $::env(CLOCK_BALANCE_STEP)
  set margin    $::env(ECO_SETUP_MARGIN)
  set plan {}
  set ::eco_clock_bounded 0
  foreach leaf $::eco_clock_leaves {
    lassign $leaf kind object mean
    set gap [expr {$target - $mean}]
    set chain [eco_clock_pad_chain $kind $object]
    set change 0
    if {$gap > $tolerance} {
      set change [expr {int(round($gap / $step))}]
    } elseif {$gap < -$tolerance} {
      set change [expr {-min(int(round(-$gap / $step)), [llength $chain])}]
    }
    if {$change != 0} {
      lassign [eco_clock_setup_slacks [eco_clock_sinks $kind $object]] launch capture
      set room [expr {$change > 0 ? $launch - $margin : $capture - $margin}]
      set most [expr {max(0, int(floor($room / $step)))}]
      if {abs($change) > $most} {
        utl::info FLW 995 [format "eco clock: %s %s change %+d bounded to %+d by setup slack %.1f ps" \
          $kind [eco_clock_name $kind $object] $change [expr {$change > 0 ? $most : -$most}] \
          [expr {$change > 0 ? $launch : $capture}]]
        set change [expr {$change > 0 ? $most : -$most}]
        incr ::eco_clock_bounded
      }
    }
    lappend plan [list $kind $object $mean $change $chain]
  }
  return $plan
}

proc eco_clock_report {plan target} {
  set step $::env(CLOCK_BALANCE_STEP)
  set added 0
  set removed 0
  set before {}
  set after {}
  foreach action $plan {
    lassign $action kind object mean change chain
    lappend before $mean
    lappend after [expr {$mean + $change * $step}]
    if {$change > 0} { incr added $change }
    if {$change < 0} { incr removed [expr {-$change}] }
    if {$change != 0 || $mean > $target + $::env(CLOCK_BALANCE_TOLERANCE)} {
      utl::info FLW 990 [format "eco clock: %-5s %s at %.1f ps, %d padding buffers of its own, change %+d" \
        $kind [eco_clock_name $kind $object] $mean [llength $chain] $change]
    }
  }
  set before [lsort -real $before]
  set after  [lsort -real $after]
  utl::info FLW 991 [format "eco clock: target %.1f ps, %d buffers added, %d taken out, %d changes bounded by setup; leaves %.1f to %.1f ps, expected %.1f to %.1f ps" \
    $target $added $removed $::eco_clock_bounded [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end]]
}

set ::eco_clock_leaves [clock_balance_leaves [clock_bank_insertion]]
if {[llength $::eco_clock_leaves] < 10} {
  utl::error FLW 992 "eco clock: only [llength $::eco_clock_leaves] clock leaves found"
}
set ::env(CLOCK_BALANCE_PERCENTILE) $::env(CLOCK_BALANCE_ECO_PERCENTILE)
catch {unset ::clock_balance_target}
set eco_clock_target [clock_balance_target $::eco_clock_leaves]
set eco_clock_actions [eco_clock_plan $eco_clock_target]
eco_clock_report $eco_clock_actions $eco_clock_target

if {![info exists ::env(ECO_CLOCK_PLAN)]} {
  set step $::env(CLOCK_BALANCE_STEP)
  foreach action $eco_clock_actions {
    lassign $action kind object mean change chain
    if {$change < 0} {
      foreach pad [lrange $chain 0 [expr {-$change - 1}]] {
        eco_clock_unpad $pad
      }
    }
  }
  # Padding as in the tree stage, on the leaves found early
  foreach action $eco_clock_actions {
    lassign $action kind object mean change chain
    if {$change <= 0} continue
    if {$kind eq "split"} {
      lassign $object net names
      regsub -all {[^A-Za-z0-9_]} [$net getName] _ tag
      clock_pad_split $net $names $change "eco_$tag"
      continue
    }
    if {$kind eq "leaf"} {
      set iterm [clock_driver_input $object]
      set box [$object getBBox]
      set x [$box xMin]
      set y [$box yMin]
    } else {
      set iterm $object
      lassign [$iterm getAvgXY] found px py
      set box [[$iterm getInst] getBBox]
      set x $px
      set y [expr {$py > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 2700 : [$box yMin] - 2700}]
    }
    regsub -all {[^A-Za-z0-9_]} [eco_clock_name $kind $object] _ tag
    clock_pad $iterm $change $x $y "eco_$tag"
  }
  eco_clock_split_far_leaves $::env(CLOCK_SPLIT_RADIUS)
}

# The round's repair times each net that it changes on placement estimates
source [file join [file dirname [info script]] eco_estimate.tcl]
