# ----------------------------------------------------------------------------
# part_pins.tcl : partition pins on the south edge
# ----------------------------------------------------------------------------
# Pin order, west to east: byte lane b = 0 to 31 holds byte b of beat_data,
# ret_data, req_wdata and wb_data, then req_wmask[b]. clk_core sits between
# lanes 15 and 16. Every narrow port follows lane 31, grouped by interface.
# Staging macro m stores bytes 8m to 8m+7, so its lanes lie beneath it.

set block [ord::get_db_block]
set die   [$block getDieArea]

# ============================================================================
# Ordered pin list
# ============================================================================

set wide_buses  {beat_data ret_data req_wdata wb_data}
set narrow_groups {cmd_ beat_ sdq_ req_ ret_ wb_ err_ bist_ rst_ scan_ test_}

set narrow {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && ($bus in $wide_buses || $bus eq "req_wmask")} continue
  if {$name eq "clk_core"} continue
  set group [llength $narrow_groups]
  for {set i 0} {$i < [llength $narrow_groups]} {incr i} {
    if {[string match "[lindex $narrow_groups $i]*" $name]} { set group $i; break }
  }
  lappend narrow [list $group $name]
}
set narrow [lsort -dictionary -index 1 $narrow]
set narrow [lsort -integer -index 0 $narrow]

set order {}
for {set lane 0} {$lane < 32} {incr lane} {
  if {$lane == 16} { lappend order clk_core }
  foreach bus $wide_buses {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      lappend order "$bus\[$bit\]"
    }
  }
  lappend order "req_wmask\[$lane\]"
}
foreach item $narrow { lappend order [lindex $item 1] }

foreach name $order {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 911 "part_pins: port $name is missing"
  }
}

# ============================================================================
# Placement on M3 and M5
# ============================================================================

# Pins alternate between M3 and M5 at an even spacing over the edge, less
# one core margin at each end.
set dbu    [$block getDbUnitsPerMicron]
set x_low  [expr {[$die xMin] / double($dbu) + $::env(CORE_MARGIN)}]
set x_high [expr {[$die xMax] / double($dbu) - $::env(CORE_MARGIN)}]
set y_edge [expr {[$die yMin] / double($dbu)}]
set count  [llength $order]
set step   [expr {($x_high - $x_low) / $count}]

set index 0
foreach name $order {
  if {$index % 2 == 0} {
    set layer M3
    set size  {0.018 0.300}
  } else {
    set layer M5
    set size  {0.024 0.300}
  }
  set x [expr {$x_low + ($index + 0.5) * $step}]
  place_pin -pin_name $name -layer $layer -location [list $x $y_edge] \
    -pin_size $size -force_to_die_boundary
  incr index
}

utl::info FLW 912 "part_pins: $count pins on the south edge, [format %.3f $step] um apart"
