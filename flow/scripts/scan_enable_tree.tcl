# ----------------------------------------------------------------------------
# scan_enable_tree.tcl : scan enable split into placed regions
# ----------------------------------------------------------------------------
# Repair buffers a net of 11,000 loads as one chain along its Steiner tree.
# On the top's scan_en branch that chain had 60 buffers and 5.4 ns, and the
# partitions' scan_en pins at its end missed the shift budget by 311 ps
# after the tree (run top-route-3). The loads are split by location into a
# grid of regions, each driven by a buffer at its loads' centre, so that
# repair buffers one short trunk and many small nets.

set block  [ord::get_db_block]
set db     [ord::get_db]
set net    [$block findNet $::env(SCAN_ENABLE_NET)]
if {$net eq "NULL"} {
  utl::error FLW 1030 "scan_enable_tree: no net $::env(SCAN_ENABLE_NET)"
}
lassign $::env(SCAN_ENABLE_REGIONS) columns rows
set master [$db findMaster $::env(SCAN_ENABLE_CELL)]
set core   [$block getCoreArea]
set width  [expr {double([$core dx]) / $columns}]
set height [expr {double([$core dy]) / $rows}]

# Global placement has buffered the net already. Its buffers go, and the
# loads behind them are gathered.
set loads   {}
set removed 0
set pending [list $net]
while {[llength $pending] > 0} {
  set here    [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$here getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed
      if {$out_net ne "NULL"} {
        lappend pending $out_net
      }
    } else {
      lappend loads $iterm
    }
  }
  if {$here ne $net} {
    odb::dbNet_destroy $here
  }
}

# loads by region
set regions [dict create]
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $width)))}]
  set row    [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $height)))}]
  dict lappend regions "$column $row" [list $iterm $x $y]
}

# one buffer a region, at its loads' centre
set buffers 0
dict for {region members} $regions {
  lassign $region column row
  set sum_x 0
  set sum_y 0
  foreach load $members {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set name      "scan_en_region_${column}_${row}"
  set buffer    [odb::dbInst_create $block $master $name]
  set local_net [odb::dbNet_create $block "${name}_net"]
  foreach load $members {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $local_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $local_net
  set x [expr {min(max(int($sum_x / [llength $members]), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($sum_y / [llength $members]), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffers
}

utl::info FLW 1031 "scan_enable_tree: [$net getName], [llength $loads] loads, $removed buffers removed, split into $buffers regions of a $columns by $rows grid"
