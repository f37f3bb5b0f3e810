# ----------------------------------------------------------------------------
# unhook_si.tcl : one scan input left open in memory
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "unhook_si: no connected scan input"
}
set victim [lindex [lsort $names] 0]
[[$block findInst $victim] findITerm SI] disconnect
puts "unhook_si: SI of $victim disconnected"
