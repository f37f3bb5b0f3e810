# ----------------------------------------------------------------------------
# top_scan_stitch.tcl : top scan segments behind the partition chains
# ----------------------------------------------------------------------------
# Chain i enters a partition through the scan_in bit that the RTL connects,
# leaves it at the scan_out bit of the same index, and ends in a segment of
# top flip-flops ahead of scan_out[i]. Each partition chain already ends in
# its own lockup latch, so the step from the partition to the first top
# flip-flop needs none here.

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Clocks
# ============================================================================

# Clock root and inversion count of a clock pin, through buffers, inverters
# and clock gates.
proc scan_clock_of {iterm} {
  set net [$iterm getNet]
  set inversions 0
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
        set next [[$inst findITerm A] getNet]
      } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[regexp {^ICG} $master]} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    set net $next
  }
  return [list "" 0]
}

# ============================================================================
# Partition chains
# ============================================================================

# Each scan_in bit is followed through any port buffers to the partition
# pin that the RTL connects to it.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  utl::error FLW 981 "top_scan_stitch: the design has no scan_in port"
}

set starts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set partition_pin "NULL"
  while {$net ne "NULL" && $partition_pin eq "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set partition_pin $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {$partition_pin eq "NULL" ||
      ![regexp {^scan_in\[(\d+)\]$} [[$partition_pin getMTerm] getName] -> bit]} {
    utl::error FLW 982 "top_scan_stitch: scan_in\[$chain\] reaches no partition scan_in pin"
  }
  set partition [$partition_pin getInst]
  set exit_pin  [$partition findITerm "scan_out\[$bit\]"]
  if {$exit_pin eq "NULL"} {
    utl::error FLW 983 "top_scan_stitch: [$partition getName] has no scan_out\[$bit\]"
  }
  lassign [$exit_pin getAvgXY] found x y
  if {!$found} {
    lassign [[$partition getBBox] getBox] x y
  }
  lappend starts [list $chain $exit_pin $x $y]
}

# ============================================================================
# Top scan cells
# ============================================================================

# The scan input of an SDF flop is SI. A flop with an asynchronous reset
# took a multiplexer in the swap, whose B1 is its scan input.
proc scan_cell {flop scan_pin} {
  lassign [scan_clock_of [$flop findITerm CLK]] root inversions
  if {$root eq ""} {
    utl::error FLW 984 "top_scan_stitch: the clock of [$flop getName] comes from no clock port"
  }
  set falling [expr {([string match SDFL* [[$flop getMaster] getName]] + $inversions) % 2}]
  lassign [$flop getLocation] x y
  set first [regexp {sync[^/.]*[/.]stage1(\M|_)} [$flop getName]]
  return [dict create inst $flop pin $scan_pin qn [[$flop findITerm QN] getNet] clock [[$flop findITerm CLK] getNet] \
            root $root falling $falling first $first x $x y $y]
}

set rising  {}
set falling {}
set roots   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set cell [scan_cell $inst [$inst findITerm SI]]
  } elseif {[string match *_scan_mux [$inst getName]]} {
    set flop [$block findInst [string range [$inst getName] 0 end-9]]
    if {$flop eq "NULL"} {
      utl::error FLW 985 "top_scan_stitch: no flip-flop for [$inst getName]"
    }
    set cell [scan_cell $flop [$inst findITerm B1]]
  } else {
    continue
  }
  if {[dict get $cell falling]} {
    lappend falling $cell
  } else {
    lappend rising $cell
  }
  if {[dict get $cell root] ni $roots} { lappend roots [dict get $cell root] }
}
set total [llength $rising]
if {$total < $chains} {
  utl::error FLW 986 "top_scan_stitch: $total rising-edge scan cells for $chains segments"
}

# Segments take the core clock first, next to the partition, then the
# fabric clock and TCK, whose flops sit at the east end near the TAP.
set order_of_roots {}
foreach root {clk_core clk_fabric tck} {
  if {$root in $roots} { lappend order_of_roots $root }
}
foreach root $roots {
  if {$root ni $order_of_roots} { lappend order_of_roots $root }
}

# ============================================================================
# Segments
# ============================================================================

# Rising-edge cells are cut into equal strips from west to east, and the
# strips go to the chains in the west-to-east order of their partition
# pins, so each segment starts near its partition.
set rising [lsort -real -index 0 [lmap cell $rising {list [dict get $cell x] $cell}]]
set rising [lmap item $rising {lindex $item 1}]
set starts [lsort -real -index 2 $starts]

proc scan_distance {cell x y} {
  expr {abs([dict get $cell x] - $x) + abs([dict get $cell y] - $y)}
}

# Inside its strip a segment runs clock by clock, each clock's cells in a
# nearest-neighbour walk from where the segment stands.
proc scan_walk {cells x y} {
  set path {}
  while {[llength $cells] > 0} {
    set best 0
    set best_distance [scan_distance [lindex $cells 0] $x $y]
    for {set i 1} {$i < [llength $cells]} {incr i} {
      set d [scan_distance [lindex $cells $i] $x $y]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set cell [lindex $cells $best]
    lappend path $cell
    set cells [lreplace $cells $best $best]
    set x [dict get $cell x]
    set y [dict get $cell y]
  }
  return $path
}

# Each segment ends on a core flip-flop beside its scan_out pin, so that the
# output keeps its 40% budget at speed. These flip-flops are taken out
# before the strips are cut, and each segment steps to its own at the end.
set ends [dict create]
foreach start $starts {
  set chain [lindex $start 0]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 993 "top_scan_stitch: no scan_out\[$chain\]"
  }
  set box [$out_port getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  for {set i 0} {$i < [llength $rising]} {incr i} {
    set cell [lindex $rising $i]
    if {[dict get $cell root] ne "clk_core" || [dict get $cell first]} continue
    set distance [scan_distance $cell $pin_x $pin_y]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  if {$best < 0} {
    utl::error FLW 994 "top_scan_stitch: no core flip-flop left to end segment $chain"
  }
  dict set ends $chain [lindex $rising $best]
  set rising [lreplace $rising $best $best]
}
set total [llength $rising]

set paths [dict create]
set exits [dict create]
set slot 0
foreach start $starts {
  lassign $start chain exit_pin x y
  set first [expr {$slot * $total / $chains}]
  set last  [expr {($slot + 1) * $total / $chains - 1}]
  incr slot
  set strip [lrange $rising $first $last]

  set path {}
  foreach root $order_of_roots {
    set cells {}
    foreach cell $strip {
      if {[dict get $cell root] eq $root} { lappend cells $cell }
    }
    set part [scan_walk $cells $x $y]
    if {[llength $part] > 0} {
      set x [dict get [lindex $part end] x]
      set y [dict get [lindex $part end] y]
    }
    lappend path {*}$part
  }
  dict set paths $chain $path
  dict set exits $chain $exit_pin
}

# No run of one clock may end on the first stage of a synchronizer: the
# lockup latch or the segment's last flip-flop after it would give the
# first stage a second load beside its second stage. Such a cell trades
# places with the nearest earlier cell of its run. scan_fix_ends does that
# in one path and returns the index of a run end that it could not mend (a
# run of first stages alone), or -1.
proc scan_fix_ends {path_name} {
  upvar $path_name path
  for {set end 0} {$end < [llength $path]} {incr end} {
    set cell [lindex $path $end]
    if {![dict get $cell first]} continue
    if {$end + 1 < [llength $path] &&
        [dict get [lindex $path [expr {$end + 1}]] root] eq [dict get $cell root]} continue
    set swapped 0
    for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
      set other [lindex $path $i]
      if {[dict get $other root] ne [dict get $cell root]} break
      if {![dict get $other first]} {
        set path [lreplace $path $i $i $cell]
        set path [lreplace $path $end $end $other]
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      return $end
    }
  }
  return -1
}

# A run of first stages alone takes a cell of the same clock that is no
# first stage from the nearest segment whose run of that clock keeps
# another such cell, and gives it the first stage in exchange, so that the
# segment lengths stay as they were. Both segments are then mended again.
set chain_order [dict keys $paths]
for {set index 0} {$index < [llength $chain_order]} {incr index} {
  set chain [lindex $chain_order $index]
  set path [dict get $paths $chain]
  set tries 0
  while {[set end [scan_fix_ends path]] >= 0} {
    set cell [lindex $path $end]
    set root [dict get $cell root]
    set donor ""
    for {set step 1} {$step < [llength $chain_order] && $donor eq ""} {incr step} {
      foreach other_index [list [expr {$index - $step}] [expr {$index + $step}]] {
        if {$other_index < 0 || $other_index >= [llength $chain_order]} continue
        set other_chain [lindex $chain_order $other_index]
        set free {}
        set other_path [dict get $paths $other_chain]
        for {set i 0} {$i < [llength $other_path]} {incr i} {
          set other [lindex $other_path $i]
          if {[dict get $other root] eq $root && ![dict get $other first]} { lappend free $i }
        }
        if {[llength $free] >= 2} {
          set donor $other_chain
          set donor_index [lindex $free 0]
          break
        }
      }
    }
    if {$donor eq "" || [incr tries] > 4} {
      utl::error FLW 987 "top_scan_stitch: a $root run of segment $chain can only end on a synchronizer's first stage"
    }
    set donor_path [dict get $paths $donor]
    set given [lindex $donor_path $donor_index]
    set path [lreplace $path $end $end $given]
    set donor_path [lreplace $donor_path $donor_index $donor_index $cell]
    if {[scan_fix_ends donor_path] >= 0} {
      utl::error FLW 987 "top_scan_stitch: segment $donor cannot take a first stage of $root from segment $chain"
    }
    dict set paths $donor $donor_path
    utl::info FLW 997 "top_scan_stitch: [[dict get $cell inst] getName] of segment $chain trades places with [[dict get $given inst] getName] of segment $donor"
  }
  dict set paths $chain $path
}

set segments [dict create]
foreach chain $chain_order {
  set path [dict get $paths $chain]
  lappend path [dict get $ends $chain]
  dict set segments $chain [list [dict get $exits $chain] $path]
}

# A falling-edge flop right behind a lockup latch would race with it, and
# one at the end of a clock's run would need a lockup latch of the opposite
# phase. Each therefore goes between two rising-edge cells of its own clock,
# in the segment that holds most of them. It samples its predecessor half a
# period later and holds the same bit, so it adds no shift cycle and the
# segment lengths count only rising-edge cells.
foreach cell $falling {
  set root [dict get $cell root]
  set best_chain -1
  set best_count 0
  dict for {chain segment} $segments {
    set count 0
    foreach other [lindex $segment 1] {
      if {[dict get $other root] eq $root && ![dict get $other falling]} { incr count }
    }
    if {$count > $best_count} {
      set best_chain $chain
      set best_count $count
    }
  }
  set placed 0
  if {$best_chain >= 0} {
    lassign [dict get $segments $best_chain] exit_pin path
    for {set i 0} {$i < [llength $path] - 1} {incr i} {
      set here [lindex $path $i]
      set next [lindex $path [expr {$i + 1}]]
      if {[dict get $here root] eq $root && ![dict get $here falling] &&
          [dict get $next root] eq $root && ![dict get $next falling]} {
        dict set segments $best_chain [list $exit_pin [linsert $path [expr {$i + 1}] $cell]]
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    utl::error FLW 988 "top_scan_stitch: no two neighbouring rising-edge $root cells to take [[dict get $cell inst] getName]"
  }
}

# ============================================================================
# Stitch
# ============================================================================

proc scan_lockup_latch {db block name launch data_net} {
  regexp {_ASAP7_75t_(\w+)$} [[[dict get $launch inst] getMaster] getName] -> vt
  set master [$db findMaster DLLx1_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 989 "top_scan_stitch: DLLx1_ASAP7_75t_$vt is not loaded"
  }
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect [dict get $launch clock]
  [$latch findITerm D]   connect $data_net
  return $latch
}

proc scan_remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} return
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next [[$driver findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        return
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# the scan_en branch that repair buffers (top_prefloorplan.tcl)
set scan_enable_net [$block findNet scan_en_tree]
if {$scan_enable_net eq "NULL"} {
  utl::error FLW 995 "top_scan_stitch: no scan_en_tree net"
}

set latches 0
set lengths {}
dict for {chain segment} $segments {
  lassign $segment exit_pin path

  # partition scan_out, left open in the RTL
  set net [$exit_pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_part"]
    $exit_pin connect $net
  } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    utl::error FLW 990 "top_scan_stitch: [[$exit_pin getInst] getName] scan_out already drives net [$net getName]"
  }

  # A DLLx1 on the launching flop's clock holds the bit for half a period
  # at every change of clock.
  set count 0
  set previous ""
  foreach cell $path {
    if {$previous ne "" && [dict get $cell root] ne [dict get $previous root]} {
      set latch [scan_lockup_latch $db $block "scan_lockup_${chain}_$count" $previous $net]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${count}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation [dict get $previous x] [dict get $previous y]
      $latch setPlacementStatus PLACED
      incr count
      incr latches
    }
    set pin [dict get $cell pin]
    $pin disconnect
    $pin connect $net
    set net [dict get $cell qn]
    set previous $cell
  }

  # The RTL ties scan_out low. The pin leaves its tie net, and the tie and
  # any port buffer left without loads go.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 991 "top_scan_stitch: no scan_out\[$chain\]"
  }
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    scan_remove_unloaded $tie_net
  }
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $out_port connect $out_net

  # A flip-flop drives every scan output, through a gate at the pin.
  # A lockup latch here would launch at the falling edge and leave the
  # output too little of the at-speed period for its 40% budget outside.
  # The segment's last flip-flop may have no reset, so scan_en gates the
  # output, which stays low outside shift instead of unknown after reset.
  set buffer [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm B] connect $scan_enable_net
  [$buffer findITerm Y] connect $out_net
  set box  [$out_port getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  set length 0
  foreach cell $path {
    if {![dict get $cell falling]} { incr length }
  }
  lappend lengths $length
}

utl::info FLW 992 [format "top_scan_stitch: %d rising- and %d falling-edge scan cells in %d segments of %d to %d, %d lockup latches at clock changes" \
  $total [llength $falling] $chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latches]

# supplies of the new latches
global_connect
