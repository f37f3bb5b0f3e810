# ----------------------------------------------------------------------------
# pin_strap_cut.tcl : supply straps cut over macro pin columns
# ----------------------------------------------------------------------------
# A register file's signal pins stand in one M4 column along its west edge.
# Where an M5 strap of the core grid runs within reach of that column, with
# its vias to the macro's M4 rails beside the pins, the router finds no way
# out of some pins (DRT-0255 on staging macro 2). The strap is cut for the
# macro's height there. Every macro keeps its supply through the straps
# further inside it.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(0.5 * $dbu)}]
set layer [$tech findLayer M5]

# ============================================================================
# Pin columns
# ============================================================================

set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set x0 ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      set x0 [$box xMin]
      set x1 [$box xMax]
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
  }
  if {$x0 eq ""} continue
  set macro [$inst getBBox]
  lappend columns [list [$inst getName] [expr {$x0 - $reach}] [expr {$x1 + $reach}] [$macro yMin] [$macro yMax]]
}

# ============================================================================
# Cut
# ============================================================================

set cuts 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box getTechLayer] ne $layer} continue
      foreach column $columns {
        lassign $column name cx0 cx1 cy0 cy1
        if {[$box xMax] < $cx0 || [$box xMin] > $cx1} continue
        if {[$box yMax] < $cy0 || [$box yMin] > $cy1} continue

        # The pieces below and above the macro stay, unless shorter than a
        # micron: such a stub between a north macro and the core edge meets
        # no via and failed the final report's connectivity check
        # (PSM-0069, run part-route-2).
        set bx0 [$box xMin]
        set bx1 [$box xMax]
        set by0 [$box yMin]
        set by1 [$box yMax]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        if {$cy0 - $by0 >= $dbu} {
          odb::dbSBox_create $swire $layer $bx0 $by0 $bx1 $cy0 $shape
        }
        if {$by1 - $cy1 >= $dbu} {
          odb::dbSBox_create $swire $layer $bx0 $cy1 $bx1 $by1 $shape
        }
        incr cuts
        utl::info FLW 941 "pin_strap_cut: [$net getName] M5 strap at x [expr {$bx0 / double($dbu)}] cut over the pin column of $name"
        break
      }
    }
  }
}

# vias from a cut strap to the macro's rails, now without their strap
set vias 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      foreach column $columns {
        lassign $column name cx0 cx1 cy0 cy1
        if {[$box xMax] < $cx0 || [$box xMin] > $cx1} continue
        if {[$box yMax] <= $cy0 || [$box yMin] >= $cy1} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {$via eq "NULL"} continue
        if {[$via getTopLayer] eq $layer || [[$via getBottomLayer] getName] eq "M5"} {
          odb::dbSBox_destroy $box
          incr vias
        }
        break
      }
    }
  }
}

utl::info FLW 942 "pin_strap_cut: $cuts M5 straps cut and $vias vias removed over macro pin columns"
