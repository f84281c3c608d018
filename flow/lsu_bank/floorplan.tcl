# ============================================================================
# floorplan.tcl: bank outline from the synthesized area
# ============================================================================

source $::env(FLOW_LIB)/plan.tcl

# ----------------------------------------------------------------------------
# Synthesized areas
# ----------------------------------------------------------------------------

set cell_area    0.0
set macro_area   0.0
set macro_widths 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_widths [expr {$macro_widths + [ord::dbu_to_microns [$master getWidth]]}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core sits one row and ten sites inside the die, so that no rail ends
# on the die edge and the outer rails keep their vias.
set inset_x [expr {10 * $::plan(site_width)}]
set inset_y $::plan(row_height)

# The die is shaped so that the top level gets its aspect ratio with four
# columns, three channels and the spine:
#   4 W + 3 C + 2 Mx = ratio (2 H + S + 2 My),  so  W = k H + c
set k [expr {$::plan(top_ratio) / 2.0}]
set c [expr {($::plan(top_ratio) * ($::plan(spine) + 2 * $::plan(margin_y)) \
              - 3 * $::plan(channel) - 2 * $::plan(margin_x)) / 4.0}]

# Taps are counted from a first guess of the outline, one every 25 um of row
# and one at each end.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] \
                    * [ord::dbu_to_microns [$tap_master getHeight]]}]
set height 96.0
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {$k * $height + $c}]
  set rows  [expr {int(($height - 2 * $inset_y) / $::plan(row_height))}]
  set taps  [expr {$rows * (2 + int($width / 25.0))}]
  set need  [expr {($::plan(cell_growth) * $cell_area + $taps * $tap_area + $macro_area) \
                   / $::plan(utilization)}]
  # Core area (k H + c - 2 ix) (H - 2 iy) = need
  set a  $k
  set b  [expr {$c - 2 * $inset_x - 2 * $inset_y * $k}]
  set c0 [expr {-2 * $inset_y * ($c - 2 * $inset_x) - $need}]
  set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c0)) / (2 * $a)}]
}
set width [expr {$k * $height + $c}]

# The macro row with its channels sets the least width.
set row_width [expr {$macro_widths + 3 * $::plan(pair_channel) + $::plan(end_channel) \
                     + 2 * $::plan(pair_gap) + 2 * $::plan(macro_halo)}]
if {$width - 2 * $inset_x < $row_width} {
  set width  [expr {$row_width + 2 * $inset_x}]
  set height [expr {$need / ($width - 2 * $inset_x) + 2 * $inset_y}]
}

set core_height [plan_snap [expr {$height - 2 * $inset_y}] $::plan(row_height)]
set height      [expr {$core_height + 2 * $inset_y}]
set width       [plan_snap $width $::plan(site_width)]
set core_width  [expr {$width - 2 * $inset_x}]
set core        [expr {$core_width * $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset_x $inset_y \
                        [expr {$width - $inset_x}] [expr {$height - $inset_y}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "%-28s %10.1f um2" "synthesized cells"   $cell_area]
puts $report [format "%-28s %10.1f um2" "with growth 1.15"    [expr {$::plan(cell_growth) * $cell_area}]]
puts $report [format "%-28s %10.1f um2" "taps (estimate)"     [expr {$taps * $tap_area}]]
puts $report [format "%-28s %10.1f um2" "macros"              $macro_area]
puts $report [format "%-28s %10.1f um2" "core needed at 52%"  $need]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" $width $height]
puts $report [format "%-28s %10.1f %%" "planned utilization" \
  [expr {100.0 * ($::plan(cell_growth) * $cell_area + $taps * $tap_area + $macro_area) / $core}]]
close $report
puts "Bank die $::env(DIE_AREA), core $::env(CORE_AREA)"
