# ============================================================================
# report.tcl: cells, areas and timing of one stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(STAGE)
array set databases {
  synth     {1_synth.odb      1_synth.sdc}
  floorplan {2_floorplan.odb  2_floorplan.sdc}
  gplace    {3_3_place_gp.odb 2_floorplan.sdc}
  place     {3_place.odb      3_place.sdc}
  cts       {4_cts.odb        4_cts.sdc}
  grt       {5_1_grt.odb      5_1_grt.sdc}
  route     {5_route.odb      5_route.sdc}
  eco       {5_route.odb      5_route.sdc}
  final     {6_final.odb      6_final.sdc}
}
array set steps {
  synth     {1_1_yosys_canonicalize 1_2_yosys 1_synth}
  floorplan {2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn}
  gplace    {3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp}
  place     {3_4_place_resized 3_5_place_dp}
  cts       {4_1_cts}
  grt       {5_1_grt}
  route     {5_2_route 5_3_fillcell}
  eco       {}
  final     {6_1_fill 6_report 6_1_merge}
}
load_design {*}$databases($stage)

set block [ord::get_db_block]
file mkdir $::env(WORK_HOME)/reports
set stem $::env(WORK_HOME)/reports/$stage

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Placement estimates before global routing, the router's guides after it,
# and extraction of the routed wires, read once for each corner.
set clock_built [expr {$stage in {cts grt route eco final}}]
if {$clock_built} {
  set_propagated_clock [all_clocks]
}
if {$stage in {gplace place cts}} {
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} elseif {$stage in {route eco final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stem.spef
  }
}

# ----------------------------------------------------------------------------
# Cells and areas
# ----------------------------------------------------------------------------

set cells 0
set flops 0
set gates 0
set buffers 0
set hold_buffers 0
set clock_buffers 0
set taps 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[regexp {^(BUF|INV|HB)} $name]} { incr buffers }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { incr flavours($flavour) }

  # Hold repair names its buffers hold*; a clock buffer drives a clock net
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
  if {[regexp {^(BUF|INV)} $name]} {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr clock_buffers
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt [expr {$cells ? 100.0 * $flavours(SL) / $cells : 0.0}]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set timing {}
foreach corner {slow fast} {
  dict set timing $corner wns [sta::worst_slack -max -scene $corner]
  dict set timing $corner tns [sta::total_negative_slack -max -scene $corner]
  dict set timing $corner whs [sta::worst_slack -min -scene $corner]
}

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded > $stem.paths.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $stem.endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -format full_clock_expanded > $stem.hold.txt

# Worst endpoints with their start, logic depth and arrival
set table [open $stem.worst.txt w]
puts $table [format "%8s %8s %6s  %-60s %s" slack_ps arrival levels start end]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 40 \
                    -endpoint_path_count 1 -sort_by_slack] {
  set pins [[$path_end path] pins]
  # A register launch is named by the register, not by the clock port.
  set start [lindex $pins end]
  foreach pin [lreverse [lrange $pins 1 end]] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [regexp {^(DFF|SDF)} [get_name [$inst cell]]]} {
      set start $pin
      break
    }
  }
  set levels 0
  foreach pin $pins {
    set inst [$pin instance]
    if {![$pin is_driver] || $inst eq "NULL" || [$pin is_top_level_port]} continue
    if {![regexp {^(DFF|SDF)} [get_name [$inst cell]]]} { incr levels }
  }
  puts $table [format "%8.1f %8.1f %6d  %-60s %s" \
    [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] $levels \
    [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $table

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock {}
if {$clock_built} {
  file delete $stem.clock.txt
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner >> $stem.clock.txt
    report_clock_skew -setup -scenes $corner >> $stem.clock.txt
    report_clock_skew -hold -scenes $corner >> $stem.clock.txt
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Overflow of the last global routing pass and the detailed router's markers
proc log_text {name} {
  set log $::env(LOG_DIR)/$name.log
  if {![file exists $log]} {
    utl::error FLW 932 "report: no log $log"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  return $text
}

set overflow {}
if {$stage eq "grt"} {
  set pattern {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$}
  set found [regexp -all -inline -line $pattern [log_text 5_1_grt]]
  if {![llength $found]} {
    utl::error FLW 933 "report: no congestion table in the global route log"
  }
  set overflow [lindex $found end]
}
set markers {}
if {$stage in {route eco final}} {
  set drc $::env(REPORTS_DIR)/5_route_drc.rpt
  set eco_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
  if {$stage ne "route" && [file exists $eco_drc] && [file mtime $eco_drc] >= [file mtime $drc]} {
    set drc $eco_drc
  }
  if {![file exists $drc]} {
    utl::error FLW 934 "report: no detailed route report $drc"
  }
  set channel [open $drc]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# ----------------------------------------------------------------------------
# Run time and memory of the stage steps
# ----------------------------------------------------------------------------

set seconds 0.0
set peak 0
foreach step $steps($stage) {
  set text [log_text $step]
  if {![regexp {Elapsed time: ([0-9:.]+)\[h:\]min:sec.*Peak memory: ([0-9]+)KB} $text -> elapsed memory]} {
    utl::error FLW 931 "report: no elapsed time in $log"
  }
  set parts [lreverse [split $elapsed :]]
  set step_seconds 0.0
  set scale 1
  foreach part $parts {
    set step_seconds [expr {$step_seconds + $scale * [scan $part %f]}]
    set scale [expr {$scale * 60}]
  }
  set seconds [expr {$seconds + $step_seconds}]
  set peak [expr {max($peak, $memory)}]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $stem.txt w]
puts $summary [format "%-24s %s" block $::env(DESIGN_NAME)]
puts $summary [format "%-24s %s" stage $stage]
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %d" flops $flops]
puts $summary [format "%-24s %d" clock_gates $gates]
puts $summary [format "%-24s %d" buffers_inverters $buffers]
puts $summary [format "%-24s %d" hold_buffers $hold_buffers]
puts $summary [format "%-24s %d" clock_buffers $clock_buffers]
puts $summary [format "%-24s %d" taps $taps]
puts $summary [format "%-24s %d" macros $macros]
puts $summary [format "%-24s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-24s %.1f" core_area_um2 $core_area]
puts $summary [format "%-24s %.1f" utilization_pct $utilization]
puts $summary [format "%-24s %d %d %d" cells_lvt_rvt_slvt $flavours(L) $flavours(R) $flavours(SL)]
puts $summary [format "%-24s %.1f" slvt_pct $slvt]
foreach corner {slow fast} {
  puts $summary [format "%-24s %.1f" setup_wns_${corner}_ps [dict get $timing $corner wns]]
  puts $summary [format "%-24s %.1f" setup_tns_${corner}_ps [dict get $timing $corner tns]]
  puts $summary [format "%-24s %.1f" hold_wns_${corner}_ps  [dict get $timing $corner whs]]
}
foreach corner [dict keys $clock] {
  set insertion [dict get $clock $corner]
  puts $summary [format "%-24s %.1f %.1f %.1f" insertion_${corner}_min_mean_max_ps \
    [dict get $insertion min] [dict get $insertion mean] [dict get $insertion max]]
  puts $summary [format "%-24s %.1f" spread_${corner}_ps \
    [expr {[dict get $insertion max] - [dict get $insertion min]}]]
}
if {$overflow ne ""} {
  puts $summary [format "%-24s %s" overflow $overflow]
}
if {$markers ne ""} {
  puts $summary [format "%-24s %d" route_markers $markers]
}
puts $summary [format "%-24s %.0f" run_time_s $seconds]
puts $summary [format "%-24s %.0f" peak_memory_mb [expr {$peak / 1024.0}]]
close $summary

puts [read [set channel [open $stem.txt]]]
close $channel
