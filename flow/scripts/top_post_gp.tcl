# ----------------------------------------------------------------------------
# top_post_gp.tcl : scan segments and macro ties after placement
# ----------------------------------------------------------------------------

source $::env(LSU_FLOW)/scripts/top_scan_stitch.tcl
source $::env(LSU_FLOW)/scripts/tie_merge.tcl
global_connect
