# ----------------------------------------------------------------------------
# report_modes.tcl : slack of one database in one mode
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target. CHECK_ODB names the database, LSU_SDC
# the constraints and SIGNOFF_MODE the mode. Both corners are loaded, so the
# worst setup slack is the slow corner's and the worst hold slack normally the
# fast one's. Parasitics are estimated from placement and clocks are ideal.

foreach name {CHECK_ODB LSU_SDC SIGNOFF_MODE SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "REPORT ERROR: $name is not set"
    exit 2
  }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(CHECK_ODB)
read_sdc $::env(LSU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set report [file join $::env(REPORTS_DIR) "mode_${mode}.rpt"]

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
