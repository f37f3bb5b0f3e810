# ----------------------------------------------------------------------------
# part_post_gp.tcl : port buffers, scan chains, macro ties, supplies
# ----------------------------------------------------------------------------

source $::env(LSU_FLOW)/scripts/port_buffer_place.tcl
source $::env(LSU_FLOW)/scripts/scan_stitch.tcl
source $::env(LSU_FLOW)/scripts/tie_merge.tcl
global_connect
