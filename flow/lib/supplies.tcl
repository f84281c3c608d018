# ============================================================================
# supplies.tcl: supply pins of cells added by a stage
# ============================================================================

# Buffers and resized cells of the placement repair come without supply
# connections, which ORFS makes only in its final stage.
global_connect
