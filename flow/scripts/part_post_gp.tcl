# ----------------------------------------------------------------------------
# part_post_gp.tcl : scan chains and supplies after global placement
# ----------------------------------------------------------------------------

source $::env(LSU_FLOW)/scripts/scan_stitch.tcl
global_connect
