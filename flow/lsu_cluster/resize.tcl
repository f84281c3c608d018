# ============================================================================
# resize.tcl: scan enable free for repair after global placement
# ============================================================================

unset_case_analysis [get_ports scan_en]
