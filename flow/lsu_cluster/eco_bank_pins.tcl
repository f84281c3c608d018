# ============================================================================
# eco_bank_pins.tcl: bank clock pins moved to their targets at both corners
# ============================================================================

# Sourced by the top's sixth ECO round (flow/lib/eco.tcl, as its
# ECO_CLOCK_TCL hook) with the fourth round's extraction loaded, ahead of
# the repair of the fourth round (eco_flat.tcl). The first
# round's clock step pads early bank pins at SS alone. On run R19 that left
# u_bank2 and u_bank3 within 15 ps of their target at SS (-6.2 and -9.2 ps)
# but 23.3 and 25.8 ps early at FF, because the pin-driving stage of a bank
# feed slows less from FF to SS than the register tree does. u_bank6 was
# 24.3 ps late at SS and 20.9 ps at FF, fed from the tree's root over
# 311 um through five BUFx12, one of whose nets the router took over 152 um.
#
# The errors come from make clock-targets on the fourth round's routed
# database (ECO_BANK_CLOCKS). An early pin gets a padding buffer beside it,
# which adds the delay of the stage that drives the bank's clock load, and
# a late pin's feed buffers are upsized one at a time, the slowest stage
# first. Each change is timed here before it is kept: in this session a
# pin's late arrival is that of SS and its early arrival that of FF, and
# the change of each, net of the derate, is taken as that corner's change.

source [file join [file dirname [info script]] eco_flat.tcl]
source $::env(BLOCK_DIR)/balance.tcl

set eco_pins_tolerance [expr {$::env(CLOCK_TOLERANCE_PS) - $::env(ECO_BANK_PIN_GUARD)}]
set eco_pins_late_derate  1.05
set eco_pins_early_derate 0.95

# Errors of every bank pin at SS and FF, from the targets script
proc eco_pins_read {clocks} {
  set script $::env(PROJECT_DIR)/scripts/report_port_clocks_targets.py
  catch {exec python3 $script --tolerance-ps $::env(CLOCK_TOLERANCE_PS) \
    --bank $clocks/lsu_bank --top $clocks/lsu_cluster} text
  set errors [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(u_bank\d+)\s+(slow|fast)\s+\S+\s+\S+\s+\S+\s+\S+\s+([-+][0-9.]+)\s+(ok|off)$} \
           $line -> bank corner error verdict]} {
      dict set errors $bank $corner $error
    }
  }
  if {[dict size $errors] != 8} {
    utl::error FLW 1001 "eco bank pins: [dict size $errors] banks read from $clocks\n$text"
  }
  dict for {bank corners} $errors {
    if {[dict size $corners] != 2} {
      utl::error FLW 1002 "eco bank pins: $bank lacks a corner in $clocks"
    }
  }
  return $errors
}
set eco_pins_errors [eco_pins_read $::env(ECO_BANK_CLOCKS)]
set eco_pins_banks [lsort -dictionary [dict keys $eco_pins_errors]]

# SS late and FF early arrival at a bank clock pin, in ps
proc eco_pins_arrivals {bank} {
  set pin [get_pins $bank/clk]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# Errors at SS and FF after a change that moved the arrivals from BEFORE
proc eco_pins_moved {errors before} {
  lassign $errors slow fast
  lassign $before late early
  lassign [eco_pins_arrivals $::eco_pins_bank] late_now early_now
  list [expr {$slow + ($late_now - $late) / $::eco_pins_late_derate}] \
       [expr {$fast + ($early_now - $early) / $::eco_pins_early_derate}]
}

proc eco_pins_worst {errors} {
  tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]
}

proc eco_pins_within {errors} {
  expr {[eco_pins_worst $errors] <= $::eco_pins_tolerance}
}

# Feed buffers from the pin driver up to the tap, named by the tree stage
# (clkbank_*) and its padding steps (clkpad_*)
proc eco_pins_feed {bank} {
  set chain {}
  set net [[[ord::get_db_block] findInst $bank] findITerm clk]
  set net [$net getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^clk(bank|pad)_} [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# A padding buffer taken out again, its load back on its input net
proc eco_pins_unpad {pad} {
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

# A padding buffer of MASTER beside a bank pin, between the pin and its net
proc eco_pins_pad {iterm master x y name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  $iterm disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  return $buffer
}

# The change of the candidates that leaves the smaller worst error, the
# smaller change at SS on a tie, since a bank clocked earlier at SS takes
# setup from the long allocation paths into it
proc eco_pins_better {moved best} {
  if {$best eq ""} { return 1 }
  set worst [eco_pins_worst $moved]
  set other [eco_pins_worst [lindex $best end]]
  if {abs($worst - $other) > 0.05} { return [expr {$worst < $other}] }
  expr {abs([lindex $moved 0]) < abs([lindex [lindex $best end] 0])}
}

set eco_pins_masters {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Every variable of the step is local, because eco.tcl sources this file
# at its own level and keeps its net snapshot in globals such as "before".
proc eco_pins_apply {} {
  set padded 0
  set resized 0
  foreach ::eco_pins_bank $::eco_pins_banks {
    set errors [list [dict get $::eco_pins_errors $::eco_pins_bank slow] [dict get $::eco_pins_errors $::eco_pins_bank fast]]
    set start $errors
    if {[eco_pins_worst $errors] <= $::env(CLOCK_TOLERANCE_PS)} continue

    # Early pin: padding buffers beside it, of the size that brings both
    # corners nearest their target, while each brings them nearer
    if {[tcl::mathfunc::min {*}$errors] < -$::eco_pins_tolerance} {
      set iterm [[[ord::get_db_block] findInst $::eco_pins_bank] findITerm clk]
      lassign [$iterm getAvgXY] found px py
      set box [[$iterm getInst] getBBox]
      set x [expr {int($px)}]
      set y [expr {$py > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 2700 : [$box yMin] - 2700}]
      for {set count 0} {$count < 3 && ![eco_pins_within $errors]} {incr count} {
        set name "clkpad_pins_${::eco_pins_bank}_$count"
        set best {}
        foreach master $::eco_pins_masters {
          set before [eco_pins_arrivals $::eco_pins_bank]
          set pad [eco_pins_pad $iterm $master $x $y $name]
          set moved [eco_pins_moved $errors $before]
          eco_pins_unpad $pad
          if {[eco_pins_better $moved $best]} {
            set best [list $master $moved]
          }
        }
        lassign $best master moved
        if {[eco_pins_worst $moved] >= [eco_pins_worst $errors]} break
        eco_pins_pad $iterm $master $x $y $name
        set errors $moved
        incr padded
        utl::info FLW 1003 [format "eco bank pins: %s padding buffer %s, %s" $::eco_pins_bank $name $master]
      }
    }

    # Late pin: feed buffers upsized one at a time, each time the one that
    # brings both corners nearest their target
    if {[tcl::mathfunc::max {*}$errors] > $::eco_pins_tolerance} {
      set feed [eco_pins_feed $::eco_pins_bank]
      while {![eco_pins_within $errors]} {
        set best {}
        foreach buffer $feed {
          set master [[$buffer getMaster] getName]
          set index [lsearch $::eco_pins_masters $master]
          if {$index < 0 || $index == [llength $::eco_pins_masters] - 1} continue
          set larger [lindex $::eco_pins_masters [expr {$index + 1}]]
          set before [eco_pins_arrivals $::eco_pins_bank]
          replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells $larger] 0]
          set moved [eco_pins_moved $errors $before]
          replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells $master] 0]
          if {[eco_pins_better $moved $best]} {
            set best [list $buffer $larger $moved]
          }
        }
        if {$best eq ""} break
        lassign $best buffer larger moved
        if {[eco_pins_worst $moved] >= [eco_pins_worst $errors]} break
        replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells $larger] 0]
        set errors $moved
        incr resized
        utl::info FLW 1003 [format "eco bank pins: %s feed buffer %s now %s" $::eco_pins_bank [$buffer getName] $larger]
      }
    }
    utl::info FLW 1004 [format "eco bank pins: %s from %+.1f / %+.1f ps to %+.1f / %+.1f ps at SS / FF expected" \
      $::eco_pins_bank {*}$start {*}$errors]
  }
  utl::info FLW 1005 "eco bank pins: $padded padding buffers, $resized feed buffers upsized"
}
eco_pins_apply

# The slew step's placement estimates (eco_estimate.tcl, sourced by
# eco_slew.tcl) were made before the changes above, and the round's slew
# repair stops with EST-0104 (inconsistent parasitics state) on estimates
# older than an edit (run R33), so they are made again after them.
source [file join [file dirname [info script]] eco_estimate.tcl]
