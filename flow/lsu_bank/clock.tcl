# ============================================================================
# clock.tcl: bank clock tree settings ahead of the tree
# ============================================================================

source $::env(FLOW_LIB)/clock.tcl

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, well above the M4 to M6
# layers that the router gives the tree, so the tree is sized for M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Left on the clock net, the SRAMs would get a macro tree of their own and be
# clocked well ahead of the registers that drive them. They are taken off
# here and put on the register tree once it is built.
clock_detach_macros $::env(SRAMS) $::env(SRAM_CLOCK_PINS)
