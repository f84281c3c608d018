# ============================================================================
# sram.tcl: hold delay stage on SRAM inputs
# ============================================================================

# The SRAM views are typical only and ask for 50 ps of hold at every corner,
# so every SRAM input that a register drives with nothing but buffers or
# inverters between gets one delay cell right at the pin.

proc sram_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# 1 when a register reaches the net through buffers and inverters only.
proc sram_from_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [sram_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

proc sram_hold_stage {srams cell clock_pins} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set stages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $srams} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] in $clock_pins} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![sram_from_register $net]} continue

      # The delay cell takes the pin off the register's net.
      set name  "hold_[llength $stages]_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]"
      set stage [odb::dbInst_create $block $master $name]
      set load  [odb::dbNet_create $block "${name}_net"]
      $iterm disconnect
      $iterm connect $load
      [$stage findITerm A] connect $net
      [$stage findITerm Y] connect $load
      lassign [$iterm getAvgXY] found x y
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      lappend stages $stage
    }
  }

  # Supplies first, because global_connect passes over untouchable cells.
  global_connect
  foreach stage $stages {
    $stage setDoNotTouch true
  }
  utl::info FLW 920 "sram: [llength $stages] delay stages of $cell on SRAM inputs"
}
