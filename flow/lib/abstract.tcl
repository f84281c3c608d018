# ============================================================================
# abstract.tcl: bank LEF and Liberty from the routed bank, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source $::env(RESULTS_DIR)
if {[info exists ::env(ABSTRACT_FROM)]} {
  set source $::env(ABSTRACT_FROM)
}

# The clock port has no driving cell here, because the timing model would
# add the driver's delay to every arc. Views of the placed bank, with ideal
# clocks and estimated wires, serve only the top's synthesis in continuous
# integration, which routes no bank.
if {[info exists ::env(ABSTRACT_PLACED)]} {
  read_db $source/3_place.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_db $source/6_final.odb
  read_spef $source/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set corner $::env(CORNERS)
set folder $::env(WORK_HOME)/abstract
if {[info exists ::env(ABSTRACT_DIR)]} {
  set folder $::env(ABSTRACT_DIR)
}
file mkdir $folder

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name lsu_bank_$corner -cell_name lsu_bank \
  $folder/lsu_bank_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/lsu_bank.lef

# Clock insertion that the top's tree must allow for
report_clock_min_period
foreach side {min max} {
  report_checks -path_delay $side -group_path_count 1 -format summary
}
