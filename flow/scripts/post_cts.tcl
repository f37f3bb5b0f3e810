# ----------------------------------------------------------------------------
# post_cts.tcl : port budgets from the built tree, then repair
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the SDC is read again here and the
# stock repair inside the tree step is skipped (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
repair_timing_helper
detailed_placement
global_connect
