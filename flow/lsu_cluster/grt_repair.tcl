# ============================================================================
# grt_repair.tcl: top repair at global route, hold at the capturing pins
# ============================================================================

# Run R25 and earlier runs of the top (flow of commit 080fb11) sourced this
# file as the global-route stage's PRE_GLOBAL_ROUTE_TCL. Since commit
# f1013ea that stage routes resistance-aware and repairs nothing, so the
# file no longer runs; it stays for those runs.
# The stage's own repair fixes hold with buffers at the driver of each net.
# In run R22 its hold pass put 1,825 of them at the top's input ports and
# lane buffers, ahead of wires of up to 500 um, and the stage ended at
# -618.0 ps of setup (a BUFx2 at is0_op[0] driving 79.9 fF). Here the
# stage's repair call fixes setup alone, and hold is then mended with a
# delay cell in front of each endpoint pin that is short, so that the
# other sinks of a net keep their arrival.
source $::env(FLOW_LIB)/hold_mend.tcl

rename repair_timing_helper repair_timing_stock

proc repair_timing_helper {args} {
  repair_timing_stock -setup {*}$args

  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
  lassign [hold_mend grt_hold $::env(GRT_HOLD_MARGIN) $::env(GRT_HOLD_MARGIN) \
             $::env(GRT_HOLD_SETUP_MARGIN)] mended left
  set_dont_use $delay_cells
  utl::info FLW 949 "grt: $mended delay cells put before endpoints, $left endpoints left under their hold margin"
}
