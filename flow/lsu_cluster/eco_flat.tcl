# ============================================================================
# eco_flat.tcl: bank-edge terms of flat timing in the ECO repair
# ============================================================================

# Sourced by the top's fourth and fifth ECO rounds (flow/lib/eco.tcl, as
# its ECO_CLOCK_TCL hook) with the previous round's extraction loaded.
# The round's session loads the database without the flow's list of cells
# not to use, so the repair would otherwise take hold and x1p cells as
# repeaters.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] eco_slew.tcl]

set eco_flat_banks [lsort -dictionary [lmap inst [get_cells *] {
  if {[get_property $inst ref_name] ne "lsu_bank"} continue
  get_full_name $inst
}]]
if {![llength $eco_flat_banks]} {
  utl::error FLW 990 "eco flat: no lsu_bank instance"
}

# Bank outputs, hold
# The bank's views are written from its own SDC, whose late derate is in
# every clock-to-output arc, fast view included, and the top derates those
# arcs early once more. Flat timing of run R16 read the bank's fast
# clock-to-output 10.9 ps earlier than the top did (u_bank4 rd_data0[14],
# 153.7 against 164.6 ps), and hold missed by 4.0 ps there. The arcs are
# taken here at the early derate divided by the late.
foreach bank $eco_flat_banks {
  set_timing_derate -early -cell_delay $::env(ECO_BANK_EARLY_DERATE) [get_cells $bank]
}

# Bank inputs, setup
# The views' input constraints are scalar, taken at a BUFx4's edge, while
# the top's long hauls reach some bank pins at up to 270 ps, where the
# bank's first cell is a hold buffer. Flat timing of run R16 read 16 to
# 89 ps less setup slack than the top at the 155 bank pins with under
# 120 ps of slack, the most at u_bank6 and u_bank7 (their al_payload pins,
# down to -61.6 ps). Those banks' clock pins get more setup uncertainty
# here, given as instance:ps pairs separated by commas.
foreach pair [split $::env(ECO_BANK_SETUP_UNCERTAINTY) ,] {
  lassign [split $pair :] bank uncertainty
  if {$bank ni $eco_flat_banks} {
    utl::error FLW 991 "eco flat: no bank $bank"
  }
  set_clock_uncertainty -setup $uncertainty [get_pins $bank/clk]
}
utl::info FLW 992 [format "eco flat: setup %.1f ps, hold %.1f ps with the bank terms" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
