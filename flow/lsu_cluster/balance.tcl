# ============================================================================
# balance.tcl: top clock leaves padded to one insertion
# ============================================================================

# The top's tree builder balances its register tree, the 27 gated subtrees
# and the bank clock pins only by its own delay model. With the placement
# wires the register clock arrivals of run R10 spread from 519 to 786 ps at
# SS, and the late half of the register tree sat behind the repeaters that
# the net repair put on long branches. Here each leaf (a clock net that
# feeds register clock pins) that is early against the target gets buffers
# in front of its driver, so that its registers are clocked with the rest.
# A bank clock pin counts with the insertion of its own tree from the
# bank's view, and is padded in front of its pin.
#
# Usage: clock_balance PASS
#   The target is the upper percentile CLOCK_BALANCE_PERCENTILE of the leaf
#   insertions; leaves within CLOCK_BALANCE_TOLERANCE ps of it are left.

# Insertion of the bank's own tree at the slow corner, from its view
proc clock_bank_insertion {} {
  set lib $::env(BANK_VIEWS)/lsu_bank_slow.lib
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
          $text -> rise]} {
    utl::error FLW 960 "clock balance: no max_clock_tree_path in $lib"
  }
  return $rise
}

# Late clock arrival at a pin in ps, or "" when it has none
proc clock_pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return "" }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

proc clock_is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# The tree builder's dummy loads: inverters whose output drives nothing
proc clock_is_dummy {inst} {
  if {![regexp {INV} [[$inst getMaster] getName]]} { return 0 }
  set output [$inst findITerm Y]
  expr {$output eq "NULL" || [$output getNet] eq "NULL"}
}

# Leaves: {kind object mean} with kind "leaf" (object: driver instance)
# or "bank" (object: the bank's clock iterm)
proc clock_balance_leaves {bank_insertion} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver NULL
    set registers {}
    set other 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[clock_is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      } elseif {[[$inst getMaster] getName] eq "lsu_bank" && [[$iterm getMTerm] getName] eq "clk"} {
        set arrival [clock_pin_arrival "[$inst getName]/clk"]
        if {$arrival ne ""} {
          lappend leaves [list bank $iterm [expr {$arrival + $bank_insertion}]]
        }
      } elseif {![clock_is_dummy $inst]} {
        incr other
      }
    }
    if {$driver eq "NULL" || ![llength $registers]} continue
    set sum 0.0
    set count 0
    foreach name $registers {
      set arrival [clock_pin_arrival $name]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    # Only clk leaves: hclk registers are a domain of their own. A net
    # that also feeds other tree cells keeps them and has its registers
    # split off behind the padding.
    if {$count == 0} continue
    if {[string match *hclk* [$net getName]]} continue
    if {$other > 0} {
      lappend leaves [list split [list $net $registers] [expr {$sum / $count}]]
      continue
    }
    set input [clock_driver_input $driver]
    if {$input eq "NULL"} continue
    lappend leaves [list leaf $driver [expr {$sum / $count}]]
  }
  return $leaves
}

# Clock input of a leaf driver: A of a buffer, CLK of a clock gate
proc clock_driver_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return NULL
}

# A chain of COUNT buffers from NET to the register clock pins NAMES
proc clock_pad_split {net names count tag} {
  set block [ord::get_db_block]
  set iterms {}
  set sx 0
  set sy 0
  foreach name $names {
    lassign [split $name /] inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend iterms $iterm
  }
  set x [expr {$sx / [llength $iterms]}]
  set y [expr {$sy / [llength $iterms]}]
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master "clkpad_${tag}_$i"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clkpadnet_${tag}_$i"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A chain of COUNT buffers in front of ITERM, at (X, Y)
proc clock_pad {iterm count x y tag} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 961 "clock balance: no master $::env(CLOCK_BALANCE_BUFFER)"
  }
  set net [$iterm getNet]
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set name "clkpad_${tag}_$i"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clkpadnet_${tag}_$i"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# Leaves whose registers lie in two places, such as the lane skid registers
# split between the spine and the strip north of the banks, are cut in
# two: the registers farther than RADIUS um from the leaf buffer get a twin
# buffer of their own among them, driven from the leaf buffer's input. The
# long wire is then a single branch ahead of a buffer, not a leaf wire
# that the registers near the buffer also wait for. When all its registers
# are far, the leaf buffer itself moves among them.
proc clock_split_far_leaves {radius} {
  set block  [ord::get_db_block]
  set limit  [ord::microns_to_dbu $radius]
  set split  0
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
    set far {}
    set sx 0
    set sy 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} {
        lappend far $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {![llength $far]} continue
    # All registers far: the leaf buffer itself moves among them, and the
    # tree builder's dummy loads by its old place go.
    if {[llength $far] == [llength $registers]} {
      $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[clock_is_dummy $inst]} {
          odb::dbInst_destroy $inst
        }
      }
      incr split
      incr moved [llength $far]
      continue
    }
    regsub -all {[^A-Za-z0-9_]} [$net getName] _ tag
    set twin [odb::dbInst_create $block [$buffer getMaster] "clktwin_$tag"]
    $twin setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [$input getNet]
    set twin_net [odb::dbNet_create $block "clktwinnet_$tag"]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr split
    incr moved [llength $far]
  }
  utl::info FLW 965 "clock split: $split leaves, $moved registers moved to twin or moved buffers"
}

# Insertion at the percentile CLOCK_BALANCE_PERCENTILE of the leaves
proc clock_balance_target {leaves} {
  if {![info exists ::clock_balance_target]} {
    set means [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
    set index [expr {int($::env(CLOCK_BALANCE_PERCENTILE) / 100.0 * ([llength $means] - 1))}]
    set ::clock_balance_target [lindex $means $index]
  }
  return $::clock_balance_target
}

proc clock_balance {pass} {
  set tolerance  $::env(CLOCK_BALANCE_TOLERANCE)
  set step       $::env(CLOCK_BALANCE_STEP)
  set bank_insertion [clock_bank_insertion]

  set leaves [clock_balance_leaves $bank_insertion]
  if {[llength $leaves] < 10} {
    utl::error FLW 962 "clock balance: only [llength $leaves] clock leaves found"
  }
  set means [lsort -real [lmap leaf $leaves {lindex $leaf 2}]]
  # The target is set by the first pass and kept, since padding moves the
  # percentile up.
  set target [clock_balance_target $leaves]
  utl::info FLW 963 [format "clock balance %s: %d leaves, %.1f to %.1f ps, target %.1f ps" \
    $pass [llength $leaves] [lindex $means 0] [lindex $means end] $target]
  foreach leaf [lrange [lsort -real -index 2 $leaves] end-4 end] {
    lassign $leaf kind object mean
    set name [expr {$kind eq "leaf" ? [$object getName] : \
                    ($kind eq "bank" ? [[$object getInst] getName] : [[lindex $object 0] getName])}]
    utl::info FLW 969 [format "clock balance %s: late %s %s at %.1f ps" $pass $kind $name $mean]
  }

  set padded 0
  set buffers 0
  foreach leaf $leaves {
    lassign $leaf kind object mean
    set gap [expr {$target - $mean}]
    if {$gap <= $tolerance} continue
    set count [expr {int(round($gap / $step))}]
    if {$count < 1} continue
    if {$kind eq "split"} {
      lassign $object net names
      regsub -all {[^A-Za-z0-9_]} [$net getName] _ tag
      clock_pad_split $net $names $count "${pass}_$tag"
      incr padded
      incr buffers $count
      continue
    }
    if {$kind eq "leaf"} {
      set iterm [clock_driver_input $object]
      set box [$object getBBox]
      set name [$object getName]
    } else {
      set iterm $object
      # Beside the bank's clock pin, outside its halo
      lassign [$iterm getAvgXY] found px py
      set box [[$iterm getInst] getBBox]
      set name [[$iterm getInst] getName]
    }
    if {$kind eq "leaf"} {
      set x [$box xMin]
      set y [$box yMin]
    } else {
      set x $px
      set y [expr {$py > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 2700 : [$box yMin] - 2700}]
    }
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    clock_pad $iterm $count $x $y "${pass}_$tag"
    incr padded
    incr buffers $count
  }
  utl::info FLW 964 "clock balance $pass: $padded leaves padded with $buffers buffers"
}

# ----------------------------------------------------------------------------
# Clock wire estimate
# ----------------------------------------------------------------------------

# Delay of a clock wire of L um from a strong buffer, about 0.0037 L^2 +
# 0.05 L ps with the platform's clock RC, and of a tap buffer
set ::clock_wire_quadratic 0.0037
set ::clock_wire_linear    0.05
set ::clock_tap_delay      25

proc clock_wire_delay {length} {
  expr {$::clock_wire_quadratic * $length * $length + $::clock_wire_linear * $length}
}

# The clock gate above a leaf driver, or NULL for an ungated leaf
proc clock_leaf_gate {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [clock_driver_input $inst]
    if {$input eq "NULL"} { return NULL }
    set driver NULL
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    if {![string match BUF* [[$driver getMaster] getName]]} { return NULL }
    set inst $driver
  }
  return NULL
}
