# ----------------------------------------------------------------------------
# pre_cts.tcl : clock wire model and gate copies ahead of the tree
# ----------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um, well above the 19 ohm/um of
# M5 where the trunks run, and the tree builder then stacks buffers.
set_wire_rc -clock -layer M5

source $::env(LSU_FLOW)/scripts/icg_clone.tcl

# the level's own step ahead of the tree, where it has one
if {[info exists ::env(CTS_LEVEL_TCL)] && $::env(CTS_LEVEL_TCL) ne ""} {
  set ::env(CTS_LEVEL_STEP) detach
  source $::env(CTS_LEVEL_TCL)
}
