# ============================================================================
# plan.tcl: top floorplan figures beyond the shared plan
# ============================================================================

source $::env(FLOW_LIB)/plan.tcl

# The spine carries every horizontal top wire, since the banks take M1 to
# M6 and M7 runs north to south. With 50 um, global routing of the placed
# top ended with 139 to 297 overflows next to the north and south pins after
# 30 rounds, and M2 to M4 stood at 40% over the whole die. The spine is
# 70 um high, which also sets the outline ratio.
set ::plan(spine)     70.0
set ::plan(top_ratio) 2.3
