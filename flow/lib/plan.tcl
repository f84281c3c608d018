# ============================================================================
# plan.tcl: floorplan figures shared by both levels
# ============================================================================

# Top level, in um
set ::plan(top_ratio)       2.5
set ::plan(channel)         12.0
set ::plan(spine)           55.08
set ::plan(margin_x)        4.0
set ::plan(margin_y)        12.0

# North and south pins reach the spine down M7 over the banks, and move
# along the edge in the strips between the die edge and the banks, the only
# place outside the spine with horizontal tracks. With strips of 4 um,
# global routing of the placed top kept 139 to 297 overflows in them after
# 30 rounds, with a 50 um spine and with a 70 um one alike, and hardly any
# in the spine. The strips are therefore 12 um. The bank outline is derived
# from these figures, so that the top comes out at top_ratio.

# Bank sizing rule
set ::plan(utilization)     0.52
set ::plan(cell_growth)     1.15

# Bank macro row, in um
set ::plan(pair_channel)    8.0
set ::plan(end_channel)     6.0
set ::plan(pair_gap)        2.0
set ::plan(macro_halo)      1.0

# Placement grid of ASAP7, in um
set ::plan(site_width)      0.054
set ::plan(row_height)      0.270

proc plan_snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}
