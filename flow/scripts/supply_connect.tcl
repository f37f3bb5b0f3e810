# ----------------------------------------------------------------------------
# supply_connect.tcl : join new cells to the supply nets
# ----------------------------------------------------------------------------
# global_connect joins every cell's VDD and VSS pins to the grid's nets but
# leaves cells held from change (dont_touch) alone. The top's two scan_en
# branch buffers (top_prefloorplan.tcl) are held from synthesis on, so their
# supply pins stayed on no net through the final database of run
# top-route-6c, where the sign-off power run could not count their current.
# Held cells are released for the connection and held again. Used after
# detailed placement and ahead of the final report.

global_connect

set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    if {$net eq "NULL"} {
      utl::error FLW 1070 "supply_connect: no supply net for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch 1
    incr joined
  }
}
utl::info FLW 1071 "supply_connect: $joined supply pins of held cells joined to their nets"
