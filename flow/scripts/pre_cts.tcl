# ----------------------------------------------------------------------------
# pre_cts.tcl : clock wire model and gate copies ahead of the tree
# ----------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um, well above the 19 ohm/um of
# M5 where the trunks run, and the tree builder then stacks buffers.
set_wire_rc -clock -layer M5

source $::env(LSU_FLOW)/scripts/icg_clone.tcl

# the level's own step ahead of the tree, where it has one
if {[info exists ::env(CTS_LEVEL_TCL)] && $::env(CTS_LEVEL_TCL) ne ""} {
  set ::env(CTS_LEVEL_STEP) detach
  source $::env(CTS_LEVEL_TCL)
}

# Trees on the clock ports' nets only. A gate copy then drives its few
# flip-flops with no tree of its own: the builder had put two buffer levels
# (50 ps) under each copy, so the copies' clock ran about 100 ps ahead of
# their flip-flops and of the mean arrival that port budgets count from.
set block     [ord::get_db_block]
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne "NULL"} {
      lappend root_nets [$net getName]
    }
  }
}
if {[llength $root_nets] == 0} {
  utl::error FLW 969 "pre_cts: no clock port nets found"
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lsort -unique $root_nets]}"
utl::info FLW 968 "pre_cts: trees on [lsort -unique $root_nets] only"
