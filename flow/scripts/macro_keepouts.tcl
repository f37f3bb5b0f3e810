# ----------------------------------------------------------------------------
# macro_keepouts.tcl : placement keep-outs around every block
# ----------------------------------------------------------------------------

# The rows are cut around each block as well, but global placement pays no
# heed to missing rows, so the keep-out is also a hard placement blockage.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set halo_x  [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y  [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set count   0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  incr count
}
utl::info FLW 961 "macro_keepouts: $count keep-outs of $::env(MACRO_ROWS_HALO_X) by $::env(MACRO_ROWS_HALO_Y) um"

# CHANNEL_KEEPOUT_MASTER names a block whose copies stand side by side (the
# top's partitions). The channel between two neighbours carries only
# routing: a cell placed there reaches the band through the channel, and one
# channel reaches the next only across a partition, which offers no
# horizontal layer below M7 (partitions route to M6, the top to M7, and M7
# runs north-south). Run top-route-5 placed port registers and buffers in
# the channels, and its global routing spent 25 extra iterations moving
# 8,700 such crossings. Each channel takes a hard placement blockage over
# the neighbours' common height.
if {[info exists ::env(CHANNEL_KEEPOUT_MASTER)] && $::env(CHANNEL_KEEPOUT_MASTER) ne ""} {
  set row_blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CHANNEL_KEEPOUT_MASTER)} {
      lappend row_blocks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set row_blocks [lsort -integer -index 0 $row_blocks]
  set channel_boxes {}
  set channels 0
  for {set i 1} {$i < [llength $row_blocks]} {incr i} {
    set left  [[lindex $row_blocks [expr {$i - 1}] 1] getBBox]
    set right [[lindex $row_blocks $i 1] getBBox]
    set y0 [expr {max([$left yMin], [$right yMin])}]
    set y1 [expr {min([$left yMax], [$right yMax])}]
    if {[$right xMin] > [$left xMax] && $y1 > $y0} {
      odb::dbBlockage_create $block [$left xMax] $y0 [$right xMin] $y1
      lappend channel_boxes [list [$left xMax] $y0 [$right xMin] $y1]
      incr channels
    }
  }

  # The rows go too, so that no tap cell stands in a channel: the
  # legaliser's row check fails on a fixed cell under a hard blockage.
  set cut_rows 0
  foreach box $channel_boxes {
    lassign $box cx0 cy0 cx1 cy1
    foreach row [$block getRows] {
      set bbox [$row getBBox]
      if {[$bbox yMax] <= $cy0 || [$bbox yMin] >= $cy1 || [$bbox xMax] <= $cx0 || [$bbox xMin] >= $cx1} {
        continue
      }
      set site    [$row getSite]
      set width   [$site getWidth]
      lassign [$row getOrigin] rx ry
      set name    [$row getName]
      set orient  [$row getOrient]
      set spacing [$row getSpacing]
      set right_x [expr {$rx + (($cx1 - $rx + $width - 1) / $width) * $width}]
      set left_n  [expr {($cx0 - $rx) / $width}]
      set right_n [expr {([$bbox xMax] - $right_x) / $width}]
      odb::dbRow_destroy $row
      if {$left_n > 0} {
        odb::dbRow_create $block ${name}_w $site $rx $ry $orient HORIZONTAL $left_n $spacing
      }
      if {$right_n > 0} {
        odb::dbRow_create $block ${name}_e $site $right_x $ry $orient HORIZONTAL $right_n $spacing
      }
      incr cut_rows
    }
  }
  utl::info FLW 962 "macro_keepouts: $channels channels between $::env(CHANNEL_KEEPOUT_MASTER) copies kept free of cells ($cut_rows rows cut)"
}
