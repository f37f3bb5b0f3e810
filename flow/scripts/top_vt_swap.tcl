# ----------------------------------------------------------------------------
# top_vt_swap.tcl : the top's threshold-voltage round
# ----------------------------------------------------------------------------
# The round of eco_vt_swap.tcl, sourced unchanged, on the routed top: every
# change is a swap of a cell for another threshold-voltage flavour of the
# same footprint, so every wire and the extraction stay as they are and the
# apply session reads the result as sign-off will. The top's routed
# database cannot be routed again in part: its incremental global route did
# not end in runs top-eco-1 and top-eco-3, and routing every net afresh
# (run top-eco-4) lost the ECO round's gains.
#
# In the pick session, after repair_timing's setup swaps, four more kinds
# of swap follow, in this order:
#
# 0. Registers. The launching and capturing registers of every path still
#    under SETUP_SLACK_MARGIN take the next faster flavour, for a shorter
#    clock-to-output and setup time: repair_timing's swaps change only the
#    cells that drive a path.
#
# 1. Slew. The driver of each pin over its slew limit, worst over the
#    loaded corners, takes the next faster flavour, in up to two passes
#    (regular to low, low to super-low threshold); clock nets and clock
#    gates are left alone.
#
# 2. Port clock skew. Sign-off holds every register on a port path within
#    5% of the period (44.6 ps) of the mean register clock arrival. For each
#    port register later than the mean by more than VT_SKEW_TOLERANCE_PS
#    behind a clock gate, the gate takes a faster flavour; a gate already in
#    the fastest flavour has the buffer that drives its clock swapped
#    instead, while that buffer is not a root or trunk buffer (no more than
#    VT_SKEW_MAX_FANOUT loads). VT_CLOCK names the clock and VT_SKIP_PORTS
#    the ports that are not port paths here.
#
# 3. Hold. Each endpoint whose hold slack, worst over the loaded corners, is
#    under VT_HOLD_MARGIN_PS has one cell of its data path swapped for the
#    next slower flavour in each pass: the cell whose output has the most
#    setup slack, and only if that slack is at least VT_HOLD_SETUP_FLOOR_PS.
#    Clock gates, clock nets and a path's endpoint register are left alone.
#    Passes repeat until no endpoint is under the margin or no cell can be
#    swapped, at most VT_HOLD_PASSES times.
#
# The resizer's hold repair inserts buffers, which a round without a new
# route cannot have; hence these swaps of its own. The swaps are listed
# with repair_timing's in vt_swaps.txt, which the apply session reads.

foreach name {VT_CLOCK VT_SKEW_TOLERANCE_PS VT_SKEW_MAX_FANOUT VT_HOLD_MARGIN_PS VT_HOLD_SETUP_FLOOR_PS
              VT_HOLD_PASSES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ECO ERROR: $name is not set"
    exit 2
  }
}

# the same cell in the next slower or faster flavour, or nothing
proc vt_neighbour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch -exact $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

proc vt_swap {inst name} {
  replace_cell $inst [lindex [get_lib_cells */$name] 0]
}

# the single cell that drives a pin's net, or nothing
proc vt_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc vt_is_clock_net {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  return [expr {[[$iterm getNet] getSigType] eq "CLOCK"}]
}

proc vt_register_swaps {} {
  set margin 0
  if {[info exists ::env(SETUP_SLACK_MARGIN)] && $::env(SETUP_SLACK_MARGIN) ne ""} {
    set margin $::env(SETUP_SLACK_MARGIN)
  }
  # names first: a swap leaves the path ends found before it stale
  set names [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      if {[string first / [get_full_name $pin]] >= 0} {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $names] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {![regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      continue
    }
    set faster [vt_neighbour $master faster]
    if {$faster ne ""} {
      vt_swap $inst $faster
      incr swapped
    }
  }
  utl::info FLW 1087 "top_vt_swap: [llength $ends] endpoints under $margin ps, $swapped of their [dict size $names] start and end cells to a faster flavour"
  return $swapped
}

# pins over their slew limit, from the checks' report
proc vt_slew_pins {label} {
  set file $::env(RESULTS_DIR)/vt_slew_$label.rpt
  report_check_types -max_slew -violators > $file
  set names {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  close $in
  return [lsort -unique $names]
}

proc vt_slew_swaps {} {
  set total 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set names [vt_slew_pins before$pass]
    set swapped 0
    set unfound 0
    set done [dict create]
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        incr unfound
        continue
      }
      if {[vt_is_clock_net $pin]} {
        continue
      }
      set cell [vt_driver $pin]
      if {$cell eq "" || [string match ICG* [get_property $cell ref_name]] || [dict exists $done [get_full_name $cell]]} {
        continue
      }
      set faster [vt_neighbour [get_property $cell ref_name] faster]
      if {$faster eq ""} {
        continue
      }
      vt_swap $cell $faster
      dict set done [get_full_name $cell] 1
      incr swapped
    }
    utl::info FLW 1085 "top_vt_swap: slew pass $pass, [llength $names] pins over the limit ($unfound not found by name), $swapped drivers to a faster flavour"
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  utl::info FLW 1086 "top_vt_swap: [llength [vt_slew_pins after]] pins over the slew limit after the slew swaps"
  return $total
}

proc vt_port_skew {label} {
  global vt_registers vt_port_pins
  set mean [mean_clock_arrival_of [dict values $vt_registers]]
  set latest -1e9
  set worst ""
  set over 0
  foreach pin $vt_port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival - $mean > $::env(VT_SKEW_TOLERANCE_PS)} {
      incr over
    }
    if {$arrival > $latest} {
      set latest $arrival
      set worst [get_full_name $pin]
    }
  }
  utl::info FLW 1080 [format "top_vt_swap %s: mean register arrival %.1f ps, latest port register %s at +%.1f ps, %d over %s ps" \
    $label $mean $worst [expr {$latest - $mean}] $over $::env(VT_SKEW_TOLERANCE_PS)]
  return $mean
}

proc vt_skew_swaps {} {
  global vt_port_pins
  set tolerance $::env(VT_SKEW_TOLERANCE_PS)
  set mean [vt_port_skew before]
  set swapped 0
  set done [dict create]
  foreach pin $vt_port_pins {
    if {[get_property $pin arrival_max_rise] - $mean <= $tolerance} {
      continue
    }
    set gate [vt_driver $pin]
    if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
      continue
    }
    set cell $gate
    set faster [vt_neighbour [get_property $gate ref_name] faster]
    if {$faster eq ""} {
      set cell [vt_driver [get_pins -of_objects $gate -filter "name == CLK"]]
      if {$cell eq "" || ![string match BUF* [get_property $cell ref_name]]} {
        continue
      }
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
                   -filter "direction == input"]
      if {[llength $loads] > $::env(VT_SKEW_MAX_FANOUT)} {
        continue
      }
      set faster [vt_neighbour [get_property $cell ref_name] faster]
    }
    set name [get_full_name $cell]
    if {$faster eq "" || [dict exists $done $name]} {
      continue
    }
    vt_swap $cell $faster
    dict set done $name 1
    incr swapped
    utl::info FLW 1081 "top_vt_swap: $name to $faster for [get_full_name $pin]"
  }
  vt_port_skew after
  return $swapped
}

proc vt_hold_swaps {} {
  set margin $::env(VT_HOLD_MARGIN_PS)
  set floor  $::env(VT_HOLD_SETUP_FLOOR_PS)
  set total 0
  for {set pass 1} {$pass <= $::env(VT_HOLD_PASSES)} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} {
      break
    }
    # the paths' output pins first: a swap rebuilds the timing graph, and
    # the path ends found before it are then stale
    set paths {}
    foreach end $ends {
      set end_name [get_full_name [get_cells -quiet -of_objects [get_property $end endpoint]]]
      set outputs {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
          lappend outputs [get_full_name $pin]
        }
      }
      lappend paths [list $end_name $outputs]
    }
    set swapped 0
    set done [dict create]
    foreach path $paths {
      lassign $path end_name outputs
      set best ""
      set best_slack -1e9
      foreach name $outputs {
        set pin [get_pins $name]
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[string match ICG* $master] || [vt_is_clock_net $pin] || [dict exists $done [get_full_name $inst]]
            || [get_full_name $inst] eq $end_name} {
          continue
        }
        if {[vt_neighbour $master slower] eq ""} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack >= $floor && $slack > $best_slack} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        set slower [vt_neighbour [get_property $best ref_name] slower]
        vt_swap $best $slower
        dict set done [get_full_name $best] 1
        incr swapped
      }
    }
    utl::info FLW 1082 "top_vt_swap: hold pass $pass, [llength $ends] endpoints under $margin ps, $swapped cells to a slower flavour"
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]]
  utl::info FLW 1083 "top_vt_swap: $total hold swaps, $left endpoints still under $margin ps"
  return $total
}

proc vt_top_extras {} {
  global vt_registers vt_port_pins
  # eco_vt_swap.tcl holds every cell in the fastest flavour against the
  # resizer's size-ups; a hold swap may take such a cell one flavour slower
  set released 0
  foreach inst [get_cells -hierarchical *] {
    if {[string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
      unset_dont_touch $inst
      incr released
    }
  }
  set skip {}
  if {[info exists ::env(VT_SKIP_PORTS)]} {
    set skip $::env(VT_SKIP_PORTS)
  }
  set vt_registers [clock_register_pins $::env(VT_CLOCK)]
  set vt_port_pins [port_path_registers $vt_registers $skip]
  set regs  [vt_register_swaps]
  set slews [vt_slew_swaps]
  set gates [vt_skew_swaps]
  set holds [vt_hold_swaps]
  utl::info FLW 1084 "top_vt_swap: $regs register swaps, $slews slew swaps, $gates clock swaps for port skew, $holds hold swaps ($released fastest-flavour cells released after the setup swaps)"
}

source $::env(LSU_FLOW)/scripts/port_registers.tcl

# the pick session's repair_timing is followed by the top's own swaps
# The resizer's swap move leaves the footprint in two cases, both seen in
# trials that the footprint check stopped: HB4xp67_ASAP7_75t_R, whose other
# flavours the platform bars, went to BUFx4_ASAP7_75t_SL, and
# BUFx5_ASAP7_75t_L went to BUFx6f_ASAP7_75t_SL although BUFx5 has a
# super-low flavour. Cells without an allowed faster flavour of their own
# are therefore held against it (the barred masters of DONT_USE_CELLS,
# registers and clock gates among them, which the swaps below handle, and
# those with no faster flavour in the kit), and any other change of
# footprint that it makes is turned into the same flavour of the old cell.
rename repair_timing vt_repair_timing
proc repair_timing {args} {
  global vt_barred
  set vt_barred {}
  set decided [dict create]
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![dict exists $decided $master]} {
      set hold [expr {[vt_neighbour $master faster] eq ""}]
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $master]} {
          set hold 1
        }
      }
      dict set decided $master $hold
    }
    if {[dict get $decided $master]} {
      set_dont_touch $inst
      lappend vt_barred $inst
    }
  }
  utl::info FLW 1088 "top_vt_swap: [llength $vt_barred] cells held: barred or without a faster flavour"
  set masters [dict create]
  foreach inst [get_cells -hierarchical *] {
    dict set masters [get_full_name $inst] [get_property $inst ref_name]
  }
  vt_repair_timing {*}$args
  # a change of footprint takes the new flavour of the old cell instead,
  # or the old cell back
  set db [ord::get_db]
  set mended 0
  foreach inst [get_cells -hierarchical *] {
    set old [dict get $masters [get_full_name $inst]]
    set new [get_property $inst ref_name]
    if {$old eq $new || [footprint [$db findMaster $old]] eq [footprint [$db findMaster $new]]} {
      continue
    }
    set target $old
    if {[regexp {_(R|L|SL)$} $new -> flavour] && [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $old -> stem]
        && [llength [get_lib_cells -quiet */$stem$flavour]] > 0} {
      set target $stem$flavour
    }
    vt_swap $inst $target
    incr mended
    utl::info FLW 1089 "top_vt_swap: [get_full_name $inst] $old went to $new, another footprint; $target instead"
  }
  utl::info FLW 1090 "top_vt_swap: $mended changes of footprint turned into swaps"
  foreach inst $vt_barred {
    unset_dont_touch $inst
  }
  vt_top_extras
}

source $::env(LSU_FLOW)/scripts/eco_vt_swap.tcl
