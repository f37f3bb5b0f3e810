# ----------------------------------------------------------------------------
# post_cts.tcl : port budgets from the built tree, then repair
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the SDC is read again here and the
# stock repair inside the tree step is skipped (SKIP_CTS_REPAIR_TIMING).

# the level's own step after the tree, where it has one
if {[info exists ::env(CTS_LEVEL_TCL)] && $::env(CTS_LEVEL_TCL) ne ""} {
  set ::env(CTS_LEVEL_STEP) attach
  source $::env(CTS_LEVEL_TCL)
}

# the level's own scan reorder, where it has one
if {[info exists ::env(POST_CTS_SCAN_TCL)] && $::env(POST_CTS_SCAN_TCL) ne ""} {
  source $::env(POST_CTS_SCAN_TCL)
}

set ::clock_tree_built 1
read_sdc $::env(LSU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew

# the gate copies multiply the fanout of their enable nets
repair_design_helper
repair_timing_helper
detailed_placement
global_connect
