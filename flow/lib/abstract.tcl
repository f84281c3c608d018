# ============================================================================
# abstract.tcl: bank LEF and Liberty from the placed bank, one corner
# ============================================================================

# The views rest on placement with ideal clocks and estimated wires, so the
# top-level figures that use them are estimates.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
set folder $::env(WORK_HOME)/abstract
file mkdir $folder

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name lsu_bank_$corner -cell_name lsu_bank \
  $folder/lsu_bank_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/lsu_bank.lef
