# ----------------------------------------------------------------------------
# top_eco_route.tcl : the top's ECO round, globally routed afresh
# ----------------------------------------------------------------------------
# The round of eco_route.tcl, except that global routing is not opened for
# incremental change: after the repair, every signal net is routed globally
# again with the flow's settings, and the detailed route then takes every
# net (ECO_REROUTE_ALL). On the top, FastRoute's incremental maze routing of
# the dirty nets ran for more than two hours in run top-eco-1 and for more
# than 34 minutes in run top-eco-3 before it was stopped, where the whole
# top routes globally in about 22 minutes.

if {![info exists ::env(ECO_REROUTE_ALL)] || !$::env(ECO_REROUTE_ALL)} {
  puts "ECO ERROR: top_eco_route.tcl routes every net again and needs ECO_REROUTE_ALL=1"
  exit 2
}

rename global_route eco_global_route
proc global_route {args} {
  if {[lsearch -exact $args -start_incremental] >= 0} {
    return
  }
  set index [lsearch -exact $args -end_incremental]
  if {$index < 0} {
    return [eco_global_route {*}$args]
  }
  set args [lreplace $args $index $index]
  if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
    lappend args -resistance_aware
  }
  pin_access
  eco_global_route {*}$args {*}$::env(GLOBAL_ROUTE_ARGS)
}

source $::env(LSU_FLOW)/scripts/eco_route.tcl
