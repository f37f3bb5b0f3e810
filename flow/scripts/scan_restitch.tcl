# ----------------------------------------------------------------------------
# scan_restitch.tcl : partition scan chains reordered by clock leaf
# ----------------------------------------------------------------------------
# Chains stitched by placement alone join flip-flops of different clock
# leaves, which the built tree clocks up to 100 ps apart, and every such
# step needs hold buffers. Once the tree exists the chains are stitched
# again with the flip-flops of one leaf net in a row. The leaves follow the
# placement order of the first stitch (west to east strips), so chain
# lengths, ends and lockup latches stay as they were.

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ============================================================================
# Scan cells by clock leaf
# ============================================================================

# {flop scan_pin qn_net clock_net x y}
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set flop $inst
    set scan_pin [$inst findITerm SI]
  } elseif {[string match *_scan_mux [$inst getName]]} {
    set flop [$block findInst [string range [$inst getName] 0 end-9]]
    set scan_pin [$inst findITerm B1]
  } else {
    continue
  }
  lassign [$flop getLocation] x y
  lappend cells [list $flop $scan_pin [[$flop findITerm QN] getNet] [[$flop findITerm CLK] getNet] $x $y]
}
set total [llength $cells]
if {$total < $chains} {
  utl::error FLW 975 "scan_restitch: $total scan cells for $chains chains"
}

set leaves [dict create]
foreach cell $cells {
  dict lappend leaves [[lindex $cell 3] getName] $cell
}

# leaves in order of their mean x
set ranked {}
dict for {name members} $leaves {
  set sum 0
  foreach cell $members { set sum [expr {$sum + [lindex $cell 4]}] }
  lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
}
set order {}
foreach item [lsort -real -index 0 $ranked] {
  lappend order {*}[lindex $item 1]
}

# ============================================================================
# Stitch
# ============================================================================

for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set latch   [$block findInst "scan_lockup_$chain"]
  if {$in_port eq "NULL" || $latch eq "NULL"} {
    utl::error FLW 976 "scan_restitch: chain $chain has no scan_in port or lockup latch"
  }

  # inside its strip the chain climbs leaf by leaf, by each leaf's mean y
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set strip [dict create]
  foreach cell [lrange $order $first $last] {
    dict lappend strip [[lindex $cell 3] getName] $cell
  }
  set climbs {}
  dict for {name members} $strip {
    set sum 0
    foreach cell $members { set sum [expr {$sum + [lindex $cell 5]}] }
    lappend climbs [list [expr {double($sum) / [llength $members]}] $members]
  }
  set path {}
  foreach item [lsort -real -index 0 $climbs] {
    lappend path {*}[lsort -integer -index 4 [lindex $item 1]]
  }

  # the chain starts behind its scan_in port buffer where scan_stitch.tcl
  # put one
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  if {$in_buffer ne "NULL"} {
    set net [[$in_buffer findITerm Y] getNet]
  } else {
    set net [$in_port getNet]
  }
  foreach cell $path {
    lassign $cell flop scan_pin q_net
    $scan_pin disconnect
    $scan_pin connect $net
    set net $q_net
  }

  # the lockup latch follows the chain's new last flip-flop
  set last_flop [lindex [lindex $path end] 0]
  [$latch findITerm D] disconnect
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] disconnect
  [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
  lassign [$last_flop getLocation] x y
  $latch setLocation $x $y
}

utl::info FLW 977 "scan_restitch: $total scan cells on [dict size $leaves] clock leaves in $chains chains"
