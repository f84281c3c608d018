# ============================================================================
# plan.tcl: top floorplan figures beyond the shared plan
# ============================================================================

source $::env(FLOW_LIB)/plan.tcl

# North and south pins reach the spine down M7 over the banks, and move
# along the edge in the strip between the die edge and the banks, the only
# place outside the spine with horizontal tracks. With strips of 4 um,
# global routing of the placed top kept 139 to 297 overflows in them after
# 30 rounds, with a 50 um spine and with a 70 um one alike, and hardly any
# in the spine. The strips are 12 um, and the spine 55 um.
set ::plan(spine)     55.0
set ::plan(margin_y)  12.0
set ::plan(top_ratio) 2.3
