# ----------------------------------------------------------------------------
# post_resize_repair.tcl : setup repair of the placed design
# ----------------------------------------------------------------------------

# The flow's repair after global placement buffers by slew alone. Long port
# paths (the top's, across the band; the partition's ready inputs, to 289
# late-ready registers) then miss, so setup is repaired here on the global
# placement, ahead of legalization.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -digits 1

source $::env(LSU_FLOW)/scripts/supply_connect.tcl
