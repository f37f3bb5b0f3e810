# ----------------------------------------------------------------------------
# top_prefloorplan.tcl : scan swap and die size of the top
# ----------------------------------------------------------------------------

source $::env(LSU_FLOW)/scripts/scan_swap.tcl

# ============================================================================
# Scan enable branches
# ============================================================================

# The TAP's flip-flops with an asynchronous reset took a scan multiplexer in
# the swap, and one of them is the falling-edge TDO flip-flop. In shift its
# scan_en path has half a shift period less the 40% input budget, about
# 0.7 ns, where every other scan_en load has a full period. Repair buffers
# the net of about 10,000 loads as a deep tree, so these multiplexers get a
# branch of their own: the pin drives exactly two buffers, one for them and
# one for the rest of the tree. Neither buffer nor the pin's net is changed
# by repair, which buffers each branch as a net of its own.
set db           [ord::get_db]
set block        [ord::get_db_block]
set enable_net   [[$block findBTerm scan_en] getNet]
set tree_net     [odb::dbNet_create $block scan_en_tree]
set tap_net      [odb::dbNet_create $block scan_en_tap]
set tree_buffer  [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_en_tree_buffer]
set tap_buffer   [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] scan_en_tap_buffer]

set tap_loads 0
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  set pin  [[$iterm getMTerm] getName]
  $iterm disconnect
  if {([string match *_scan_mux [$inst getName]] && $pin eq "B2") || [$inst getName] eq "scan_en_inverter"} {
    $iterm connect $tap_net
    incr tap_loads
  } else {
    $iterm connect $tree_net
  }
}
[$tree_buffer findITerm A] connect $enable_net
[$tree_buffer findITerm Y] connect $tree_net
[$tap_buffer findITerm A]  connect $enable_net
[$tap_buffer findITerm Y]  connect $tap_net
foreach object [list $tree_buffer $tap_buffer $enable_net] {
  $object setDoNotTouch 1
}
utl::info FLW 933 "top_prefloorplan: scan_en drives $tap_loads TAP loads on a branch of their own"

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
