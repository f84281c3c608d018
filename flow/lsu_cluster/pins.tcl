# ============================================================================
# pins.tcl: top pins by edge, above and below the columns they feed
# ============================================================================

source $::env(FLOW_LIB)/plan.tcl

set block [ord::get_db_block]
set bank  [[ord::get_db] findMaster lsu_bank]
set bank_width  [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set spine [plan_snap $::plan(spine) $::plan(row_height)]
set die   [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 952 "top pins: no port matches $patterns"
  }
  return $names
}

proc column_left {column} {
  upvar bank_width bank_width
  return [expr {$::plan(margin_x) + $column * ($bank_width + $::plan(channel))}]
}

proc column_right {column} {
  upvar bank_width bank_width
  return [expr {[column_left $column] + $bank_width}]
}

# ----------------------------------------------------------------------------
# North: issue lanes over column 0 and half of column 1, writeback and
# wakeup over the rest of column 1 and column 2
# ----------------------------------------------------------------------------

set split [expr {[column_left 1] + $bank_width / 2.0}]
set_io_pin_constraint -pin_names [ports {is*}] -region top:[column_left 0]-$split
set_io_pin_constraint -pin_names [ports {wb* wk*}] -region top:$split-[column_right 2]

# The clock enters in the middle, over the channel between columns 1 and 2.
set middle [expr {$width / 2.0}]
set_io_pin_constraint -pin_names clk   -region top:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
set_io_pin_constraint -pin_names rst_n -region top:[expr {$middle - 4.0}]-[expr {$middle - 2.0}]

# ----------------------------------------------------------------------------
# West: tag and DTLB lookup, level with the spine
# ----------------------------------------------------------------------------

set spine_low  [expr {$::plan(margin_y) + $bank_height}]
set spine_high [expr {$spine_low + $spine}]
set_io_pin_constraint -pin_names [ports {tg*}] -region left:$spine_low-$spine_high

# ----------------------------------------------------------------------------
# South: each column's fill slice below it, store and fill control in the middle
# ----------------------------------------------------------------------------

for {set column 0} {$column < 4} {incr column} {
  set slice {}
  for {set bit [expr {128 * $column}]} {$bit < 128 * ($column + 1)} {incr bit} {
    lappend slice "fl_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $slice -region bottom:[column_left $column]-[column_right $column]
}
set_io_pin_constraint -pin_names [ports {fl_valid fl_ready fl_set* fl_way* st_*}] \
  -region bottom:[expr {[column_right 1] - 20.0}]-[expr {[column_left 2] + 20.0}]

# ----------------------------------------------------------------------------
# East: AHB-Lite and test, level with the spine
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports {ahb_* hclk hresetn scan_*}] -region right:$spine_low-$spine_high
