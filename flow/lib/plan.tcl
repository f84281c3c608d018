# ============================================================================
# plan.tcl: floorplan figures shared by both levels
# ============================================================================

# Top level, in um
set ::plan(top_ratio)       2.5
set ::plan(channel)         12.0
set ::plan(spine)           50.0
set ::plan(margin_x)        4.0
set ::plan(margin_y)        4.05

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
