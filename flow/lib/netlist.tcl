# ============================================================================
# netlist.tcl: Verilog netlist of a stage database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells [find_physical_only_masters] $::env(NETLIST_OUT)
