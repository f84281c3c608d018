# ============================================================================
# scan.tcl: bank scan flops and clock gates on scan_en
# ============================================================================

source $::env(FLOW_LIB)/scan.tcl

scan_swap scan_en {}
