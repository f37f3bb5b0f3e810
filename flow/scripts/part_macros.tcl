# ----------------------------------------------------------------------------
# part_macros.tcl : staging and pending-element macros on the north edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Find the macros
# ============================================================================

set staging {}
set pending {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[string match $::env(STAGE_MACRO_PATTERN) $name]} {
    if {![regexp {(\d+)} $name -> index]} {
      utl::error FLW 921 "part_macros: no byte index in staging macro $name"
    }
    lappend staging [list $index $inst]
  } elseif {[string match $::env(PENDING_MACRO_PATTERN) $name]} {
    lappend pending $inst
  } else {
    utl::error FLW 922 "part_macros: macro $name is neither staging nor pending"
  }
}
set staging [lsort -integer -index 0 $staging]
if {[llength $staging] != 4 || [llength $pending] != 1} {
  utl::error FLW 923 "part_macros: expected 4 staging macros and 1 pending macro, found [llength $staging] and [llength $pending]"
}

# ============================================================================
# Target positions
# ============================================================================

# Each staging macro stands over the mean position of the return-data pins of
# its eight byte lanes, and the pending-element macro over the command pins.
proc pin_mean_x {block pattern} {
  set sum 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    set sum [expr {$sum + $x}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 924 "part_macros: no placed pin matches $pattern"
  }
  return [expr {$sum / $count}]
}

set targets {}
foreach item $staging {
  lassign $item byte_group inst
  set sum 0
  for {set bit [expr {64 * $byte_group}]} {$bit < 64 * $byte_group + 64} {incr bit} {
    lassign [[$block findBTerm "ret_data\[$bit\]"] getFirstPinLocation] found x y
    set sum [expr {$sum + $x}]
  }
  lappend targets [list $inst [expr {$sum / 64}]]
}
lappend targets [list [lindex $pending 0] [pin_mean_x $block cmd_*]]

# ============================================================================
# Placement
# ============================================================================

# Macros keep R0, so their pins face west, and stand flush with the core's
# north edge. Each keeps a channel of at least pin_channel to its west
# neighbour for the pin escape.
set pin_channel [expr {round(6.0 * $dbu)}]
# Each macro's corner goes on a multiple of 0.432 um, so that an M4 track
# runs through the middle of every pin and an M3 and an M5 track cross the
# pin column. At 152.63 um the M4 tracks grazed the pins' edges and the
# router found no way into the pins of four macros (DRT-0255).
set track_step  [expr {round(0.432 * $dbu)}]
set west_limit  [$core xMin]
foreach item $targets {
  lassign $item inst center
  set master [$inst getMaster]
  set width  [$master getWidth]
  set x [expr {round($center - $width / 2.0)}]
  set x [expr {max($x, $west_limit + $pin_channel)}]
  set x [expr {min($x, [$core xMax] - $width)}]
  set x [expr {(($x + $track_step - 1) / $track_step) * $track_step}]
  set y [expr {(([$core yMax] - [$master getHeight]) / $track_step) * $track_step}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set west_limit [expr {$x + $width}]
  utl::info FLW 925 "part_macros: [$inst getName] at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
}
