# ============================================================================
# lsu_bank.func.sdc: bank partition constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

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

# Every bank input is captured in a register near its pin, and every output
# leaves a register, so the bank side of a port path is one register, a pin
# buffer and at most the height of the bank in wire (about 100 um). The
# first split gave that side 30% of the cycle (375 ps) and the top the other
# 70% (875 ps) for its own register, up to 550 um of spine wire and the
# return AND-OR. The budgets are derived from the eight placed contexts
# (Ambergris-LSU bank port budgets, section 2): the routed top of run R20
# took up to 970.1 ps on the allocation bus, 971.4 ps on el_valid and
# 906.8 ps on rt_lane0, and an output that changed right at the bank's mean
# arrival would have missed hold at a top register by up to 20.9 ps at FF.
# Those buses get a larger top part, and the bank gives a smaller side:
#
#   al_ inputs      1,000 ps   bank side 250 ps less 35 ps uncertainty
#   el_ outputs     1,000 ps   bank side 250 ps less 35 ps uncertainty
#   rt_ outputs       925 ps   bank side 325 ps less 35 ps uncertainty
#   other ports       875 ps   bank side 375 ps less 35 ps uncertainty
#
# The top gives no minimum on inputs, so hold is met inside the bank against
# 0 ps. Every output changes no earlier than 30 ps after the bank's mean
# arrival, so its minimum output delay is -30 ps: a top path from a bank
# output may take down to 30 ps less than the top register's hold.
set core         [at_mean_arrival clk]
set input_delay  875
set output_delay 875
set long_delay   1000
set result_delay 925
set output_early -30

# Allocation, tag result and grant buses
set_input_delay  {*}$core -max $long_delay   [get_ports al_*]
set_input_delay  {*}$core -max $input_delay  [get_ports {tw_* gr_*}]
set_input_delay  {*}$core -min 0             [get_ports {al_* tw_* gr_*}]

# Pick status, result tags and result data
set_output_delay {*}$core -max $output_delay [get_ports {pk_* rd_*}]
set_output_delay {*}$core -max $result_delay [get_ports rt_*]
set_output_delay {*}$core -min $output_early [get_ports {pk_* rt_* rd_*}]

# Fill and store slices
set inputs [get_ports {fl_* st_*}]
set_input_delay  {*}$core -max $input_delay  $inputs
set_input_delay  {*}$core -min 0             $inputs

# Configuration, events and error log
set inputs [get_ports {cf_* rst_n}]
set_input_delay  {*}$core -max $input_delay  $inputs
set_input_delay  {*}$core -min 0             $inputs
set_output_delay {*}$core -max $output_delay [get_ports ev_*]
set_output_delay {*}$core -max $long_delay   [get_ports el_*]
set_output_delay {*}$core -min $output_early [get_ports {ev_* el_*}]

# Scan chains
set_input_delay  {*}$core -max $input_delay  [get_ports scan_in*]
set_input_delay  {*}$core -min 0             [get_ports scan_in*]
set_output_delay {*}$core -max $output_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0             [get_ports scan_out*]
