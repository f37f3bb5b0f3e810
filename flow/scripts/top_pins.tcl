# ----------------------------------------------------------------------------
# top_pins.tcl : top pins in the shader core's order
# ----------------------------------------------------------------------------
# South edge, west to east: byte lanes 0 to 15, the narrow signals of the
# four wide interfaces with clk_core at the middle of the edge, then byte
# lanes 16 to 31. Byte lane b holds opi_data, l1r_data, l1q_wdata and
# wb_data bits 8b+7 to 8b, each bus in that order, then l1q_wmask[b].
# East edge, south to north: resets, register port, TAP, test and scan.

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# South edge order
# ============================================================================

set wide_buses {opi_data l1r_data l1q_wdata wb_data}

proc lane_pins {buses first last} {
  set pins {}
  for {set lane $first} {$lane <= $last} {incr lane} {
    foreach bus $buses {
      for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend pins "$bus\[$bit\]"
      }
    }
    lappend pins "l1q_wmask\[$lane\]"
  }
  return $pins
}

set narrow {}
foreach prefix {opi_ l1q_ l1r_ wb_} {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ${prefix}* $name]} continue
    if {[regexp {^(\w+)\[\d+\]$} $name -> bus] && ($bus in $wide_buses || $bus eq "l1q_wmask")} continue
    lappend group $name
  }
  lappend narrow {*}[lsort -dictionary $group]
}

set west  [lane_pins $wide_buses 0 15]
set east  [lane_pins $wide_buses 16 31]
set total [expr {[llength $west] + [llength $narrow] + [llength $east] + 1}]
set split [expr {$total / 2 - [llength $west]}]
set south [concat $west [lrange $narrow 0 [expr {$split - 1}]] clk_core \
                        [lrange $narrow $split end] $east]

# ============================================================================
# East edge order
# ============================================================================

set east_edge {rst_core_n rst_fabric_n clk_fabric}
set register_port {}
set scan_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match ahb_* $name]} { lappend register_port $name }
  if {[string match scan_* $name]} { lappend scan_ports $name }
}
lappend east_edge {*}[lsort -dictionary $register_port] tck trst_n tms tdi tdo test_mode
lappend east_edge {*}[lsort -dictionary $scan_ports]

# every signal pin exactly once
set placed [concat $south $east_edge]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 941 "top_pins: port [$bterm getName] has no place in the pin order"
  }
}
foreach name $placed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 942 "top_pins: port $name is missing"
  }
}

# ============================================================================
# Placement
# ============================================================================

# Even spacing along each edge, less one core margin at each end, with
# alternating layers: M5 and M7 on the south edge, M4 and M6 on the east.
set margin $::env(CORE_MARGIN)
set x_low  [expr {[$die xMin] / double($dbu) + $margin}]
set x_high [expr {[$die xMax] / double($dbu) - $margin}]
set y_low  [expr {[$die yMin] / double($dbu) + $margin}]
set y_high [expr {[$die yMax] / double($dbu) - $margin}]

set step [expr {($x_high - $x_low) / [llength $south]}]
set y    [expr {[$die yMin] / double($dbu)}]
set index 0
foreach name $south {
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M5 -location [list [expr {$x_low + ($index + 0.5) * $step}] $y] \
      -pin_size {0.024 0.300} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M7 -location [list [expr {$x_low + ($index + 0.5) * $step}] $y] \
      -pin_size {0.032 0.300} -force_to_die_boundary
  }
  incr index
}
utl::info FLW 943 [format "top_pins: %d pins on the south edge, %.3f um apart" [llength $south] $step]

set step [expr {($y_high - $y_low) / [llength $east_edge]}]
set x    [expr {[$die xMax] / double($dbu)}]
set index 0
foreach name $east_edge {
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M4 -location [list $x [expr {$y_low + ($index + 0.5) * $step}]] \
      -pin_size {0.300 0.024} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M6 -location [list $x [expr {$y_low + ($index + 0.5) * $step}]] \
      -pin_size {0.300 0.032} -force_to_die_boundary
  }
  incr index
}
utl::info FLW 944 [format "top_pins: %d pins on the east edge, %.3f um apart" [llength $east_edge] $step]
