# ----------------------------------------------------------------------------
# port_clock_balance.tcl : port registers' clock brought to the mean arrival
# ----------------------------------------------------------------------------
# Sourced after the tree, with the tree's clocks propagated, ahead of timing
# repair. Port budgets count from the mean clock arrival at the registers,
# and a register that captures an input or launches an output must see its
# clock within a few per cent of the period of that mean. The tree builder
# balances sinks only roughly (222 ps of spread at the top after the tree of
# run top-route-2), so a port register on an early leaf loses the
# difference from its input's budget.
#
# For each leaf net (the net on a register's clock pin) that carries a
# register whose slow-corner arrival lies more than BALANCE_TOLERANCE_PS
# before the mean, a buffer (BALANCE_CELL) goes between the net's driver and
# all its loads, and again in later rounds, with the mean taken anew, while
# that leaf is still early and no register on it would pass the mean by
# more than the tolerance. BALANCE_SCOPE = all (the default) pads every
# register's early leaf, which raises the mean towards the late leaves;
# ports pads only leaves with a port register. Late leaves are reported and
# left alone. Ports named in BALANCE_SKIP_PORTS (scan and test controls,
# which reach every flip-flop) are not port paths here.

foreach name {BALANCE_CLOCK BALANCE_TOLERANCE_PS BALANCE_CELL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1011 "port_clock_balance: $name is not set"
  }
}
set balance_clock $::env(BALANCE_CLOCK)
set tolerance     $::env(BALANCE_TOLERANCE_PS)
set cell          [lindex [get_lib_cells $::env(BALANCE_CELL)] 0]
set skip_ports    {}
if {[info exists ::env(BALANCE_SKIP_PORTS)]} {
  set skip_ports $::env(BALANCE_SKIP_PORTS)
}
set max_rounds 8
set scope         all
if {[info exists ::env(BALANCE_SCOPE)] && $::env(BALANCE_SCOPE) ne ""} {
  set scope $::env(BALANCE_SCOPE)
}
if {$scope ni {all ports}} {
  utl::error FLW 1016 "port_clock_balance: BALANCE_SCOPE must be all or ports"
}

source $::env(LSU_FLOW)/scripts/port_registers.tcl

report_checks -path_delay max > /dev/null
set registers [clock_register_pins $balance_clock]
set mean      [mean_clock_arrival_of [dict values $registers]]
set ports     [port_path_registers $registers $skip_ports]
set sinks     [expr {$scope eq "all" ? [dict values $registers] : $ports}]
utl::info FLW 1013 [format "port_clock_balance: %d port registers of %d on %s, mean register arrival %.1f ps, tolerance %.1f ps, %s leaves" \
  [llength $ports] [dict size $registers] $balance_clock $mean $tolerance $scope]

set inserted 0
set late_leaves {}
for {set round 0} {$round < $max_rounds} {incr round} {
  # the registers' arrivals, by leaf net
  set leaves [dict create]
  set leaf_nets [dict create]
  foreach pin $sinks {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    dict lappend leaves $name [get_property $pin arrival_max_rise]
    dict set leaf_nets $name $net
  }
  set moved 0
  set late_leaves {}
  dict for {name arrivals} $leaves {
    set least [tcl::mathfunc::min {*}$arrivals]
    set most  [tcl::mathfunc::max {*}$arrivals]
    if {$least < $mean - $tolerance} {
      # a buffer adds about 20 ps at the slow corner; the latest port
      # register on the leaf must stay within the tolerance after it
      if {$most + 20.0 > $mean + $tolerance} {
        continue
      }
      # Clock gates stay on the leaf: a gate adds its own delay, and on
      # run part-route-3 the request unit's output gates behind such pads
      # put their port registers 45 to 58 ps after the mean.
      set net   [dict get $leaf_nets $name]
      set loads {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {![string match ICG* [get_property [get_cells -of_objects $load] ref_name]]} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
        -buffer_name "port_clk_bal_${inserted}" -net_name "port_clk_bal_net_${inserted}"
      incr inserted
      incr moved
    } elseif {$most > $mean + $tolerance} {
      lappend late_leaves [format "%s %.1f" $name $most]
    }
  }
  if {$moved == 0} {
    break
  }
  if {![info exists ::env(BALANCE_KEEP_PARASITICS)] || !$::env(BALANCE_KEEP_PARASITICS)} {
    estimate_parasitics -placement
  }
  report_checks -path_delay max > /dev/null
  set mean [mean_clock_arrival_of [dict values $registers]]
  utl::info FLW 1017 [format "port_clock_balance: round %d, %d buffers, mean register arrival now %.1f ps" $round $moved $mean]
}

set early 0
set late 0
foreach pin $ports {
  set value [get_property $pin arrival_max_rise]
  if {$value < $mean - $tolerance} { incr early }
  if {$value > $mean + $tolerance} { incr late }
}
utl::info FLW 1014 [format "port_clock_balance: %d buffers in %d rounds; %d port registers still early, %d late (beyond %.1f ps of %.1f ps)" \
  $inserted $round $early $late $tolerance $mean]
foreach leaf [lrange $late_leaves 0 19] {
  utl::info FLW 1015 "port_clock_balance: late leaf $leaf"
}
