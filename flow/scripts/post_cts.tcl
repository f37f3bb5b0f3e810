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

# the level's port registers brought to the mean clock arrival, where it
# asks for it; the SDC's reference pins are then chosen again
if {[info exists ::env(BALANCE_CLOCK)] && $::env(BALANCE_CLOCK) ne ""} {
  source $::env(LSU_FLOW)/scripts/port_clock_balance.tcl
  read_sdc $::env(LSU_SDC)
  estimate_parasitics -placement
}

# short clock trees delayed to the target clock's mean arrival, where the
# level asks for it
if {[info exists ::env(ROOT_DELAY_CLOCKS)] && $::env(ROOT_DELAY_CLOCKS) ne ""} {
  source $::env(LSU_FLOW)/scripts/clock_root_delay.tcl
  read_sdc $::env(LSU_SDC)
  estimate_parasitics -placement
}

report_clock_skew

# the gate copies multiply the fanout of their enable nets
repair_design_helper
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  # Setup first, then hold with the kit's delay cells, which the platform's
  # *xp* pattern bars: with BUFx2 alone (13 ps each at the fast corner) the
  # top's hold repair stalled at -97.6 ps (run top-route-1).
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
} else {
  repair_timing_helper
}
detailed_placement
global_connect
