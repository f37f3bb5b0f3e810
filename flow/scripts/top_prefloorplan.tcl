# ----------------------------------------------------------------------------
# top_prefloorplan.tcl : scan swap and die size of the top
# ----------------------------------------------------------------------------

source $::env(LSU_FLOW)/scripts/scan_swap.tcl

# ============================================================================
# Die from the partition outline
# ============================================================================

# Width: margin, four partitions with three gaps, a gap to the macro
# column, the column of two store buffer macros with their pin channels,
# margin. Height is half the width, and the width grows when the band
# beneath the partitions would be under its minimum.
set partition [[ord::get_db] findMaster lsu_part]
set buffer    [[ord::get_db] findMaster fakeregfile_128x64]
set cache     [[ord::get_db] findMaster fakeram_256x128]
if {$partition eq "NULL" || $buffer eq "NULL" || $cache eq "NULL"} {
  utl::error FLW 931 "top_prefloorplan: partition or macro views are not loaded"
}
set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
set margin  $::env(CORE_MARGIN)
set gap     $::env(PARTITION_GAP)
set channel $::env(MACRO_CHANNEL)
set part_w  [expr {[$partition getWidth]  / double($dbu)}]
set part_h  [expr {[$partition getHeight] / double($dbu)}]
set column  [expr {max(2 * ([$buffer getWidth] / double($dbu) + $channel), [$cache getWidth] / double($dbu) + $channel)}]

set width   [expr {2 * $margin + 4 * $part_w + 3 * $gap + $gap + $column}]
set width   [expr {max($width, 2 * (2 * $margin + $part_h + $::env(BAND_MIN_HEIGHT)))}]

# snap to the site width and twice the row height
set site_w  0.054
set row_h   0.270
set width   [expr {ceil($width / $site_w) * $site_w}]
set height  [expr {ceil($width / 2.0 / (2 * $row_h)) * 2 * $row_h}]

set ::env(DIE_AREA)  [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

utl::info FLW 932 [format "top_prefloorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, band %.1f um" \
  $width $height $part_w $part_h [expr {$height - 2 * $margin - $part_h}]]
