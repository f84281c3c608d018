# ============================================================================
# scan.tcl: scan flop swap and stitching by location
# ============================================================================

# ASAP7 has no scan twin of DFFHQx4, which is kept out of synthesis. Each
# DFFHQNxN becomes SDFHxN of the same flavour. Both have only QN, so a chain
# inverts at every flop.

proc scan_net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Flops whose names match a pattern in keep stay plain (synchronizer stages).
proc scan_swap {enable_port keep} {
  set db      [ord::get_db]
  set block   [ord::get_db_block]
  set enable  [scan_net_of_port $enable_port]
  set swapped 0
  set kept    {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} continue
    set name [$inst getName]
    if {[scan_matches $name $keep]} {
      lappend kept $name
      continue
    }

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  # Clock gates open in shift
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    if {[$se isConnected]} { $se disconnect }
    $se connect $enable
    incr gates
  }

  # The flow leaves the enable free, so that its net gets a buffer tree
  # and meets the slew limit. The sign-off modes hold it by case analysis.
  unset_case_analysis [get_ports $enable_port]

  utl::info FLW 911 "scan: $swapped flops swapped, [llength $kept] kept plain, $gates clock gates on $enable_port"
  foreach name $kept {
    utl::info FLW 912 "scan: plain flop $name"
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DH|DL)} [[$inst getMaster] getName]] \
        && ![scan_matches [$inst getName] $keep]} {
      utl::error FLW 913 "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock port that reaches a flop, through buffers, inverters and gates.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$source findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc scan_flops {{root ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$root ne "" && [scan_clock_root $inst] ne $root} continue
    lappend found $inst
  }
  return $found
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits flops into count strips of equal size, west to east.
proc scan_strips {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [scan_center $inst] 0] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set strips {}
  set total [llength $keyed]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    lappend strips [lmap item [lrange $keyed $first $last] {lindex $item 1}]
  }
  return $strips
}

# Orders flops in bands of the given height, alternating direction, from
# the band nearest y_start.
proc scan_snake {insts band y_start} {
  set band [ord::microns_to_dbu $band]
  set keyed {}
  foreach inst $insts {
    lassign [scan_center $inst] x y
    set row [expr {abs($y - $y_start) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Chains flops from the net in_net to the output port out_port; QN of each
# flop feeds SI of the next.
proc scan_chain {insts in_net out_port} {
  set block [ord::get_db_block]
  set net   $in_net
  if {[llength [$in_net getBTerms]]} {
    set net [scan_port_buffer $in_net [lindex $insts 0] "[$in_net getName]_buffered"]
  }
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si isConnected]} { $si disconnect }
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $qn connect $net
    }
  }
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
      scan_drop_net $old
    }
  }
  $bterm connect [scan_port_buffer $net [lindex $insts end] "${out_port}_buffered"]
}

# Ports are stitched after the flow buffers them, so each chain end gets a
# buffer of its own, placed on the flop next to it until legalization.
set ::scan_port_buffer BUFx4_ASAP7_75t_R

proc scan_port_buffer {net inst name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_port_buffer]
  set buffer [odb::dbInst_create $block $master "scan_buffer_[regsub -all {\W} $name _]"]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block [regsub -all {\W} $name _]]
  [$buffer findITerm Y] connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {$iterm eq [$buffer findITerm A]} continue
      $iterm disconnect
      $iterm connect $output
    }
  }
  return $output
}

# A tie cell left without loads goes with its net.
proc scan_drop_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc scan_report {name insts} {
  utl::info FLW 914 "scan: chain $name, [llength $insts] flops"
}
