# ============================================================================
# place.tcl: top scan chains after global placement
# ============================================================================

source $::env(FLOW_LIB)/scan.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Core chains 0 to 31
# ----------------------------------------------------------------------------

# Chain 4b+i enters bank b at scan_in[i] and leaves it at scan_out[i], then
# runs through one of 32 strips of top flops, west to east, so that the
# eight chains of each column take the strips above and below it.
set strips [scan_strips [scan_flops clk] 32]
for {set chain 0} {$chain < 32} {incr chain} {
  set bank [$block findInst u_bank[expr {$chain / 4}]]
  set exit [$bank findITerm "scan_out\[[expr {$chain % 4}]\]"]
  set net  [$exit getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_bank_$chain"]
    $exit connect $net
  }
  lassign [$exit getAvgXY] found x y
  set order [scan_snake [lindex $strips $chain] 10.0 $y]
  scan_chain $order $net "scan_out\[$chain\]"
  scan_report $chain $order
}

# ----------------------------------------------------------------------------
# Fabric chain 32
# ----------------------------------------------------------------------------

set flops [scan_flops hclk]
set pin [[$block findBTerm "scan_in\[32\]"] getBBox]
set order [scan_snake $flops 10.0 [expr {([$pin yMin] + [$pin yMax]) / 2}]]
scan_chain $order [scan_net_of_port "scan_in\[32\]"] "scan_out\[32\]"
scan_report 32 $order

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The chains start and end on the east edge, far from most of their flops,
# so each port buffer is moved from its flop to its port, and the long wire
# lies behind the buffer, where repair can divide it.
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match scan_buffer_* [$inst getName]]} continue
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# New cells on the supplies
global_connect
