# ============================================================================
# lsu_cluster.shift.sdc: top-level constraints, scan shift
# ============================================================================

# Times in ps, capacitances in fF.
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk hclk}]

# Scan shift on
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# Every port is given 3 ns of the 10 ns shift cycle outside.
#
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

# Issue lanes
set inputs [get_ports {is*_valid is*_base* is*_imm* is*_dst* is*_rob* is*_op*}]
set_input_delay  {*}$core -max 3000 $inputs
set_input_delay  {*}$core -min 0   $inputs
set_output_delay {*}$core -max 3000 [get_ports is*_ready]
set_output_delay {*}$core -min 0   [get_ports is*_ready]

# Writeback and wakeup
set_output_delay {*}$core -max 3000 [get_ports {wb* wk*}]
set_output_delay {*}$core -min 0   [get_ports {wb* wk*}]

# Tag and DTLB lookup
set_output_delay {*}$core -max 3000 [get_ports {tg*_valid tg*_va*}]
set_output_delay {*}$core -min 0   [get_ports {tg*_valid tg*_va*}]
set inputs [get_ports {tg*_hit tg*_miss tg*_way*}]
set_input_delay  {*}$core -max 3000 $inputs
set_input_delay  {*}$core -min 0   $inputs

# Fill and store
set inputs [get_ports {fl_valid fl_set* fl_way* fl_data* st_valid st_bank* st_set* st_way* st_mask* st_data*}]
set_input_delay  {*}$core -max 3000 $inputs
set_input_delay  {*}$core -min 0   $inputs
set_output_delay {*}$core -max 3000 [get_ports {fl_ready st_ready}]
set_output_delay {*}$core -min 0   [get_ports {fl_ready st_ready}]

# Core scan chains 0 to 31
set inputs  {}
set outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend inputs  "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
set inputs  [get_ports $inputs]
set outputs [get_ports $outputs]
set_input_delay  {*}$core -max 3000 $inputs
set_input_delay  {*}$core -min 0   $inputs
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0   $outputs


# ----------------------------------------------------------------------------
# Fabric clock ports
# ----------------------------------------------------------------------------

set fabric [at_mean_arrival hclk]

# AHB-Lite slave
set inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_input_delay  {*}$fabric -max 3000 $inputs
set_input_delay  {*}$fabric -min 0    $inputs
set_output_delay {*}$fabric -max 3000 $outputs
set_output_delay {*}$fabric -min 0    $outputs

# Fabric scan chain 32
set_input_delay  {*}$fabric -max 3000 [get_ports {scan_in[32]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[32]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[32]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[32]}]


# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and hclk are asynchronous. Every path between them is a request or
# acknowledge into a two-flop synchronizer, or held address, write data or
# read data that the synchronized handshake qualifies. Each is bounded to
# one core cycle so that the held data settles before the handshake can
# take it, and hold is not checked between unrelated edges.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Both resets are asynchronous to their clocks and enter through two-flop
# reset synchronizers, so they carry no input delay. Each is bounded to one
# core cycle, without hold.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
