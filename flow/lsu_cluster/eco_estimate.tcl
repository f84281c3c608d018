# ============================================================================
# eco_estimate.tcl: the ECO round's changed nets timed on placement estimates
# ============================================================================

# Sourced at the end of an ECO round's clock or slew step (eco_clock.tcl,
# eco_slew.tcl), after the step's own edits and ahead of the round's repair.
# The slew repair then times each net that it changes on placement
# estimates, with the tree stage's clock wire, and every other net on the
# extraction; the timing repair after it reads global-route estimates
# instead (eco_timing_estimate.tcl).
# The estimates are made after the step's edits: made before them, the slew
# step stopped with EST-0104 (inconsistent parasitics state). Without
# estimates the changed nets had no wire at all (EST-0027): in run R26 the
# first round repaired to +11.2 ps of setup at SS, and its routed result
# read -168.5 ps, with 613 pins over the slew limit, most of them behind
# delay cells that drive long wires.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(WORK_HOME)/reports/route.spef
}
