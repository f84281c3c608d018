# ============================================================================
# clock_repair.tcl: top port budgets and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

source $::env(BLOCK_DIR)/balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
bank_clock_attach $::env(CLOCK_BANK_MARGIN) $::env(CLOCK_BANK_REACH)
clock_split_far_leaves $::env(CLOCK_SPLIT_RADIUS)
estimate_parasitics -placement
foreach pass {1 2 3} {
  clock_balance cts$pass
  estimate_parasitics -placement
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival, known only now.
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The constraints hold scan_en at 0 on its port, which hides the whole scan
# enable tree from the repair: in run R12 the test-enable pins of the twin
# clock gates were left at 528 ps of slew. The constant moves to the
# scan-enable pins of the cells, so that the net is repaired like any other
# while the shift paths stay out of functional timing. The stage writes its
# constraints with the constant there, so the later stages keep it.
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_pins */SE]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------


# The repair times the tree as balanced on placement estimates, before the
# trial route's padding below, and the global-route stage repairs again on
# its own wires.
repair_design_helper

# The nets from input ports to their input buffers are kept as they are.
# A hold buffer between a port and its input buffer delays every load of
# the port: in run R13 six of them sat ahead of the input buffer of
# is0_base[26], put in for the lane skid register beside the port, and
# cost the issue register beyond the north bank row its setup. Hold
# buffers then go after the input buffer, on the branch that needs them.
# The mark stays in the database for the later stages. It comes after the
# repair of slew, and only nets of at most 40 um are marked: in run R14,
# marked before the repair and at any length, 209 pins were left over the
# slew limit, up to 649 ps at the input buffer of is0_op[2], 100 um from
# its port.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk hclk}} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set master [[[lindex $loads 0] getInst] getMaster]
  if {![string match BUF* [$master getName]]} continue
  lassign [[lindex $loads 0] getAvgXY] ok lx ly
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {abs([$box xMin] - $lx) + abs([$box yMin] - $ly) > [ord::microns_to_dbu 40]} continue
  $net setDoNotTouch 1
  incr kept
}
utl::info FLW 977 "repair: $kept input port nets kept as they are"

repair_timing_helper -setup

# The HB delay cells are barred by the platform and freed for hold alone.
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement

# ----------------------------------------------------------------------------
# Leaves on trial-route wires
# ----------------------------------------------------------------------------

# Global-route wires cross the bank rows on M7 or go round them, which the
# placement estimates do not see: in a trial the north-strip registers
# came out 60 ps later than the rest on them. A trial global route here
# measures the leaves on its wires, and the early ones are padded again,
# to a target of their own. The stage's database keeps no route; the
# global-route stage routes afresh.
#
# Run R14 also fed late gates and leaves from taps on earlier buffers of
# their paths. On the routed wires the taps' long wires made neighbouring
# north leaves 90 ps apart at FF (hold -23.7 ps), and the gates moved
# earlier left their enables 63 to 73 ps short, so that was taken out.
set_global_routing_layer_adjustment $::env(CLOCK_TRIAL_LAYERS) 0.25
set_routing_layers -clock $::env(CLOCK_TRIAL_CLOCK_LAYERS)
set_routing_layers -signal $::env(CLOCK_TRIAL_LAYERS)
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set ::env(CLOCK_BALANCE_PERCENTILE) $::env(CLOCK_BALANCE_GRT_PERCENTILE)
unset ::clock_balance_target
clock_balance grt

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
check_placement -verbose
global_connect
