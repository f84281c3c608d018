# ============================================================================
# floorplan.tcl: top outline from the bank outline
# ============================================================================

source $::env(FLOW_LIB)/plan.tcl

# Two rows of four banks on either side of the spine, with channels between
# the columns and margins for the port buffers:
#   width  = 4 W + 3 channel + 2 margin_x
#   height = 2 H + spine + 2 margin_y
set bank [[ord::get_db] findMaster lsu_bank]
if {$bank eq "NULL"} {
  utl::error FLW 950 "top outline: no lsu_bank abstract"
}
set bank_width  [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]

# The spine keeps the north row on the row grid.
set ::plan(spine) [plan_snap $::plan(spine) $::plan(row_height)]
set width  [format %.3f [plan_snap [expr {4 * $bank_width + 3 * $::plan(channel) \
                                          + 2 * $::plan(margin_x)}] $::plan(site_width)]]
set height [format %.3f [expr {2 * $bank_height + $::plan(spine) + 2 * $::plan(margin_y)}]]

# The core sits one row and ten sites inside the die, so that no rail ends
# on the die edge and the outer rails keep their vias.
set inset_x [expr {10 * $::plan(site_width)}]
set inset_y $::plan(row_height)
set ::env(DIE_AREA)  "0 0 $width $height"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset_x $inset_y \
                        [expr {$width - $inset_x}] [expr {$height - $inset_y}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "%-16s %8.3f x %.3f um" bank $bank_width $bank_height]
puts $report [format "%-16s %8.3f um" channel $::plan(channel)]
puts $report [format "%-16s %8.3f um" spine $::plan(spine)]
puts $report [format "%-16s %8.3f x %.3f um" margins $::plan(margin_x) $::plan(margin_y)]
puts $report [format "%-16s %8.3f x %.3f um" outline $width $height]
puts $report [format "%-16s %8.3f" ratio [expr {$width / $height}]]
close $report
puts "Top outline $width x $height um"
