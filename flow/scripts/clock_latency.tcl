# ----------------------------------------------------------------------------
# clock_latency.tcl : clock arrival at every sink of one database
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target after the tree. CHECK_ODB names the
# database and CHECK_SPEF, where given, its extraction (else placement
# estimates). Both corners are loaded: the late arrival is the slow corner's
# and the early one the fast corner's. The sinks are grouped as
#   registers   clock pins of flip-flops and latches of this level, by clock
#   macros      clock pins of the SRAM macros
#   partitions  clock pins of hardened partition instances
# and each group's count, least, mean and greatest arrival are printed in ps,
# with the pins at both ends. Registers are grouped by their clocks; a
# register clocked on a falling edge may read the half period as well. Prints
# CLOCK ERROR and exits 2 when the level has no register clock pin.

foreach name {CHECK_ODB LSU_SDC SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK ERROR: $name is not set"
    exit 2
  }
}

set ::env(CHECK_TREE) 1
source $::env(LSU_FLOW)/scripts/check_session.tcl
set_propagated_clock [all_clocks]
report_checks -path_delay max > /dev/null

set groups [dict create macros {} partitions {}]
set block [ord::get_db_block]
set register_groups {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set group "registers:[join $clocks +]"
  if {[lsearch -exact $register_groups $group] < 0} {
    lappend register_groups $group
  }
  dict lappend groups $group $pin
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set kind [expr {[string match "fake*" [$master getName]] ? "macros" : "partitions"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && ![string match -nocase "clk*" [$mterm getName]]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend groups $kind [get_pins [$inst getName]/[$mterm getName]]
  }
}

proc summary {label pins prop} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $prop]
    if {$value eq "" || [string is double -strict $value] == 0} {
      continue
    }
    lappend values [list $value [get_full_name $pin]]
  }
  if {[llength $values] == 0} {
    return [format "%-10s %-5s no clocked pin" $label $prop]
  }
  set values [lsort -real -index 0 $values]
  set sum 0.0
  foreach v $values { set sum [expr {$sum + [lindex $v 0]}] }
  lassign [lindex $values 0] least least_pin
  lassign [lindex $values end] most most_pin
  return [format "CLOCK %-22s %-16s count %6d  least %7.1f  mean %7.1f  greatest %7.1f  spread %6.1f  (%s .. %s)" \
    $label $prop [llength $values] $least [expr {$sum / [llength $values]}] $most [expr {$most - $least}] \
    $least_pin $most_pin]
}

puts "database $::env(CHECK_ODB)"
if {[llength $register_groups] == 0} {
  puts "CLOCK ERROR: no register clock pin"
  exit 2
}
foreach group [list {*}[lsort $register_groups] macros partitions] {
  set pins [dict get $groups $group]
  if {[llength $pins] == 0} {
    continue
  }
  puts [summary $group $pins arrival_max_rise]
  puts [summary $group $pins arrival_min_rise]
}
report_clock_skew -digits 1
