# ----------------------------------------------------------------------------
# top_part_clock.tcl : partition clock pins off the top's tree, then tapped
# ----------------------------------------------------------------------------
# Sourced twice. Ahead of the tree (CTS_LEVEL_STEP = detach) the partitions'
# clock pins leave clk_core, so the builder balances the top's flip-flops
# and gate copies alone. Its own mode would read the partitions' insertion
# delay and delay the register tree to match, which gave the top's
# flip-flops 914 ps of latency behind 316 delay buffers.
#
# After the tree (attach) each pin is tapped onto the built tree. A
# partition's own tree delays its registers by PART_CLOCK_INSERTION (the
# partition's mean register latency at the slow and the fast corner, in ps,
# measured on its final database by clock_latency.tcl), so its pin should
# see the top registers' mean arrival less that delay. Every net that a
# tree buffer drives is a candidate tap; the one whose predicted arrival at
# the pin, at both corners, comes nearest that target feeds the pin through
# a buffer of its own. Hung on the clock port's net instead, the pins saw
# 100 to 215 ps at the fast corner against the top registers' 353 ps mean,
# and boundary paths from the partitions missed hold by up to 93 ps (run
# top-route-1). Hung on a trunk net directly, they loaded it so that the
# trunk was buffered again and half the top's registers came 43 ps later.

set block [ord::get_db_block]
set step  $::env(CTS_LEVEL_STEP)

set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
  utl::error FLW 961 "top_part_clock: no clk_core port"
}
set port_net [$port getNet]

set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lsu_part"} {
    lappend pins [$inst findITerm clk_core]
  }
}
if {[llength $pins] != 4} {
  utl::error FLW 962 "top_part_clock: [llength $pins] partition clock pins, 4 expected"
}

if {$step eq "detach"} {
  foreach pin $pins {
    if {[$pin getNet] ne $port_net} {
      utl::error FLW 963 "top_part_clock: [[$pin getInst] getName]/clk_core is not on the clock port's net"
    }
    $pin disconnect
  }
  utl::info FLW 964 "top_part_clock: 4 partition clock pins left clk_core ahead of the tree"
} elseif {$step eq "attach"} {
  if {![info exists ::env(PART_CLOCK_INSERTION)] || [llength $::env(PART_CLOCK_INSERTION)] != 2} {
    utl::error FLW 1006 "top_part_clock: PART_CLOCK_INSERTION must give the slow and the fast insertion in ps"
  }
  lassign $::env(PART_CLOCK_INSERTION) insertion_slow insertion_fast
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_checks -path_delay max > /dev/null

  # the top registers' mean arrival on clk_core at both corners
  set sum_slow 0.0
  set sum_fast 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] < 0} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      continue
    }
    set sum_slow [expr {$sum_slow + $late}]
    set sum_fast [expr {$sum_fast + $early}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 1007 "top_part_clock: no clk_core register has a clock arrival"
  }
  set target_slow [expr {$sum_slow / $count - $insertion_slow}]
  set target_fast [expr {$sum_fast / $count - $insertion_fast}]
  utl::info FLW 1008 [format "top_part_clock: %d registers, mean arrival %.1f ps slow, %.1f ps fast; partition pins aimed at %.1f and %.1f ps" \
    $count [expr {$sum_slow / $count}] [expr {$sum_fast / $count}] $target_slow $target_fast]

  # candidate taps: outputs of the tree's buffers on clk_core
  set taps {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(CTS_BUF_LIST) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set sta_pin [get_pins [$inst getName]/Y]
    if {[lsearch -exact [lmap clock [get_property $sta_pin clocks] {get_name $clock}] clk_core] < 0} {
      continue
    }
    set late  [get_property $sta_pin arrival_max_rise]
    set early [get_property $sta_pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      continue
    }
    lappend taps [list [$out getNet] $late $early {*}[$inst getLocation]]
  }
  if {[llength $taps] == 0} {
    utl::error FLW 1009 "top_part_clock: the tree has no buffer on clk_core to tap"
  }

  # Each pin gets a buffer of its own beside the tap's driver, so the tap
  # net takes one input pin at its driver and no new wire; the buffer's net
  # to the pin is buffered alone. The pin's arrival is predicted as the
  # tap's plus 25 ps slow and 15 ps fast for the buffer and 0.70 and
  # 0.55 ps for each um of buffered wire (measured from tap to pin after
  # repair_clock_nets in run top-route-2).
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set index  0
  foreach pin $pins {
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 1e30
    foreach tap $taps {
      lassign $tap net late early tx ty
      set distance [expr {(abs($tx - $px) + abs($ty - $py)) / double($dbu)}]
      set slow [expr {$late + 25.0 + 0.70 * $distance}]
      set fast [expr {$early + 15.0 + 0.55 * $distance}]
      set cost [expr {abs($slow - $target_slow) + abs($fast - $target_fast)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list {*}$tap $slow $fast $distance]
      }
    }
    lassign $best net late early tx ty slow fast distance
    set name "part_clk_tap_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $tx $ty
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "part_clk_$index"]
    $out_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $pin connect $out_net
    incr index
    utl::info FLW 965 [format "top_part_clock: %s/clk_core through %s from %s (%.1f ps slow, %.1f ps fast at the tap, %.0f um away; predicted %.1f and %.1f ps)" \
      [[$pin getInst] getName] $name [$net getName] $late $early $distance $slow $fast]
  }
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
  report_checks -path_delay max > /dev/null
  foreach pin $pins {
    set sta_pin [get_pins [[$pin getInst] getName]/clk_core]
    utl::info FLW 1010 [format "top_part_clock: %s/clk_core arrives at %.1f ps slow, %.1f ps fast" \
      [[$pin getInst] getName] [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_min_rise]]
  }
} else {
  utl::error FLW 966 "top_part_clock: unknown step '$step'"
}
