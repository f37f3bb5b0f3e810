# ----------------------------------------------------------------------------
# eco_grt.tcl : edits on a globally routed database, routed again
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target on 5_1_grt.odb, which it rewrites with
# fresh global routes. ECO_EDITS names the edit scripts, in order, for a
# database placed before they joined the flow's hooks.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

foreach edit $::env(ECO_EDITS) {
  source $edit
}
detailed_placement
global_connect

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
