# ============================================================================
# final.tcl: upper supply layers ahead of the final report
# ============================================================================

# Resistance of M8 and M9 from the kit's extraction rules, in ohm/square
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
