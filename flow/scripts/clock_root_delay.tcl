# ----------------------------------------------------------------------------
# clock_root_delay.tcl : short clock trees delayed to the core clock
# ----------------------------------------------------------------------------
# In shift the tester drives every clock pin with one clock, so paths
# between the domains are timed as synchronous. The fabric and TAP trees
# are short beside the core clock's, and after the top's tree of run
# top-route-3 their crossings into core synchronizers and registers missed
# hold by up to 205.5 ps at FF in shift (430 endpoints). Buffers at each
# named clock's root bring its mean register arrival to the target clock's.
# The functional modes time those crossings as asynchronous, and their port
# budgets follow each tree's mean arrival, so they are unchanged.

foreach name {ROOT_DELAY_CLOCKS ROOT_DELAY_TARGET ROOT_DELAY_CELL ROOT_DELAY_TOLERANCE_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1040 "clock_root_delay: $name is not set"
  }
}
set block     [ord::get_db_block]
set cell      [lindex [get_lib_cells $::env(ROOT_DELAY_CELL)] 0]
set tolerance $::env(ROOT_DELAY_TOLERANCE_PS)

proc crd_mean {clock} {
  set sum   0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 1041 "clock_root_delay: no register clock arrival on $clock"
  }
  return [expr {$sum / $count}]
}

report_checks -path_delay max > /dev/null
set target [crd_mean $::env(ROOT_DELAY_TARGET)]

foreach clock $::env(ROOT_DELAY_CLOCKS) {
  set port [get_property [get_clocks $clock] sources]
  set root [[$block findBTerm [get_name $port]] getNet]
  set added 0
  set mean [crd_mean $clock]
  set start $mean
  while {$mean < $target - $tolerance && $added < 40} {
    insert_buffer -buffer_cell $cell -net [get_nets [$root getName]] \
      -buffer_name "${clock}_root_delay_$added" -net_name "${clock}_root_delay_${added}_net"
    incr added
    estimate_parasitics -placement
    report_checks -path_delay max > /dev/null
    set mean [crd_mean $clock]
  }
  utl::info FLW 1042 [format "clock_root_delay: %s mean register arrival %.1f to %.1f ps with %d buffers, %s at %.1f ps" \
    $clock $start $mean $added $::env(ROOT_DELAY_TARGET) $target]
}
