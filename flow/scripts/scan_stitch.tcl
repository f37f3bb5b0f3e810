# ----------------------------------------------------------------------------
# scan_stitch.tcl : partition scan chains in placement order
# ----------------------------------------------------------------------------
# Equal chains, one per scan_in bit. The partition has one clock, so no
# chain changes clock inside it. Each chain ends in a DLLx1 lockup latch
# ahead of its scan_out pin, because the next flop lies across the
# partition boundary on another branch of the top's tree.

set db     [ord::get_db]
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ============================================================================
# Scan cells
# ============================================================================

# The scan input of an SDF flop is SI. A flop with an asynchronous reset
# took a multiplexer in the swap, whose B1 is its scan input.
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lassign [$inst getLocation] x y
    lappend cells [list $inst [$inst findITerm SI] [[$inst findITerm QN] getNet] $x $y]
  } elseif {[string match *_scan_mux [$inst getName]]} {
    set flop [$block findInst [string range [$inst getName] 0 end-9]]
    lassign [$flop getLocation] x y
    lappend cells [list $flop [$inst findITerm B1] [[$flop findITerm QN] getNet] $x $y]
  }
}
set total [llength $cells]
if {$total < $chains} {
  utl::error FLW 971 "scan_stitch: $total scan cells for $chains chains"
}

# ============================================================================
# Order
# ============================================================================

# Chains take equal slices of the flops sorted west to east. Inside its
# slice a chain climbs the western half from the south edge and comes back
# down the eastern half, so both of its ends lie near the south-edge pins.
set cells [lsort -integer -index 3 $cells]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set slice [lrange $cells $first $last]
  set half  [expr {[llength $slice] / 2}]
  set up    [lsort -integer -index 4 [lrange $slice 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 4 [lrange $slice $half end]]
  lappend order [concat $up $down]
}

# ============================================================================
# Stitch
# ============================================================================

set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# a port buffer beside its pin, inside the core
proc scan_port_buffer_place {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    utl::error FLW 979 "scan_stitch: [$bterm getName] has no placed pin"
  }
  set master [$inst getMaster]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 972 "scan_stitch: no scan_in or scan_out bit $chain"
  }

  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    $in_port connect $net
  }
  foreach cell [lindex $order $chain] {
    lassign $cell flop scan_pin q_net
    $scan_pin disconnect
    $scan_pin connect $net
    set net $q_net
  }

  # The RTL ties scan_out low. The pin leaves its tie net, a tie left
  # without loads goes, and the lockup latch drives the pin.
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $tie_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $out_port connect $out_net

  set last [lindex [lindex [lindex $order $chain] end] 0]
  regexp {_ASAP7_75t_(\w+)$} [[$last getMaster] getName] -> vt
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] "scan_lockup_$chain"]
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm D]   connect $net
  [$latch findITerm Q]   connect $out_net
  lassign [$last getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  # Port buffers at both pins, as the flow gives every other port: the
  # ports were unread or tied when the flow buffered ports, and without
  # them the outside driver charged the chain's first wire (sign-off run 2
  # found all nine scan ports unbuffered; the second ECO round added
  # buffers beside the logic, where their port wires broke the slew limit).
  set in_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  set in_net    [$in_port getNet]
  set head_net  [odb::dbNet_create $block "scan_chain_${chain}_head"]
  foreach iterm [$in_net getITerms] {
    $iterm disconnect
    $iterm connect $head_net
  }
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $head_net
  scan_port_buffer_place $in_buffer $in_port

  set out_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set tail_net   [odb::dbNet_create $block "scan_chain_${chain}_tail"]
  [$latch findITerm Q] disconnect
  [$latch findITerm Q] connect $tail_net
  [$out_buffer findITerm A] connect $tail_net
  [$out_buffer findITerm Y] connect $out_net
  scan_port_buffer_place $out_buffer $out_port
}

utl::info FLW 973 "scan_stitch: $total scan cells in $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}]"
