# ----------------------------------------------------------------------------
# clock_gate_lift.tcl : clock gates of late port registers moved up the tree
# ----------------------------------------------------------------------------
# Sourced by eco_route.tcl on a routed database with its extraction and the
# tree's clocks propagated, ahead of timing repair. Sign-off holds every
# register on a port path within 5% of the period of the mean register clock
# arrival (ASAP7). The tree builder hangs a clock gate on a leaf net like any
# register, so the registers behind it arrive one gate delay after their
# neighbours: on run part-route-3 the request unit's output registers, behind
# the copies of u_request/u_out_gate/u_icg, stood 45 to 58 ps after the mean.
#
# For each clock gate that drives a port register later than the mean by
# more than LIFT_TOLERANCE_PS, the gate's clock pin moves from its net to the
# input net of that net's driver, one level up the tree, while the driver is
# a buffer: the gate's clock is then the same clock, earlier by that
# buffer's delay and wire. The number of levels is the least that brings the
# gate's latest port register within the tolerance, and no more than keeps
# its earliest register within the tolerance on the early side, from the
# arrivals read before any move (a moved pin has no extraction until the
# next one). Every net that loses or gains a pin goes in ::eco_touched_nets,
# whose wires the ECO round destroys and routes again.
#
# LIFT_CLOCK names the clock, LIFT_TOLERANCE_PS the tolerance, and
# LIFT_SKIP_PORTS ports that are not port paths here (scan and test
# controls, which reach every flip-flop).

foreach name {LIFT_CLOCK LIFT_TOLERANCE_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1030 "clock_gate_lift: $name is not set"
  }
}
set lift_clock     $::env(LIFT_CLOCK)
set lift_tolerance $::env(LIFT_TOLERANCE_PS)
set lift_skip      {}
if {[info exists ::env(LIFT_SKIP_PORTS)]} {
  set lift_skip $::env(LIFT_SKIP_PORTS)
}
set lift_max_levels 3
if {![info exists ::eco_touched_nets]} {
  set ::eco_touched_nets {}
}

source $::env(LSU_FLOW)/scripts/port_registers.tcl

# the single cell that drives a pin's net, or nothing
proc lift_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

report_checks -path_delay max > /dev/null
set lift_registers [clock_register_pins $lift_clock]
set lift_mean      [mean_clock_arrival_of [dict values $lift_registers]]
set lift_ports     [dict create]
foreach pin [port_path_registers $lift_registers $lift_skip] {
  dict set lift_ports [get_full_name $pin] 1
}

# clock gates behind which a port register is late, with the arrivals of all
# the registers that each drives
set lift_gates [dict create]
dict for {name pin} $lift_registers {
  if {![dict exists $lift_ports [get_full_name $pin]]} {
    continue
  }
  if {[get_property $pin arrival_max_rise] <= $lift_mean + $lift_tolerance} {
    continue
  }
  set gate [lift_driver $pin]
  if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
    continue
  }
  dict set lift_gates [get_full_name $gate] $gate
}

set lift_moved 0
set lift_report {}
dict for {gate_name gate} $lift_gates {
  set gclk [get_pins -of_objects $gate -filter "direction == output"]
  set latest -1e9
  set earliest 1e9
  foreach load [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $load]
    if {$iterm eq "" || $iterm eq "NULL" || ![dict exists $lift_registers [[$iterm getInst] getName]]} {
      continue
    }
    set arrival [get_property $load arrival_max_rise]
    set latest   [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set clk_pin [get_pins -of_objects $gate -filter "name == CLK"]
  if {[llength $clk_pin] != 1} {
    utl::error FLW 1032 "clock_gate_lift: $gate_name has no single CLK pin"
  }
  set here [get_property $clk_pin arrival_max_rise]
  # walk up the buffers above the gate's clock pin
  set target_net ""
  set gain 0.0
  set levels 0
  set pin $clk_pin
  while {$levels < $lift_max_levels && $latest - $gain > $lift_mean + $lift_tolerance} {
    set cell [lift_driver $pin]
    if {$cell eq "" || ![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      break
    }
    set step [expr {$here - [get_property $input arrival_max_rise]}]
    if {$earliest - $step < $lift_mean - $lift_tolerance} {
      break
    }
    set here [get_property $input arrival_max_rise]
    set gain [expr {[get_property $clk_pin arrival_max_rise] - $here}]
    set target_net [get_nets -of_objects $input]
    set pin $input
    incr levels
  }
  if {$target_net eq ""} {
    lappend lift_report [format "%s stays (latest register %.1f ps)" $gate_name $latest]
    continue
  }
  set old_net [get_nets -of_objects $clk_pin]
  set db_gate [sta::sta_to_db_inst $gate]
  set db_iterm [$db_gate findITerm CLK]
  set db_old [$db_iterm getNet]
  set db_new [[ord::get_db_block] findNet [get_full_name $target_net]]
  if {$db_new eq "NULL"} {
    utl::error FLW 1033 "clock_gate_lift: no database net [get_full_name $target_net]"
  }
  $db_iterm disconnect
  $db_iterm connect $db_new
  lappend ::eco_touched_nets [$db_old getName] [$db_new getName]
  incr lift_moved
  lappend lift_report [format "%s up %d level(s) to %s: about %.1f ps earlier (registers %.1f to %.1f ps)" \
    $gate_name $levels [$db_new getName] $gain $earliest $latest]
}

utl::info FLW 1034 [format "clock_gate_lift: mean register arrival %.1f ps on %s, %d port registers, %d clock gates with a late port register, %d moved up" \
  $lift_mean $lift_clock [dict size $lift_ports] [dict size $lift_gates] $lift_moved]
foreach line $lift_report {
  utl::info FLW 1035 "clock_gate_lift: $line"
}
