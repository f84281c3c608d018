# ============================================================================
# scan.tcl: top scan flops and clock gates on scan_en
# ============================================================================

source $::env(FLOW_LIB)/scan.tcl

# The first stage of every synchronizer stays a plain flop, so that no chain
# ends on it and its one foreign input stays its only input.
scan_swap scan_en {*_sync.meta*}
