# ============================================================================
# macros.tcl: two rows of four banks about the spine
# ============================================================================

source $::env(FLOW_LIB)/plan.tcl

# Column j holds u_bank(2j) in the north row, mirrored about x, and
# u_bank(2j+1) in the south row, so that every bank faces the spine with
# its pin edge.
set block [ord::get_db_block]
set bank  [[ord::get_db] findMaster lsu_bank]
set bank_width  [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set spine [plan_snap $::plan(spine) $::plan(row_height)]

set south_y $::plan(margin_y)
set north_y [expr {$::plan(margin_y) + $bank_height + $spine}]

# The bank's pins lie on its own M5 tracks, so each bank stands a whole
# number of M5 pitches from the die origin as well as a whole number of
# sites. Off that grid, the router found no access to some bank pins.
set pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set site  [ord::microns_to_dbu $::plan(site_width)]
set step  $pitch
while {$step % $site} {
  incr step $pitch
}
set step  [ord::dbu_to_microns $step]
set first [plan_snap $::plan(margin_x) $step]
set along [expr {floor(($bank_width + $::plan(channel)) / $step + 1e-6) * $step}]

for {set column 0} {$column < 4} {incr column} {
  set x [expr {$first + $column * $along}]
  set north u_bank[expr {2 * $column}]
  set south u_bank[expr {2 * $column + 1}]
  foreach name [list $north $south] {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 951 "top banks: no instance $name"
    }
  }
  place_macro -macro_name $north -location [list $x $north_y] -orientation MX -exact
  place_macro -macro_name $south -location [list $x $south_y] -orientation R0 -exact
  [$block findInst $north] setPlacementStatus FIRM
  [$block findInst $south] setPlacementStatus FIRM
}
