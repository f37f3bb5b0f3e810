# ----------------------------------------------------------------------------
# pre_cts.tcl : clock wire model and gate copies ahead of the tree
# ----------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um, well above the 19 ohm/um of
# M5 where the trunks run, and the tree builder then stacks buffers.
set_wire_rc -clock -layer M5

source $::env(LSU_FLOW)/scripts/icg_clone.tcl
