# ----------------------------------------------------------------------------
# top_macros.tcl : partition row and macro column of the top
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set row_h    [expr {round(0.270 * $dbu)}]
set gap      [expr {round($::env(PARTITION_GAP) * $dbu)}]
set channel  [expr {round($::env(MACRO_CHANNEL) * $dbu)}]

# A partition's pins stand on its own M3 and M5 tracks (pitches 0.036 and
# 0.048 um from its origin). Its origin goes on a multiple of 0.432 um from
# the die's, which is also a multiple of the site width, so that those pins
# fall on the top's tracks: at 139.914 um the router found no access point
# on u_part1's M3 pins (DRT-0073). The memory macros' corners go on the same
# grid, which puts an M4 track through the middle of each of their pins.
set track_step [expr {round(0.432 * $dbu)}]

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc place_fixed {block inst x y} {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 951 [format "top_macros: %s at %.3f %.3f" [$inst getName] \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# ============================================================================
# Find the blocks
# ============================================================================

set partitions {}
set buffers    {}
set cache      {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    lsu_part {
      if {![regexp {(\d+)} [$inst getName] -> index]} {
        utl::error FLW 952 "top_macros: partition [$inst getName] has no number"
      }
      lappend partitions [list $index $inst]
    }
    fakeregfile_128x64 {
      regexp {(\d+)} [$inst getName] -> index
      lappend buffers [list $index $inst]
    }
    fakeram_256x128 {
      lappend cache $inst
    }
  }
}
if {[llength $partitions] != 4 || [llength $buffers] != 4 || [llength $cache] != 1} {
  utl::error FLW 953 "top_macros: expected 4 partitions, 4 store buffer macros and 1 descriptor cache"
}
set partitions [lsort -integer -index 0 $partitions]
set buffers    [lsort -integer -index 0 $buffers]

# ============================================================================
# Partition row
# ============================================================================

# P0 to P3 stand west to east along the north edge of the core, all in R0
# so that their ports face the band in the south.
set x [snap_down [$core xMin] 0 $track_step]
foreach item $partitions {
  set inst   [lindex $item 1]
  set master [$inst getMaster]
  set y [snap_down [expr {[$core yMax] - [$master getHeight]}] [$core yMin] $row_h]
  place_fixed $block $inst $x $y
  set row_bottom $y
  set x [snap_down [expr {$x + [$master getWidth] + $gap}] 0 $track_step]
}
set column_x $x

# ============================================================================
# Macro column east of P3
# ============================================================================

# The descriptor cache stands at the top of the column, pins facing P3
# across the channel. The store buffer macros stand two by two at the
# band's east end, below the partitions' south edge, so no macro stands in
# the band beneath a partition.
set master [$cache getMaster]
set y [snap_down [expr {[$core yMax] - [$master getHeight]}] 0 $track_step]
place_fixed $block $cache $column_x $y

set master [[lindex [lindex $buffers 0] 1] getMaster]
set pitch_x [snap_down [expr {[$master getWidth] + $channel}] 0 $track_step]
set pitch_y [snap_down [expr {[$master getHeight] + $channel}] 0 $track_step]
set base_x  [snap_down [expr {[$core xMax] - $pitch_x - [$master getWidth]}] 0 $track_step]
set base_y  [snap_down [expr {$row_bottom - $channel - 2 * $pitch_y}] 0 $track_step]
set index 0
foreach item $buffers {
  set inst [lindex $item 1]
  set column [expr {$index % 2}]
  set level  [expr {1 - $index / 2}]
  place_fixed $block $inst [expr {$base_x + $column * $pitch_x}] [expr {$base_y + $level * $pitch_y}]
  incr index
}
