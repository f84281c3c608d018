# ============================================================================
# scan.tcl: top scan flops and clock gates on scan_en
# ============================================================================

source $::env(FLOW_LIB)/scan.tcl

# The first stage of every synchronizer stays a plain flop, so that no chain
# ends on it and its one foreign input stays its only input.
scan_swap scan_en {*_sync.meta*}

# Timing-driven global placement stopped buffering the free scan_en net of
# 4,200 loads (RSZ-2008), so it stays constant until repair_design buffers
# it after global placement (resize.tcl).
set_case_analysis 0 [get_ports scan_en]
