# ----------------------------------------------------------------------------
# layout_image.tcl : small placement picture of a database
# ----------------------------------------------------------------------------
# Run without the GUI, with IMAGE_ODB, IMAGE_FILE and IMAGE_WIDTH (pixels)
# set, and QT_QPA_PLATFORM=offscreen.

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# The display controls have no effect without the GUI, so the power grid
# is dropped from this session's copy to leave cells, blocks and pins in
# view. The database is never written back.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                       [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
