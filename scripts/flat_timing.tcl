# ----------------------------------------------------------------------------
# flat_timing.tcl : flat setup and hold across both levels
# ----------------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set mode      [setting FLAT_MODE func]
set corner    [setting FLAT_CORNER slow]
set design    [setting FLAT_DESIGN lsu_top]
set part      [setting FLAT_PART lsu_part]
set instances [setting FLAT_INSTANCES {u_part0 u_part1 u_part2 u_part3}]
set reports   [setting FLAT_REPORTS build/flat]
set tag       "FLAT $mode $corner"

# A problem that leaves the numbers readable is collected and fails the run
# at the end. One that leaves nothing to time stops the run at once.
set problems {}

proc stop {reason} {
  puts "$::tag FAIL: $reason"
  exit 1
}

proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    stop $message
  }
  return $text
}

set started [clock seconds]
sta::set_thread_count 1
file mkdir $reports
set report [file join $reports ${mode}_${corner}.rpt]

if {$mode ni {func shift capture bist}} {
  stop "unknown mode '$mode'"
}
if {$corner ni {slow fast}} {
  stop "unknown corner '$corner'"
}

# ============================================================================
# Inputs
# ============================================================================

set macro_dir [setting FLAT_MACRO_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms/asap7/lib/NLDM]]
set macros    {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set libraries [setting FLAT_LIBS]
foreach macro $macros {
  lappend libraries [file join $macro_dir $macro.lib]
}
if {[llength $libraries] == [llength $macros]} {
  stop "FLAT_LIBS names no cell library for the $corner corner"
}

set netlist      [setting FLAT_NETLIST build/flow/results/asap7/lsu_top/base/6_final.v]
set spef         [setting FLAT_SPEF build/flow/results/asap7/lsu_top/base/6_final.spef]
set sdc          [setting FLAT_SDC flow/sdc/lsu_top.sdc]
set part_netlist ""
set part_spef    ""
if {[llength $instances]} {
  set part_netlist [setting FLAT_PART_NETLIST build/flow/results/asap7/lsu_part/base/6_final.v]
  set part_spef    [setting FLAT_PART_SPEF build/flow/results/asap7/lsu_part/base/6_final.spef]
}

foreach file [concat $libraries [list $netlist $sdc] $part_netlist] {
  if {![file readable $file]} {
    stop "missing file $file"
  }
}
# Without an extraction the run still reports, so that a placed netlist can
# be looked at, but it cannot pass.
foreach file [concat [list $spef] $part_spef] {
  if {![file readable $file]} {
    lappend problems "missing file $file"
  }
}

# ============================================================================
# Libraries and netlists
# ============================================================================

captured {
  foreach library $libraries {
    read_liberty $library
  }
}
# The partition's Liberty view would stand in for its netlist.
if {[llength [get_lib_cells -quiet */$part]]} {
  stop "a Liberty view of $part is loaded, which would hide its netlist"
}

# A later module definition silently replaces an earlier one, so the
# partition's netlist is read last. A stub of the partition in the top's
# netlist, where it is a macro, is named here because it would otherwise
# have shadowed the real module.
set netlist_text [captured {
  read_verilog $netlist
}]
if {$part_netlist ne ""} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set stubs [regexp -all -line "^\\s*module\\s+\\\\?$part\\s*\\(" $text]
  unset text
  if {$stubs} {
    puts "$tag: $netlist declares module $part $stubs time(s); the partition netlist replaces it"
  }
  append netlist_text [captured {
    read_verilog $part_netlist
  }]
}

set link_text [captured {
  link_design $design
}]
puts -nonewline $netlist_text$link_text
puts "$tag: $design linked ([elapsed] s)"

# ============================================================================
# Linked hierarchy
# ============================================================================

# Physical-only cells (taps, fill) have no Liberty view and link as black
# boxes with no pins. A black box with connections is a cell that did not
# link. Any other message, such as a port that the partition lacks, fails.
foreach line [split $netlist_text$link_text \n] {
  if {[regexp {^(Warning|Error)} $line] && ![regexp {module \S+ not found\. Creating black box} $line]} {
    stop "netlist: $line"
  }
}
set physical 0
foreach module [lsort -unique [regexp -all -inline -line {module (\S+) not found} $link_text]] {
  if {[string match "module *" $module]} {
    continue
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $module"] {
    if {[llength [get_pins -quiet -of_objects $cell]]} {
      stop "[get_full_name $cell] ($module) has no Liberty view or module"
    }
    incr physical
  }
}
puts "$tag: $physical physical-only instances linked as empty black boxes"

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    stop "$design has no instance $instance"
  }
  set reference [get_property $cell ref_name]
  if {$reference ne $part || ![get_property $cell is_hierarchical]} {
    stop "$instance links to $reference, not to the $part netlist"
  }
  set leaves [llength [get_cells -quiet $instance/*]]
  if {$leaves == 0} {
    stop "$instance links to an empty $part"
  }
  puts "$tag: $instance linked to $part with $leaves instances"
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

# Each partition's extraction joins the top's at the partition pins. Read
# again, the top's alone would come apart from them, so each is read once.
if {[file readable $spef]} {
  captured {
    read_spef $spef
  }
}
if {[file readable $part_spef]} {
  foreach instance $instances {
    captured {
      read_spef -path $instance $part_spef
    }
  }
}

puts "$tag: extraction read ([elapsed] s)"

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set sdc_text [captured {
  read_sdc $sdc
}]
puts -nonewline $sdc_text
foreach line [split $sdc_text \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend problems "constraints: $line"
  }
}
set_propagated_clock [all_clocks]

# The top's SDC derates only its own macros. The partition's register file
# has a typical view only, so it keeps the 10% that its own SDC gives it.
foreach macro $macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# A driver that reaches no pin has no wire to annotate: a clock tree's dummy
# load, whose output the tree leaves open, or an unread input port. Every
# other unannotated driver fails the run.
proc driver_load_count {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    # an open pin gives no net, or a null handle
    if {[llength $net] != 1 || $net eq "NULL"} {
      return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1 || $net eq "NULL"} {
      return 0
    }
    return [llength [get_pins -quiet -of_objects $net]]
  }
  # a name that can't be found counts as a driver with loads
  return -1
}

set annotation [captured {
  report_parasitic_annotation -report_unannotated
}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "parasitic annotation report not understood: [string range $annotation 0 400]"
}
set listed {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend listed $name
  }
}
if {[llength $listed] != $unannotated} {
  stop "parasitic annotation report lists [llength $listed] unannotated drivers, not $unannotated"
}
set open_drivers 0
set loaded {}
foreach name $listed {
  if {[driver_load_count $name] == 0} {
    incr open_drivers
  } else {
    lappend loaded $name
  }
}
puts "$tag: $unannotated unannotated drivers, $open_drivers of them with no load"
if {[llength $loaded] || $partial} {
  lappend problems "[llength $loaded] unannotated and $partial partially annotated drivers (first: [lrange $loaded 0 4])"
}

# ============================================================================
# Slack
# ============================================================================

set setup_wns   [worst_slack -max]
set setup_tns   [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns    [worst_slack -min]
set hold_tns    [total_negative_slack -min]
set hold_count  [sta::endpoint_violation_count min]

foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value]} {
    stop "slack not computed ($value)"
  }
}

puts "$tag: slack computed ([elapsed] s)"
puts [format "%s setup WNS %.2f TNS %.2f failing %d hold WNS %.2f TNS %.2f failing %d (ps)" \
  $tag $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]

if {$setup_wns < 0} {
  lappend problems [format "setup WNS %.2f ps at %d endpoints" $setup_wns $setup_count]
}
if {$hold_wns < 0} {
  lappend problems [format "hold WNS %.2f ps at %d endpoints" $hold_wns $hold_count]
}

# ============================================================================
# Path reports
# ============================================================================

set channel [open $report w]
puts $channel "$tag: $design from $netlist"
foreach instance $instances {
  puts $channel "$tag: $instance from $part_netlist with $part_spef"
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts $channel "$tag: port budgets referenced to [lindex [split $name ,] 1]"
  puts "$tag: port budgets referenced to [lindex [split $name ,] 1]"
}
close $channel

set paths [setting FLAT_PATHS 5]
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count $paths -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance} -digits 2 >> $report
}
puts "$tag: worst paths reported ([elapsed] s)"

# ============================================================================
# Boundary crossings
# ============================================================================

# Into and out of the partitions, or through the ports for a partition
# timed alone.
if {[llength $instances]} {
  set crossing_in  {}
  set crossing_out {}
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      switch [get_property $pin direction] {
        input  { lappend crossing_in  $pin }
        output { lappend crossing_out $pin }
      }
    }
  }
} else {
  set crossing_in  [all_inputs -no_clocks]
  set crossing_out [all_outputs]
}

# The paths are written in the format that the report above set.
foreach {direction pins} [list into $crossing_in out_of $crossing_out] {
  foreach delay {max min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 3 -sort_by_slack]
    set worst($delay) none
    if {[llength $ends]} {
      set worst($delay) [format %.2f [get_property [lindex $ends 0] slack]]
    }
    set channel [open $report a]
    puts $channel "\nBoundary crossing $direction, $delay delay\n"
    close $channel
    sta::redirect_file_append_begin $report
    sta::report_path_ends $ends
    sta::redirect_file_end
  }
  puts "$tag boundary $direction setup $worst(max) hold $worst(min) (ps)"
}
puts "$tag: paths in $report ([elapsed] s)"

# ============================================================================
# Verdict
# ============================================================================

if {[llength $problems]} {
  puts "$tag FAIL: [join $problems {; }]"
  exit 1
}
puts "$tag PASS"
exit 0
