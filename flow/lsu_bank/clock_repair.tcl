# ============================================================================
# clock_repair.tcl: SRAM clocks, port budgets and repair after the tree
# ============================================================================

# SRAM clock pins onto register leaves
clock_attach_macros

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which is
# known only now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper -setup

# The HB delay cells give the most delay for their area but are barred by the
# platform's dont-use list, so they are freed for hold repair alone.
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# Supplies of the tree and repair cells
global_connect
