# ----------------------------------------------------------------------------
# report_modes.tcl : slack of one database in one mode
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target. CHECK_ODB names the database, LSU_SDC
# the constraints and SIGNOFF_MODE the mode. Both corners are loaded, so the
# worst setup slack is the slow corner's and the worst hold slack normally the
# fast one's. Before the tree, parasitics are estimated from placement and
# clocks are ideal. With CHECK_TREE=1 the clocks are propagated and the port
# budgets count from the tree's mean arrival, and CHECK_SPEF replaces the
# estimate with extracted parasitics.

foreach name {CHECK_ODB LSU_SDC SIGNOFF_MODE SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "REPORT ERROR: $name is not set"
    exit 2
  }
}

source $::env(LSU_FLOW)/scripts/check_session.tcl

set mode $::env(SIGNOFF_MODE)
set report [file join $::env(REPORTS_DIR) "$::env(RUN_LOG_NAME_STEM).rpt"]

sta::redirect_file_begin $report
puts "database $::env(CHECK_ODB)"
puts "mode     $mode"
puts ""
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts ""
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1
sta::redirect_file_end

puts [format "MODE %-8s setup WNS %s TNS %s  hold WNS %s TNS %s  (ps)" $mode \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
  [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
