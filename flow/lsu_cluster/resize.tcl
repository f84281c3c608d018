# ============================================================================
# resize.tcl: scan enable free and long wires cut before repair
# ============================================================================

unset_case_analysis [get_ports scan_en]

# The allocation and configuration buses run up to 550 um along the spine.
# In run R12 an allocation bit crossed about 200 um of it from one BUFx2
# and lost 251 ps in the wire alone, at SS, while its slew stayed under the
# limit, so the repair never split it. Every net is cut into pieces of at
# most MAX_WIRE_LENGTH here, ahead of the flow's own repair.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
