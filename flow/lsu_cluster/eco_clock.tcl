# ============================================================================
# eco_clock.tcl: top clock leaves padded once more on extracted wires
# ============================================================================

# Sourced by the ECO stage (flow/lib/eco.tcl) with the route stage's
# extraction loaded. Global routing of run R12 still left the top
# registers' clock arrivals between 599 and 699 ps at SS, and two bank
# clock pins 40 to 60 ps late with their banks' own insertion, because the
# wires that cross or skirt the bank rows differ from the trial route of
# the clock-tree stage. The early leaves are padded once more, to the
# percentile CLOCK_BALANCE_ECO_PERCENTILE of the insertions on these
# wires; the stage legalizes and routes the new buffers with its repair.

source $::env(BLOCK_DIR)/balance.tcl
set ::env(CLOCK_BALANCE_PERCENTILE) $::env(CLOCK_BALANCE_ECO_PERCENTILE)
clock_balance eco
