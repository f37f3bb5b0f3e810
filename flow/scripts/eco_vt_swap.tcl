# ----------------------------------------------------------------------------
# eco_vt_swap.tcl : setup repair by threshold-voltage swaps on a routed database
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target in a flow variant of its own, twice.
# ECO_FROM names a routed database with fillers (a variant's 6_1_fill.odb)
# and ECO_SPEF its extraction.
#
# ECO_VT_PHASE=pick reads the extraction for both corners and the SDC again
# with the tree built, then lets repair_timing swap cells on failing setup
# paths for faster threshold-voltage flavours of the same cell and nothing
# else: no buffer, clone, pin swap or size change. It writes the swaps to
# vt_swaps.txt and no database: with global routing open for incremental
# change, as repair_timing needs it on a routed database, the resizer
# destroys the wires of every net that it touches (121 nets on 33 swaps in
# the first trial), which a round without a new route cannot have.
#
# ECO_VT_PHASE=apply loads the same database again, swaps the listed cells'
# masters directly in the database, checks that every net keeps its wire,
# reads the extraction and reports timing, and writes the variant's
# 6_1_fill.odb, from which the flow's final report and GDS run. In the kit a
# cell's flavours share their footprint, pin shapes and layout but for the
# implant layers, so every wire stays valid and no net is routed again; the
# extraction still holds, and the apply phase's reading is what sign-off
# will read, save for input capacitance that differs between flavours.
#
# Both phases check that each swapped cell keeps its width, height and the
# bounding box of every pin, and stop without writing if one does not
# (ECO_VT_SEQUENCE names repair_timing's move list, vt_swap unless set, so
# that the check can be shown to catch a size change).

foreach name {ECO_FROM ECO_SPEF LSU_SDC ECO_VT_PHASE} {
  if {![info exists ::env($name)] || $::env($name) eq "" || ($name in {ECO_FROM ECO_SPEF} && ![file exists $::env($name)])} {
    puts "ECO ERROR: $name is not set or names no file"
    exit 2
  }
}
set phase $::env(ECO_VT_PHASE)
if {$phase ni {pick apply}} {
  puts "ECO ERROR: ECO_VT_PHASE is $phase, not pick or apply"
  exit 2
}
set swap_file $::env(RESULTS_DIR)/vt_swaps.txt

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
set_dont_use $::env(DONT_USE_CELLS)

proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(LSU_SDC)
  set_propagated_clock [all_clocks]
}

proc eco_report {label} {
  puts [format "ECO %-8s setup WNS %s TNS %s  hold WNS %s TNS %s (ps)" $label \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
}

# width, height and pin boxes of a master
proc footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend pins [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return [list [$master getWidth] [$master getHeight] [lsort -stride 5 -index 0 $pins]]
}

# master, footprint, place of every instance, and the nets with a wire
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [footprint [$inst getMaster]] \
                                        {*}[$inst getLocation] [$inst getOrient]]
}
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired $net
  }
}

# every change since the load other than a swap of master within a
# footprint; returns the swaps as name master pairs
proc swaps_and_faults {before block bad_name} {
  upvar $bad_name bad
  set swaps {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    incr count
    if {![dict exists $before $name]} {
      lappend bad "$name added"
      continue
    }
    lassign [dict get $before $name] master print x y orient
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      lappend swaps $name $now
      if {[footprint [$inst getMaster]] ne $print} {
        lappend bad "$name $master to $now changes the footprint"
      }
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend bad "$name moved"
    }
  }
  if {$count != [dict size $before]} {
    lappend bad "[expr {[dict size $before] - $count}] instances removed"
  }
  return $swaps
}

proc stop_on {bad} {
  if {[llength $bad] > 0} {
    foreach line [lrange $bad 0 19] {
      puts "ECO ERROR: $line"
    }
    utl::error FLW 1060 "eco: [llength $bad] changes other than threshold-voltage swaps; nothing written"
  }
}

if {$phase eq "pick"} {
  read_parasitics
  eco_report before
  # swaps mark their nets for the global router, which must be open for it
  global_route -start_incremental
  set sequence vt_swap
  if {[info exists ::env(ECO_VT_SEQUENCE)] && $::env(ECO_VT_SEQUENCE) ne ""} {
    set sequence $::env(ECO_VT_SEQUENCE)
  }
  set margin 0
  if {[info exists ::env(SETUP_SLACK_MARGIN)] && $::env(SETUP_SLACK_MARGIN) ne ""} {
    set margin $::env(SETUP_SLACK_MARGIN)
  }
  # A cell in the fastest flavour already has no faster swap, and the
  # resizer's swap move then sized such cells up instead (17 AND2x2_SL to
  # AND2x4_SL in run part-vt-2, which the check below stopped): they are
  # held, unless the sequence is the check's own size-up test.
  set held 0
  if {$sequence eq "vt_swap"} {
    foreach inst [get_cells -hierarchical *] {
      if {[string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
        set_dont_touch $inst
        incr held
      }
    }
  }
  utl::info FLW 1068 "eco: $held cells in the fastest flavour held"
  repair_timing -setup -sequence $sequence -setup_margin $margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -verbose
  # ECO_VT_ENDPOINT_REGS=1: the register at each endpoint still within the
  # margin takes the fastest flavour too, for its shorter setup time; the
  # swap moves above change only the cells that drive a path.
  if {[info exists ::env(ECO_VT_ENDPOINT_REGS)] && $::env(ECO_VT_ENDPOINT_REGS)} {
    set regs 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![regexp {^((?:SDF|DFF|DHL|DLL)\S*_ASAP7_75t_)(R|L)$} $master -> stem]} {
        continue
      }
      set fast [get_lib_cells -quiet */${stem}SL]
      if {[llength $fast] == 0} {
        continue
      }
      replace_cell $inst [lindex $fast 0]
      incr regs
    }
    utl::info FLW 1069 "eco: $regs endpoint registers to the fastest flavour"
  }
  eco_report picked
  set bad {}
  set swaps [swaps_and_faults $before $block bad]
  stop_on $bad
  set lost 0
  foreach net $wired {
    if {[$net getWire] eq "NULL"} {
      incr lost
    }
  }
  set out [open $swap_file w]
  puts $out "# threshold-voltage swaps picked by eco_vt_swap.tcl on $from: instance, new master"
  foreach {name master} $swaps {
    puts $out "$name $master"
  }
  close $out
  utl::info FLW 1061 "eco: [expr {[llength $swaps] / 2}] swaps written to $swap_file; the pick session's resizer left $lost nets without their wire, so its database is not written"
  exit 0
}

# apply: the listed swaps on the database as loaded
if {![file exists $swap_file]} {
  utl::error FLW 1063 "eco: no $swap_file from the pick phase"
}
set in [open $swap_file]
set applied 0
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  # split, not list parsing: database names keep their backslashes
  lassign [split [string trim $line] " "] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 1064 "eco: $swap_file names no instance or master in: $line"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 1065 "eco: swapMaster refused $line"
  }
  incr applied
}
close $in
# ECO_VT_TEST_CUT_WIRE names a net whose wire is destroyed here, only so
# that the check below can be seen to catch a lost wire (make part-vt-bad)
if {[info exists ::env(ECO_VT_TEST_CUT_WIRE)] && $::env(ECO_VT_TEST_CUT_WIRE) ne ""} {
  set cut [$block findNet $::env(ECO_VT_TEST_CUT_WIRE)]
  if {$cut ne "NULL" && [$cut getWire] ne "NULL"} {
    odb::dbWire_destroy [$cut getWire]
  }
}
set bad {}
set swaps [swaps_and_faults $before $block bad]
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    lappend bad "[$net getName] lost its wire"
  }
}
stop_on $bad
if {[llength $swaps] / 2 != $applied} {
  utl::error FLW 1066 "eco: $applied swaps listed, [expr {[llength $swaps] / 2}] masters changed"
}
utl::info FLW 1067 "eco: $applied cells swapped to another threshold-voltage flavour of the same footprint; [llength $wired] nets keep their wires"

read_parasitics
eco_report swapped
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -format end -group_path_count 5

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 1062 "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
