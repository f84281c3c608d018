# ============================================================================
# clock.tcl: top clock tree settings ahead of the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, well above the M4 to M6
# layers that the router gives the tree, so the tree is sized for M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
