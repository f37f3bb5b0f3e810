# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target, which supplies the level's settings.
# CHECK_ODB names the placed database.

set failures {}
set skipped  {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok:   $message"
}
proc skip {message} {
  global skipped
  lappend skipped $message
  puts "SKIP: $message"
}

foreach name {CHECK_ODB DESIGN_NAME MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK ERROR: $name is not set"
    exit 2
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "CHECK ERROR: no database $::env(CHECK_ODB)"
  exit 2
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set level $::env(DESIGN_NAME)

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ============================================================================
# Targets
# ============================================================================

# Utilization counts cells, taps and macros over the core, as sign-off does.
# The floorplan is sized for 53% of the scanned netlist, and placement
# repair may add up to three points.
set target_utilization  53.0
set utilization_low     50.0
set utilization_high    56.0
set keepout_um          2.0
set partition_gap_um    12.0
set band_min_um         75.0
set slvt_max_pct        25.0
set chain_spread_pct    5.0
array set routing_top   {lsu_part M6 lsu_top M7}
array set supply_top    {lsu_part M6 lsu_top M9}
array set chain_count   {lsu_part 8 lsu_top 32}

# ============================================================================
# Instances by kind
# ============================================================================

set macros     {}
set partitions {}
set cells      {}
set cell_area  0.0
set macro_area 0.0
set slvt       0
set logic      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "lsu_part"} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $area}]
  lappend cells $inst
  if {[$master getType] eq "CORE"} {
    incr logic
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

# ============================================================================
# Utilization
# ============================================================================

if {$level eq "lsu_part"} {
  set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set text [format "utilization %.1f%% (target %.0f%%, window %.0f to %.0f)" \
    $utilization $target_utilization $utilization_low $utilization_high]
  if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail $text
  } else {
    pass $text
  }
}

# ============================================================================
# Threshold voltage mix
# ============================================================================

if {$logic == 0} {
  fail "no logic cells found"
} else {
  set share [expr {100.0 * $slvt / $logic}]
  set text [format "SLVT share %.1f%% of %d cells (at most %.0f%%)" $share $logic $slvt_max_pct]
  if {$share > $slvt_max_pct} { fail $text } else { pass $text }
}

# ============================================================================
# Routing layers
# ============================================================================

if {$::env(MAX_ROUTING_LAYER) ne $routing_top($level)} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the level routes to $routing_top($level)"
} else {
  pass "signal routing up to $routing_top($level)"
}
set limit [[$tech findLayer $routing_top($level)] getRoutingLevel]
set supply_limit [[$tech findLayer $supply_top($level)] getRoutingLevel]

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set top [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $limit}]
      if {[$layer getRoutingLevel] > $top} {
        fail "pin [$bterm getName] on [$layer getName], above the level's layers"
      }
    }
  }
}
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
}
if {$highest != $supply_limit} {
  fail "power grid reaches routing level $highest, the level's grid ends on $supply_top($level)"
} else {
  pass "power grid ends on $supply_top($level)"
}

# ============================================================================
# Macros: orientation and keep-outs
# ============================================================================

set by_master {}
foreach inst [concat $macros $partitions] {
  dict lappend by_master [[$inst getMaster] getName] [$inst getOrient]
}
dict for {master orients} $by_master {
  if {[llength [lsort -unique $orients]] != 1} {
    fail "$master instances stand in different orientations: [lsort -unique $orients]"
  } else {
    pass "$master: [llength $orients] in orientation [lindex $orients 0]"
  }
}

# No cell may stand within the keep-out of a macro or partition. Global
# placement leaves cells off the site grid and lets them spill into it, so
# the keep-outs are judged only once every cell is on a row site.
set rows [$block getRows]
set row_box [[lindex $rows 0] getBBox]
set site_w  [[[lindex $rows 0] getSite] getWidth]
set site_h  [[[lindex $rows 0] getSite] getHeight]
set legal 1
foreach cell $cells {
  lassign [$cell getLocation] x y
  if {($x - [$row_box xMin]) % $site_w != 0 || ($y - [$row_box yMin]) % $site_h != 0} {
    set legal 0
    break
  }
}

if {!$legal} {
  skip "keep-outs: cells are not yet on row sites, so they are judged after detailed placement"
} else {
  set keepout [expr {round($keepout_um * $dbu)}]
  set intruders 0
  foreach inst [concat $macros $partitions] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $keepout}]
    set y0 [expr {[$box yMin] - $keepout}]
    set x1 [expr {[$box xMax] + $keepout}]
    set y1 [expr {[$box yMax] + $keepout}]
    foreach cell $cells {
      set cbox [$cell getBBox]
      if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
        if {$intruders < 10} {
          fail "[$cell getName] stands within ${keepout_um} um of [$inst getName]"
        }
        incr intruders
      }
    }
  }
  if {$intruders == 0} {
    pass "no cell within ${keepout_um} um of a macro"
  } else {
    fail "$intruders cells in all stand within ${keepout_um} um of a macro"
  }
}

# ============================================================================
# Partition floorplan
# ============================================================================

proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}

if {$level eq "lsu_part"} {
  # every signal pin on the south edge, on M3 or M5
  set misplaced 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set box [pin_box $block [$bterm getName]]
    if {$box eq "" || [lindex $box 1] != [$die yMin] || [lindex $box 4] ni {M3 M5}} {
      if {$misplaced < 10} {
        fail "pin [$bterm getName] is not on the south edge on M3 or M5"
      }
      incr misplaced
    }
  }
  if {$misplaced == 0} {
    pass "all $count pins on the south edge on M3 and M5"
  }

  # byte lanes run west to east
  foreach bus {beat_data ret_data req_wdata wb_data} {
    set last -1
    set ordered 1
    for {set lane 0} {$lane < 32} {incr lane} {
      set box [pin_box $block "$bus\[[expr {8 * $lane}]\]"]
      if {$box eq "" || [lindex $box 0] <= $last} { set ordered 0; break }
      set last [lindex $box 0]
    }
    if {$ordered} { pass "$bus in byte-lane order west to east" } else { fail "$bus is not in byte-lane order" }
  }

  # staging macros on the north edge in byte order, the pending table east of them
  set staging {}
  set pending {}
  foreach inst $macros {
    if {[string match *stag* [$inst getName]] && [regexp {(\d+)} [$inst getName] -> index]} {
      lappend staging [list $index [[$inst getBBox] xMin] $inst]
    } elseif {[string match *pend* [$inst getName]]} {
      lappend pending $inst
    }
  }
  if {[llength $staging] != 4 || [llength $pending] != 1} {
    fail "expected four staging macros and one pending-element macro"
  } else {
    set by_index [lsort -integer -index 0 $staging]
    set by_x [lsort -integer -index 1 $staging]
    if {[lmap item $by_index {lindex $item 0}] ne [lmap item $by_x {lindex $item 0}]} {
      fail "staging macros are not in byte order west to east"
    } else {
      pass "staging macros in byte order west to east"
    }
    if {[[[lindex $pending 0] getBBox] xMin] < [lindex [lindex $by_x end] 1]} {
      fail "pending-element macro is not east of the staging macros"
    } else {
      pass "pending-element macro east of the staging macros"
    }
    # A macro's corner stands on the 0.432 um track grid, so its north edge
    # may lie up to one grid step below the core's.
    set edge_step [expr {round(0.432 * [$block getDbUnitsPerMicron])}]
    foreach inst [concat [lmap item $staging {lindex $item 2}] $pending] {
      set below [expr {[$core yMax] - [[$inst getBBox] yMax]}]
      if {$below < 0 || $below >= $edge_step} {
        fail "[$inst getName] does not stand on the north edge of the core"
      }
    }
  }
}

# ============================================================================
# Top floorplan
# ============================================================================

if {$level eq "lsu_top"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 2.0) > 0.02} {
    fail [format "die is %.1f by %.1f um, not 2:1" [um [$die dx]] [um [$die dy]]]
  } else {
    pass [format "die %.1f by %.1f um, 2:1" [um [$die dx]] [um [$die dy]]]
  }

  set row {}
  foreach inst $partitions {
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      fail "partition [$inst getName] has no number"
      continue
    }
    lappend row [list $index [[$inst getBBox] xMin] $inst]
  }
  if {[llength $row] != 4} {
    fail "expected four partitions, found [llength $row]"
  } else {
    set by_index [lsort -integer -index 0 $row]
    set by_x [lsort -integer -index 1 $row]
    if {[lmap item $by_index {lindex $item 0}] ne [lmap item $by_x {lindex $item 0}]} {
      fail "partitions are not P0 to P3 west to east"
    } else {
      pass "partitions P0 to P3 west to east"
    }
    set first [[lindex [lindex $by_x 0] 2] getBBox]
    set south [$first yMin]
    for {set i 0} {$i < 4} {incr i} {
      set box [[lindex [lindex $by_x $i] 2] getBBox]
      if {[$box yMin] != $south} {
        fail "partitions do not stand in one row"
      }
      if {$i > 0} {
        set gap [um [expr {[$box xMin] - [$previous xMax]}]]
        if {$gap > $partition_gap_um || $gap < 0} {
          fail [format "gap %.2f um between partitions %d and %d" $gap [expr {$i - 1}] $i]
        } else {
          pass [format "gap %.2f um between partitions %d and %d" $gap [expr {$i - 1}] $i]
        }
      }
      set previous $box
    }
    foreach item $row {
      set inst [lindex $item 2]
      if {[$inst getOrient] ne "R0"} {
        fail "partition [$inst getName] is turned ([$inst getOrient]), its ports no longer face south"
      }
    }
    set band [um [expr {$south - [$core yMin]}]]
    if {$band < $band_min_um} {
      fail [format "band under the partitions is %.1f um, less than %.0f" $band $band_min_um]
    } else {
      pass [format "band under the partitions is %.1f um" $band]
    }
    set west [[lindex [lindex $by_x 0] 2] getBBox]
    set east [[lindex [lindex $by_x 3] 2] getBBox]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMin] < [$east xMax] && [$box xMax] > [$west xMin] && [$box yMax] <= $south} {
        fail "macro [$inst getName] stands in the band beneath the partitions"
      }
    }
  }

  # wide buses on the south edge, the slow interfaces on the east edge
  set south_edge {opi_* l1q_* l1r_* wb_* clk_core}
  set east_edge  {ahb_* tms tdi tdo tck clk_fabric scan_* test_mode rst_* trst_n}
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [pin_box $block $name]
    if {$box eq ""} {
      fail "pin $name is not placed"
      incr wrong
      continue
    }
    set side other
    if {[lindex $box 1] == [$die yMin]} { set side south }
    if {[lindex $box 2] == [$die xMax]} { set side east }
    set want other
    foreach pattern $south_edge { if {[string match $pattern $name]} { set want south } }
    foreach pattern $east_edge  { if {[string match $pattern $name]} { set want east } }
    if {$side ne $want} {
      if {$wrong < 10} { fail "pin $name is on the $side edge, not the $want edge" }
      incr wrong
    }
  }
  if {$wrong == 0} { pass "wide interfaces south, register port, TAP, scan and resets east" }
  set clock [pin_box $block clk_core]
  if {$clock ne ""} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {abs(([lindex $clock 0] + [lindex $clock 2]) / 2.0 - $middle) > 0.05 * [$die dx]} {
      fail "clk_core is not at the middle of the south edge"
    } else {
      pass "clk_core at the middle of the south edge"
    }
  }
}

# ============================================================================
# Scan
# ============================================================================

# Each chain is traced from its scan_in bit through scan inputs, lockup
# latches and the buffers that repair may have put between them.
set flops 0
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
  } elseif {[string match DFFASRHQN* $master] && [[$inst findITerm D] getNet] ne "NULL" &&
            [[[$inst findITerm D] getNet] getName] eq "[$inst getName]_scan_d"} {
    incr flops
  } elseif {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flip-flops are not scan flip-flops, first [lindex $plain 0]"
} else {
  pass "all $flops flip-flops are scan flip-flops"
}

proc chain_length {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} { return -1 }
  set net [$port getNet]
  set length 0
  set seen {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[dict exists $seen [$inst getName]]} continue
      if {[string match SDF* $master] && $pin eq "SI"} {
        incr length
        set next [[$inst findITerm QN] getNet]
      } elseif {[string match AO22* $master] && $pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
        incr length
        set flop [lindex [lsearch -inline -all -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]] 0]
        set next [[[$flop getInst] findITerm QN] getNet]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        set next [[$inst findITerm Q] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      dict set seen [$inst getName] 1
      break
    }
    set net $next
  }
  return $length
}

set lengths {}
for {set chain 0} {$chain < $chain_count($level)} {incr chain} {
  lappend lengths [chain_length $block "scan_in\[$chain\]"]
}
if {[lsearch $lengths -1] >= 0} {
  fail "scan chains: the level lacks some of scan_in\[0:[expr {$chain_count($level) - 1}]\]"
} elseif {[tcl::mathop::+ {*}$lengths] == 0} {
  skip "scan chains: not stitched yet, so chain count and balance are not checked"
} else {
  set total [tcl::mathop::+ {*}$lengths]
  set mean  [expr {double($total) / [llength $lengths]}]
  set worst 0.0
  foreach length $lengths {
    set worst [expr {max($worst, abs($length - $mean) / $mean * 100.0)}]
  }
  set text [format "scan chains: %d chains of %s flops, spread %.1f%% of the mean" [llength $lengths] $lengths $worst]
  if {$worst > $chain_spread_pct} { fail $text } else { pass $text }
  if {$total != $flops} {
    fail "scan chains hold $total of $flops scan flip-flops"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures] > 0} {
  puts "CHECK_FLOORPLAN FAIL: $level, [llength $failures] problems, [llength $skipped] skipped"
  exit 1
}
puts "CHECK_FLOORPLAN PASS: $level, [llength $skipped] skipped"
exit 0
