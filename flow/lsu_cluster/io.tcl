# ============================================================================
# io.tcl: top pins kept off the supply straps at the die edge
# ============================================================================

# A pin under a strap of its own layer has no way out but a jog over the
# banks, where no horizontal layer is free. In the first top trial 130 of
# 1,213 north and south pins lay under M7 straps, and global routing kept
# 139 overflows next to them.
set block   [ord::get_db_block]
set margin  [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $::env(IO_PLACER_V)] getPitch]]
set exclude {}

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq $::env(IO_PLACER_V)} {
        set low  [format %.3f [expr {[ord::dbu_to_microns [$box xMin]] - $margin}]]
        set high [format %.3f [expr {[ord::dbu_to_microns [$box xMax]] + $margin}]]
        lappend exclude top:$low-$high bottom:$low-$high
      } elseif {$layer eq $::env(IO_PLACER_H)} {
        set low  [format %.3f [expr {[ord::dbu_to_microns [$box yMin]] - $margin}]]
        set high [format %.3f [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
        lappend exclude left:$low-$high right:$low-$high
      }
    }
  }
}

set intervals [lsort -unique $exclude]
set arguments [env_var_or_empty PLACE_PINS_ARGS]
foreach interval $intervals {
  lappend arguments -exclude $interval
}
set ::env(PLACE_PINS_ARGS) $arguments
utl::info FLW 953 "top pins: [llength $intervals] strap intervals excluded"
