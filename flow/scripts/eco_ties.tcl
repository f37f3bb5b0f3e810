# ----------------------------------------------------------------------------
# eco_ties.tcl : tie merge on a globally routed database
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target on 5_1_grt.odb, which it rewrites with
# fresh global routes, for a database placed before tie_merge.tcl joined the
# placement hooks.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

source $::env(LSU_FLOW)/scripts/tie_merge.tcl
detailed_placement
global_connect

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_ties.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
