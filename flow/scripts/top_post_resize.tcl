# ----------------------------------------------------------------------------
# top_post_resize.tcl : setup repair of the placed top
# ----------------------------------------------------------------------------

# The top's long paths run from pins to partition ports across the band.
# Repair buffers them by slew alone, so setup is repaired here on the global
# placement, ahead of legalization.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -digits 1

source $::env(LSU_FLOW)/scripts/supply_connect.tcl
