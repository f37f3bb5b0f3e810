# ----------------------------------------------------------------------------
# top_trial_route.tcl : global route of the top's band trial
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target. TRIAL_ODB names the placed top, with
# the partitions standing as blocks. Prints the router's usage and overflow
# for each layer and the number of nets that cross the die's middle.

if {![info exists ::env(TRIAL_ODB)] || ![file exists $::env(TRIAL_ODB)]} {
  puts "TRIAL ERROR: no placed database in TRIAL_ODB"
  exit 2
}
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# ============================================================================
# Nets across the middle
# ============================================================================

# A net crosses the vertical cut at the die's middle when its pins lie on
# both sides of it.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [lindex [[$iterm getInst] getLocation] 0]
    }
    if {$x < $middle} { set west 1 } else { set east 1 }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$x < $middle} { set west 1 } else { set east 1 }
  }
  if {$west && $east} {
    incr crossing
  }
}
puts "TRIAL: $crossing signal nets cross the vertical cut at the middle of the die"

# ============================================================================
# Global route
# ============================================================================

source $::env(FASTROUTE_TCL)
global_route -verbose -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt
write_db $::env(RESULTS_DIR)/trial_grt.odb
puts "TRIAL: routed database $::env(RESULTS_DIR)/trial_grt.odb"
