# ----------------------------------------------------------------------------
# tie_merge.tcl : one tie cell for each macro's constant pins
# ----------------------------------------------------------------------------
# The flow gives every constant input its own tie cell beside the pin. A
# register file's 64 write-mask pins are tied high, so 64 tie cells stood in
# the channel by its pin column, and the router found no way to some of the
# macro's pins (DRT-0255). The ties of one macro and one value become a
# single cell driving one net along the pin column.

set block [ord::get_db_block]

set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} continue
  set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$out eq ""} continue
  set net [$out getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue

  # only ties whose every load is one macro's pin
  set macro [[lindex $loads 0] getInst]
  if {![[$macro getMaster] isBlock]} continue
  set same 1
  foreach load $loads {
    if {[$load getInst] ne $macro} { set same 0 }
  }
  if {!$same} continue
  dict lappend groups "[$macro getName] $master" [list $inst $net $loads]
}

set removed 0
dict for {key ties} $groups {
  if {[llength $ties] < 2} continue
  lassign [lindex $ties 0] keep keep_net
  set x 0
  set y 0
  set count 0
  foreach tie [lrange $ties 1 end] {
    lassign $tie inst net loads
    foreach load $loads {
      $load disconnect
      $load connect $keep_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  foreach load [$keep_net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found px py
    if {$found} {
      incr x $px
      incr y $py
      incr count
    }
  }
  if {$count > 0} {
    $keep setLocation [expr {$x / $count}] [expr {$y / $count}]
    $keep setPlacementStatus PLACED
  }
}

utl::info FLW 951 "tie_merge: $removed tie cells removed, [dict size $groups] macro pin groups on one tie each"
