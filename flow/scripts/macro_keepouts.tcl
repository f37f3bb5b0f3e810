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
