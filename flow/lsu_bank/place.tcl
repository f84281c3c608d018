# ============================================================================
# place.tcl: bank scan chains and SRAM hold stages after global placement
# ============================================================================

source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/sram.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Four chains in strips west to east, each snaking away from the pin edge
# and back.
set block  [ord::get_db_block]
set y_pins [[$block getDieArea] yMax]
set chains 4
set strips [scan_strips [scan_flops clk] $chains]
for {set i 0} {$i < $chains} {incr i} {
  set order [scan_snake [lindex $strips $i] 10.0 $y_pins]
  scan_chain $order [scan_net_of_port "scan_in\[$i\]"] "scan_out\[$i\]"
  scan_report $i $order
}

# ----------------------------------------------------------------------------
# SRAM hold stages
# ----------------------------------------------------------------------------

sram_hold_stage $::env(SRAMS) HB1xp67_ASAP7_75t_R {clk rclk wclk}

# New cells on the supplies
global_connect
