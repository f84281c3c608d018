# ============================================================================
# handoff_views.tcl: top LEF and Liberty from the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

# One corner a session, so that each view keeps its own clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 970 "handoff views: one corner a session, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 971 "handoff views: $name is not set"
  }
}
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC} {
  if {![file exists $::env($name)]} {
    utl::error FLW 972 "handoff views: $name $::env($name) not found"
  }
}
set folder $::env(HANDOFF_VIEWS)
file mkdir $folder

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The timing model would add the driver's delay to every arc, so the clock
# ports lose the driving cell of the functional SDC in a copy of it. The
# copy must differ from the original in that one command.
set channel [open $::env(HANDOFF_SDC)]
set text [read $channel]
close $channel
set count [regsub -all -line {^(\s*set_driving_cell\s.*)\[all_inputs\](\s*)$} $text {\1[all_inputs -no_clocks]\2} text]
if {$count != 1} {
  utl::error FLW 973 "handoff views: $count driving cell commands on \[all_inputs\] in $::env(HANDOFF_SDC), not 1"
}
set sdc [file join $folder $::env(DESIGN_NAME).views.$view_corner.sdc]
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------

# The SDC measures the registers' mean clock arrival as it is read, so the
# wires come first. Its set_load then needs the SPEF once more.
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
  -cell_name $::env(DESIGN_NAME) [file join $folder $::env(DESIGN_NAME)_$view_corner.lib]
write_abstract_lef -bloat_occupied_layers [file join $folder $::env(DESIGN_NAME).lef]

# Figures for the hand-off notes
report_clock_min_period
foreach side {min max} {
  report_checks -path_delay $side -group_path_count 1 -format summary
}
