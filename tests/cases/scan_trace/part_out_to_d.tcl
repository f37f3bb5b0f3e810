# ----------------------------------------------------------------------------
# part_out_to_d.tcl : a partition scan output also drives a functional input
# ----------------------------------------------------------------------------
# Sourced on the top database ahead of the scan trace, which must then fail:
# the D input of one top flip-flop is moved onto the net of u_part0's
# scan_out[0], in memory only.

set block [ord::get_db_block]
set part  [$block findInst u_part0]
if {$part eq "NULL"} {
  error "part_out_to_d: no instance u_part0"
}
set net [[$part findITerm "scan_out\[0\]"] getNet]
if {$net eq "NULL"} {
  error "part_out_to_d: u_part0/scan_out\[0\] is unconnected"
}
set names {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm D] getNet] ne "NULL"} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "part_out_to_d: no flip-flop with a connected D"
}
set victim [lindex [lsort $names] 0]
set pin [[$block findInst $victim] findITerm D]
$pin disconnect
$pin connect $net
puts "part_out_to_d: D of $victim moved onto [$net getName]"
