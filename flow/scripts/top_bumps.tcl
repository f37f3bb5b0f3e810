# ----------------------------------------------------------------------------
# top_bumps.tcl : bump feed points for the sign-off IR check
# ----------------------------------------------------------------------------

foreach name {BUMPS_ODB BUMPS_TOML} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "BUMPS ERROR: $name is not set"
    exit 2
  }
}
read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch 50.0
set pad   16.0

# ============================================================================
# M9 straps of each rail
# ============================================================================

set straps [dict create VDD {} VSS {}]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    puts "BUMPS ERROR: no net $rail"
    exit 2
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set strap [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($units)}}]
      lassign $strap x0 y0 x1 y1
      # M9 runs north-south, and the feeds are spread along y
      if {($x1 - $x0) > ($y1 - $y0)} {
        puts "BUMPS ERROR: $rail has an M9 strap wider than it is long at ($x0, $y0)"
        exit 2
      }
      dict lappend straps $rail $strap
    }
  }
  if {[llength [dict get $straps $rail]] == 0} {
    puts "BUMPS ERROR: $rail has no M9 strap"
    exit 2
  }
}

# ============================================================================
# Bump lattice
# ============================================================================

# One array at the bump pitch, centred on the die, with every pad inside the
# die. VDD and VSS take alternate sites as a checkerboard, which spreads
# each rail evenly both ways. Alternate rows or columns would leave 100 um
# between the rows or columns of one rail.
set die    [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($units)}]
set die_y0 [expr {[$die yMin] / double($units)}]
set width  [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
set columns [expr {int(floor(($width - $pad) / $pitch)) + 1}]
set rows    [expr {int(floor(($height - $pad) / $pitch)) + 1}]
if {$columns < 1 || $rows < 1 || $columns * $rows < 2} {
  puts [format "BUMPS ERROR: die %.3f x %.3f um holds fewer than two sites" $width $height]
  exit 2
}
set first_x [expr {$die_x0 + ($width - ($columns - 1) * $pitch) / 2.0}]
set first_y [expr {$die_y0 + ($height - ($rows - 1) * $pitch) / 2.0}]

# extent of the M9 grid
set all_straps [concat [dict get $straps VDD] [dict get $straps VSS]]
set grid_x0 [tcl::mathfunc::min {*}[lmap strap $all_straps {lindex $strap 0}]]
set grid_y0 [tcl::mathfunc::min {*}[lmap strap $all_straps {lindex $strap 1}]]
set grid_x1 [tcl::mathfunc::max {*}[lmap strap $all_straps {lindex $strap 2}]]
set grid_y1 [tcl::mathfunc::max {*}[lmap strap $all_straps {lindex $strap 3}]]

# ============================================================================
# Feed points
# ============================================================================

# A site whose pad reaches past the grid is left out, which fails the count
# below. Every other pad must cover a strap of its rail. Each strap whose
# centre line lies under the pad and which runs the pad's full height is
# fed at five points 3.75 um apart.
set points [dict create VDD {} VSS {}]
set sites  [dict create VDD {} VSS {}]
set feeds  [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set rail [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    if {$x - $pad / 2 < $grid_x0 || $x + $pad / 2 > $grid_x1 ||
        $y - $pad / 2 < $grid_y0 || $y + $pad / 2 > $grid_y1} continue

    set fed 0
    foreach strap [dict get $straps $rail] {
      lassign $strap x0 y0 x1 y1
      set across [expr {($x0 + $x1) / 2.0}]
      if {abs($across - $x) > $pad / 2} continue
      if {$y - $pad / 2 < $y0 || $y + $pad / 2 > $y1} continue
      incr fed
      foreach offset {-7.5 -3.75 0.0 3.75 7.5} {
        dict lappend points $rail [format {["M9", %.3f, %.3f]} $across [expr {$y + $offset}]]
      }
    }
    if {$fed == 0} {
      puts [format "BUMPS ERROR: site %d,%d at (%.3f, %.3f) has no %s strap under its pad" \
        $column $row $x $y $rail]
      exit 2
    }
    dict lappend sites $rail [list $x $y]
    dict incr feeds $rail $fed
  }
}

set placed [expr {[llength [dict get $sites VDD]] + [llength [dict get $sites VSS]]}]
if {$placed < $columns * $rows} {
  puts [format "BUMPS ERROR: the M9 grid (%.3f, %.3f) to (%.3f, %.3f) holds %d of %d lattice sites" \
    $grid_x0 $grid_y0 $grid_x1 $grid_y1 $placed [expr {$columns * $rows}]]
  exit 2
}

# ============================================================================
# Summary
# ============================================================================

puts [format "BUMPS: %d x %d sites at %.0f um, first at (%.3f, %.3f), VDD where column + row is even" \
  $columns $rows $pitch $first_x $first_y]
foreach rail {VDD VSS} {
  puts "BUMPS: $rail [llength [dict get $sites $rail]] bumps, [dict get $feeds $rail] strap feeds, on [llength [dict get $straps $rail]] straps"
}

# nearest neighbours, over every pair of sites
set everywhere [concat [lmap site [dict get $sites VDD] {list VDD {*}$site}] \
                       [lmap site [dict get $sites VSS] {list VSS {*}$site}]]
set distances [dict create same {} other {}]
for {set i 0} {$i < [llength $everywhere]} {incr i} {
  lassign [lindex $everywhere $i] rail x y
  for {set j [expr {$i + 1}]} {$j < [llength $everywhere]} {incr j} {
    lassign [lindex $everywhere $j] neighbour_rail neighbour_x neighbour_y
    dict lappend distances [expr {$rail eq $neighbour_rail ? "same" : "other"}] \
      [expr {hypot($x - $neighbour_x, $y - $neighbour_y)}]
  }
}
set nearest [lmap kind {same other} {
  set values [dict get $distances $kind]
  expr {[llength $values] ? [format "%.3f um" [tcl::mathfunc::min {*}$values]] : "none"}
}]
puts "BUMPS: nearest bumps [lindex $nearest 0] apart on one rail, [lindex $nearest 1] on different rails"

# ============================================================================
# Bump file
# ============================================================================

set file [open $::env(BUMPS_TOML) w]
puts $file "# Generated by flow/scripts/top_bumps.tcl (make top-bumps) from the top's grid."
puts $file [format "# One %.0f um bump array of %d x %d sites, VDD and VSS on alternate sites as a checkerboard." $pitch $columns $rows]
puts $file "# Each 16 um pad feeds the M9 straps of its rail under it at five points each."
puts $file ""
puts $file "\[power\]"
foreach rail {VDD VSS} {
  puts $file "sources.$rail = \[\n  [join [dict get $points $rail] ",\n  "],\n\]"
}
close $file
