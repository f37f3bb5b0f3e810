# ----------------------------------------------------------------------------
# mode_hold_repair.tcl : hold repair in one sign-off mode, after the tree
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target on the tree stage's result. The flow's
# own mode (SIGNOFF_MODE=flow) keeps the core, fabric and TAP clocks
# asynchronous, so its hold repair sees no path between their trees. In
# shift one tester clock drives all three clock pins, and the slow capture
# that follows each load takes paths from the TAP's registers into the core
# registers' D inputs on that clock, with a hold check across the two trees.
# After the tree of run top-route-4 the shift-mode hold slack on such paths
# was -28.1 ps (u_tap/bist_ctrl into u_bist_sched).
#
# MODE_HOLD_MODE names the mode. The database (RESULTS_DIR/4_cts.odb) is
# loaded without the flow's constraints, the level's SDC is read in that
# mode with the tree built, hold is repaired with the flow's margins and
# its delay cells, the new cells are placed legally, and the result is
# written back as 4_cts.odb, from which global routing starts. The flow's
# 4_cts.sdc is left as it is. A setup miss that the repair would make is
# reported by repair_timing, and the slack of both checks is printed
# before and after.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {MODE_HOLD_MODE LSU_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MODE HOLD ERROR: $name is not set"
    exit 2
  }
}
set odb $::env(RESULTS_DIR)/4_cts.odb
if {![file exists $odb]} {
  puts "MODE HOLD ERROR: no database $odb"
  exit 2
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires on M5 from the tree on, as in the flow's stages (pre_cts.tcl)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# parasitics ahead of the SDC, whose port budgets read the clock arrival
estimate_parasitics -placement
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE_HOLD_MODE)
read_sdc $::env(LSU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "MODE HOLD $::env(MODE_HOLD_MODE) before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1 -format full_clock_expanded

set delay_cells {}
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
}
repair_timing_helper -hold
if {[llength $delay_cells]} {
  set_dont_use $delay_cells
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "MODE HOLD $::env(MODE_HOLD_MODE) after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1 -format full_clock_expanded

log_cmd write_db $odb
puts "MODE HOLD: $odb written"
