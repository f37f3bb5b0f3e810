# ----------------------------------------------------------------------------
# top_post_resize.tcl : long wires cut, then setup repair of the placed top
# ----------------------------------------------------------------------------
# The flow's repair after global placement buffers by slew and capacitance
# alone, and left single nets of 300 to 500 um across the band: on
# make-signoff-2's top the store buffer's read data reached partition 0's
# bus registers (u_intake/g_bus[0]) through three buffers of 140 to 170 um
# each, routed partly on M2 and M3, and sign-off read 0.565 ns of slew at
# their inputs and -105.7 ps of setup. Wires are cut at TOP_MAX_WIRE_UM
# here, on placement estimates, so that the global route stage starts with
# short nets.
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)

source $::env(LSU_FLOW)/scripts/post_resize_repair.tcl
