# ----------------------------------------------------------------------------
# port_buffer_place.tcl : port buffers moved beside their pins
# ----------------------------------------------------------------------------
# Timing-driven placement pulls a port's buffer towards the port's loads, up
# to 140 um from its pin, and the outside driver then charges that wire: 110
# to 130 ps at wb_ready with a 150 to 210 ps slew. Each buffer goes to its
# pin, and detailed placement legalises it there. Repair buffers the long
# net on the far side, which a strong cell drives.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst isFixed]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    continue
  }
  set master [$inst getMaster]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}

utl::info FLW 990 "port_buffer_place: $moved port buffers moved to their pins"
