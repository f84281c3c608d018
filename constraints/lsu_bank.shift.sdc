# ============================================================================
# lsu_bank.shift.sdc: bank partition constraints, scan shift
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan shift on
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate.
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$sram]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The abstract of the bank is written without a driver on its clock pin,
# because the clock model would count it into every arc.
if {[info exists ::env(BANK_ABSTRACT)]} {
  set driven [all_inputs -no_clocks]
} else {
  set driven [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The functional split holds in shift: the bank side of each port path is
# given 30% of the 10 ns cycle.
#
#   input delay  = 0.70 x 10000 = 7000 ps
#   output delay = 0.70 x 10000 = 7000 ps
set core         [at_mean_arrival clk]
set input_delay  7000
set output_delay 7000

# Allocation, tag result and grant buses
set inputs [get_ports {al_* tw_* gr_*}]
set_input_delay  {*}$core -max $input_delay  $inputs
set_input_delay  {*}$core -min 0             $inputs

# Pick status, result tags and result data
set outputs [get_ports {pk_* rt_* rd_*}]
set_output_delay {*}$core -max $output_delay $outputs
set_output_delay {*}$core -min 0             $outputs

# Fill and store slices
set inputs [get_ports {fl_* st_*}]
set_input_delay  {*}$core -max $input_delay  $inputs
set_input_delay  {*}$core -min 0             $inputs

# Configuration, events and error log
set inputs [get_ports {cf_* rst_n}]
set_input_delay  {*}$core -max $input_delay  $inputs
set_input_delay  {*}$core -min 0             $inputs
set outputs [get_ports {ev_* el_*}]
set_output_delay {*}$core -max $output_delay $outputs
set_output_delay {*}$core -min 0             $outputs

# Scan chains
set_input_delay  {*}$core -max $input_delay  [get_ports scan_in*]
set_input_delay  {*}$core -min 0             [get_ports scan_in*]
set_output_delay {*}$core -max $output_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0             [get_ports scan_out*]
