# ----------------------------------------------------------------------------
# eco_route.tcl : timing and electrical repair on a routed database
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target in a flow variant of its own
# (FLOW_VARIANT=eco). ECO_FROM names the routed database with fillers of the
# base variant (its 6_1_fill.odb) and ECO_SPEF its extraction. The round:
#
#   1. the extraction is read for both corners, and the SDC again with the
#      tree built, so that the port budgets count from the tree's arrival;
#   2. fillers go, and global routing is opened for incremental change;
#   3. repair_design mends slew, capacitance and fanout, then repair_timing
#      mends setup and hold, each with the flow's margins;
#   4. cells that were added, resized or moved are placed legally, and the
#      wires of every net on their pins are destroyed;
#   5. global routing closes, the router reroutes what has no wire, fillers
#      go back, and the result is written as this variant's 6_1_fill.odb,
#      from which the flow's final report and GDS steps run.
#
# Ahead of the repair, a level can ask for stronger clock gates where their
# output slews too far (ECO_CLOCK_GATE_SLEW_PS, ECO_CLOCK_GATE_CELL), a
# buffer at ports that meet logic directly (ECO_PORT_BUFFERS), and port
# registers' leaves padded to the mean clock arrival (BALANCE_CLOCK), and
# clock gates of late port registers moved up the tree (LIFT_CLOCK). New
# nets have no extraction and count as wire-free until the next one.
#
# Unchanged cells are locked around the legalisation, so only new and
# resized cells move. The detailed route counts each net that it cannot
# finish: a database with an open net is not written.

foreach name {ECO_FROM ECO_SPEF LSU_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq "" || ($name ne "LSU_SDC" && ![file exists $::env($name)])} {
    puts "ECO ERROR: $name is not set or names no file"
    exit 2
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
set from [file normalize $::env(ECO_FROM)]
set sdc  [file rootname $from].sdc
if {![file exists $sdc]} {
  puts "ECO ERROR: no SDC $sdc beside $from"
  exit 2
}
file mkdir $::env(RESULTS_DIR)
file copy -force $sdc $::env(RESULTS_DIR)/eco_in.sdc
file copy -force $from $::env(RESULTS_DIR)/eco_in.odb
load_design eco_in.odb eco_in.sdc

set block [ord::get_db_block]
set ::eco_touched_nets {}

# ---------------------------------------------------------------------------
# 0. a hardened block's newer abstract
# ---------------------------------------------------------------------------
# The database keeps the abstract that the level was built with. A newer
# abstract of the same block (ECO_MASTER_LEF) is read as a library of its
# own, its master takes the instances and the old master goes. Nets whose
# wires lie where the new obstructions reach further are routed again; they
# are found in the DEF beside ECO_FROM, since odb gives Tcl no wire shapes.
proc obstruction_boxes {master} {
  set boxes [dict create]
  foreach box [$master getObstructions] {
    dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

if {[info exists ::env(ECO_MASTER_LEF)] && $::env(ECO_MASTER_LEF) ne ""} {
  set db       [ord::get_db]
  set lib_name [file rootname [file tail $::env(ECO_MASTER_LEF)]]_eco
  set lef_copy $::env(RESULTS_DIR)/$lib_name.lef
  file copy -force $::env(ECO_MASTER_LEF) $lef_copy
  read_lef $lef_copy
  set new_lib [$db findLib $lib_name]
  if {$new_lib eq "NULL"} {
    utl::error FLW 1080 "eco: no library $lib_name after reading $lef_copy"
  }

  set grown_layers {}
  set grown_areas  {}
  foreach new_master [$new_lib getMasters] {
    set name [$new_master getName]
    set old_master ""
    foreach lib [$db getLibs] {
      if {$lib ne $new_lib && [$lib findMaster $name] ne "NULL"} {
        set old_master [$lib findMaster $name]
      }
    }
    if {$old_master eq ""} {
      utl::error FLW 1081 "eco: $name of ECO_MASTER_LEF is not in the database"
    }
    if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
      utl::error FLW 1082 "eco: $name changes size in ECO_MASTER_LEF"
    }

    # parts of each new obstruction outside the old one on its layer
    set old_boxes [obstruction_boxes $old_master]
    set grown {}
    dict for {layer boxes} [obstruction_boxes $new_master] {
      set before {}
      if {[dict exists $old_boxes $layer]} {
        set before [dict get $old_boxes $layer]
      }
      foreach box $boxes {
        if {[lsearch -exact $before $box] >= 0} {
          continue
        }
        lappend grown_layers $layer
        lassign $box x0 y0 x1 y1
        if {[llength $before] != 1} {
          lappend grown [list $x0 $y0 $x1 $y1]
          continue
        }
        lassign [lindex $before 0] ox0 oy0 ox1 oy1
        if {$x0 < $ox0} { lappend grown [list $x0 $y0 [expr {min($x1, $ox0)}] $y1] }
        if {$x1 > $ox1} { lappend grown [list [expr {max($x0, $ox1)}] $y0 $x1 $y1] }
        if {$y0 < $oy0} { lappend grown [list $x0 $y0 $x1 [expr {min($y1, $oy0)}]] }
        if {$y1 > $oy1} { lappend grown [list $x0 [expr {max($y0, $oy1)}] $x1 $y1] }
      }
    }

    set swapped 0
    set width  [$new_master getWidth]
    set height [$new_master getHeight]
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $old_master} {
        continue
      }
      if {![$inst swapMaster $new_master]} {
        utl::error FLW 1083 "eco: [$inst getName] does not take the new $name"
      }
      incr swapped
      set origin [$inst getBBox]
      set orient [$inst getOrient]
      foreach area $grown {
        lassign $area x0 y0 x1 y1
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        if {$orient ni {R0 MX MY R180}} {
          utl::error FLW 1084 "eco: [$inst getName] stands in orientation $orient"
        }
        lappend grown_areas --area [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
          [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]
      }
    }
    odb::dbMaster_destroy $old_master
    utl::info FLW 1085 "eco: $swapped instances of $name take the abstract of $::env(ECO_MASTER_LEF); [llength $grown] obstructions grew"
  }

  if {[llength $grown_areas] > 0} {
    set def_file [file join [file dirname $::env(ECO_FROM)] 6_final.def]
    if {![file exists $def_file]} {
      utl::error FLW 1086 "eco: no $def_file to find wires under the grown obstructions"
    }
    set names [exec python3 $::env(LSU_FLOW)/scripts/def_wires_in.py $def_file \
                 --layers {*}[lsort -unique $grown_layers] {*}$grown_areas]
    foreach name [split [string trim $names] "\n"] {
      if {$name eq ""} {
        continue
      }
      if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 1087 "eco: net $name of the DEF is not in the database"
      }
      lappend ::eco_touched_nets $name
    }
    utl::info FLW 1088 "eco: [llength $::eco_touched_nets] nets have wires under the grown obstructions"
  }
}

# The flow's stages set the platform's dont-use list themselves; runs
# part-eco-1 and part-eco-2 went without it, and their hold repair took
# the kit's HB delay cells (117 and 704 of them; one HB4xp67 put 215 ps
# at SS on scan_in[0]).
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# 1. extraction and constraints
# ---------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC)
set_propagated_clock [all_clocks]

proc eco_report {label} {
  puts [format "ECO %-8s setup WNS %s TNS %s  hold WNS %s TNS %s (ps)" $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report before

# ---------------------------------------------------------------------------
# 2. cells as they stand, fillers out, routing opened
# ---------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# 3. clock and port edits where the level asks for them, then repair
# ---------------------------------------------------------------------------

# clock gates whose output slews past ECO_CLOCK_GATE_SLEW_PS take the first
# of the stronger cells in ECO_CLOCK_GATE_CELL (weakest first) that brings
# it below, or the last; the gate's net and its extraction stay
if {[info exists ::env(ECO_CLOCK_GATE_SLEW_PS)] && $::env(ECO_CLOCK_GATE_SLEW_PS) ne ""} {
  set gate_cells {}
  foreach name $::env(ECO_CLOCK_GATE_CELL) {
    set lib_cell [lindex [get_lib_cells $name] 0]
    if {$lib_cell eq ""} {
      utl::error FLW 1017 "eco: no clock gate cell $name"
    }
    lappend gate_cells $lib_cell
  }
  set swapped 0
  set still 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set gclk [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $gclk slew_max] <= $::env(ECO_CLOCK_GATE_SLEW_PS)} {
      continue
    }
    foreach lib_cell $gate_cells {
      replace_cell $cell $lib_cell
      if {[get_property $gclk slew_max] <= $::env(ECO_CLOCK_GATE_SLEW_PS)} {
        break
      }
    }
    if {[get_property $gclk slew_max] > $::env(ECO_CLOCK_GATE_SLEW_PS)} {
      incr still
    }
    incr swapped
  }
  utl::info FLW 1018 "eco: $swapped clock gates over $::env(ECO_CLOCK_GATE_SLEW_PS) ps of output slew resized ($::env(ECO_CLOCK_GATE_CELL)), $still still over"
}

# a buffer at each named clock pin (ECO_CLOCK_PIN_BUFFERS) that a long wire
# reaches with too much slew, placed at the pin and legalised with the rest
if {[info exists ::env(ECO_CLOCK_PIN_BUFFERS)] && $::env(ECO_CLOCK_PIN_BUFFERS) ne ""} {
  set pin_cell [lindex [get_lib_cells $::env(ECO_CLOCK_PIN_BUFFER_CELL)] 0]
  set dbu      [$block getDbUnitsPerMicron]
  set added 0
  foreach name $::env(ECO_CLOCK_PIN_BUFFERS) {
    set pin   [get_pins -quiet $name]
    set split [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$pin eq "" || $inst eq "NULL"} {
      utl::error FLW 1021 "eco: no clock pin $name"
    }
    set box [[$inst findITerm [string range $name [expr {$split + 1}] end]] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $pin_cell -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
      -buffer_name "eco_clock_pin_buffer_$added" -net_name "eco_clock_pin_buffer_${added}_net"
    incr added
  }
  utl::info FLW 1022 "eco: $added clock pin buffers"
}

# a buffer at every named port that meets logic directly
if {[info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS) ne ""} {
  set port_cell [lindex [get_lib_cells $::env(ECO_PORT_BUFFER_CELL)] 0]
  set added 0
  foreach pattern $::env(ECO_PORT_BUFFERS) {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_name $port]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set net [get_nets -quiet [[$bterm getNet] getName]]
      if {$net eq ""} {
        utl::error FLW 1020 "eco: no timing net for port [get_name $port]"
      }
      set others {}
      set buffered 0
      foreach pin [get_pins -of_objects $net] {
        if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
          set buffered 1
        }
        lappend others $pin
      }
      if {$buffered} {
        continue
      }
      set name "eco_port_buffer_$added"
      if {[get_property $port direction] eq "input"} {
        insert_buffer -buffer_cell $port_cell -net $net -load_pins $others -buffer_name $name \
          -net_name "${name}_net"
      } else {
        insert_buffer -buffer_cell $port_cell -net $net -buffer_name $name -net_name "${name}_net"
      }
      incr added
    }
  }
  utl::info FLW 1019 "eco: $added port buffers"
}

# port registers' clock to the mean arrival (port_clock_balance.tcl), with
# the extraction kept on every net that it does not add
if {[info exists ::env(BALANCE_CLOCK)] && $::env(BALANCE_CLOCK) ne ""} {
  set ::env(BALANCE_KEEP_PARASITICS) 1
  source $::env(LSU_FLOW)/scripts/port_clock_balance.tcl
  read_sdc $::env(LSU_SDC)
}

# clock gates whose port registers arrive late move up the tree
# (clock_gate_lift.tcl); the nets that lose or gain a pin are rerouted
if {[info exists ::env(LIFT_CLOCK)] && $::env(LIFT_CLOCK) ne ""} {
  source $::env(LSU_FLOW)/scripts/clock_gate_lift.tcl
}

# A net that the repair adds has no extraction, so the round reads it as
# wire-free: in run part-eco-5 a long-wire buffer that repair_design put on
# req_ready's 108 loads read as mended, and sign-off then found 0.366 ns of
# slew at its far loads and setup 96.5 ps short; nets that repair_timing
# rebuffered or cloned missed by up to 34 ps. A round can therefore ask for
# a slew margin (SLEW_MARGIN, read by repair_design_helper) and restrict
# setup repair to moves that keep every net, such as sizing and Vt swaps
# (ECO_SETUP_ARGS, for example -skip_buffering -skip_gate_cloning, with
# SKIP_PIN_SWAP=1 and SKIP_BUFFER_REMOVAL=1).
repair_design_helper
set setup_args {}
if {[info exists ::env(ECO_SETUP_ARGS)]} {
  set setup_args $::env(ECO_SETUP_ARGS)
}
repair_timing_helper {*}$setup_args
eco_report repaired

# ---------------------------------------------------------------------------
# 4. legal placement of what changed, and the wires on its pins
# ---------------------------------------------------------------------------
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now eq [dict get $before $name]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
  }
  lappend changed $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells that legalisation moved count as changed too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lsearch -exact $changed $inst] < 0} {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $before $name]} {
      lappend changed $inst
    }
  }
}

set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $::eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}

# The router can stop on a pin without an access point when it rips up a
# net late in its iterations (DRT-1231 on a flip-flop's SI in run
# part-eco-4b, 45 minutes in). The nets of every cell within 1 um of a
# changed cell in its row are routed again from the start, as are those of
# pins named in ECO_REROUTE_PINS (escaped names, blank-separated). Neither
# let the route of run part-eco-4 end (runs/part_eco4.rst).
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $dbu)}]
set spans [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $spans [$box yMin]]} {
    continue
  }
  foreach span [dict get $spans [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
      incr neighbours
      break
    }
  }
}
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach name [split [string trim $::env(ECO_REROUTE_PINS)]] {
    set split [string last / $name]
    set inst  [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 1006 "eco: no instance for ECO_REROUTE_PINS entry $name"
    }
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
# ECO_REROUTE_ALL=1 routes every signal net again from its guide: the
# incremental route of run part-eco-4d stopped on a third untouched pin.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 1001 "eco: [llength $changed] cells added, resized or moved, $neighbours beside them; wires of $destroyed nets destroyed"

# A level whose routing is already full can let the detailed router settle
# what congestion is left (ECO_GRT_ARGS, for example -allow_congestion):
# on the top, the incremental global route of 4,526 changed cells was still
# rerouting its congested nets after two hours.
set grt_args {}
if {[info exists ::env(ECO_GRT_ARGS)]} {
  set grt_args $::env(ECO_GRT_ARGS)
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$grt_args
global_connect

# a restart point ahead of the long step
orfs_write_db $::env(RESULTS_DIR)/eco_preroute.odb

# ---------------------------------------------------------------------------
# 5. detailed route, fillers, result
# ---------------------------------------------------------------------------
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 64
if {![design_is_routed]} {
  utl::error FLW 1002 "eco: nets remain unrouted after the detailed route"
}
set drc_count 0
set drc [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $drc
utl::info FLW 1004 "eco: $drc_count router violations after the detailed route"
if {$drc_count > 0} {
  utl::error FLW 1005 "eco: the detailed route left $drc_count violations (eco_route_drc.rpt)"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_report routed
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 1003 "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
