# ----------------------------------------------------------------------------
# top_post_gp.tcl : port buffers, read request, scan segments, ties
# ----------------------------------------------------------------------------

source $::env(LSU_FLOW)/scripts/port_buffer_place.tcl
source $::env(LSU_FLOW)/scripts/sbuf_read_place.tcl
source $::env(LSU_FLOW)/scripts/top_scan_stitch.tcl
source $::env(LSU_FLOW)/scripts/scan_enable_tree.tcl
source $::env(LSU_FLOW)/scripts/tie_merge.tcl
global_connect
