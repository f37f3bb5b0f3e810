# ----------------------------------------------------------------------------
# scan_trace.tcl : chain description traced from a stitched database
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target. SCAN_TRACE_ODB names the database, or
# a Verilog netlist (top module SCAN_TRACE_TOP) for the test cases.
# SCAN_TRACE_EDIT may list Tcl files that are sourced on the loaded design
# before the trace, such as a stitch script on a database placed without
# it. At the top, SCAN_TRACE_PART_CHAINS names the partition's own chain
# description. The result goes to scan_chains.txt in the level's reports,
# or to SCAN_TRACE_REPORT, and SCAN_TRACE_VERILOG may name a netlist to
# write from the traced design.

proc trace_fail {message} {
  puts "scan_trace: $message"
  puts "SCAN TRACE FAIL"
  exit 1
}

set report [file join $::env(REPORTS_DIR) scan_chains.txt]
if {[info exists ::env(SCAN_TRACE_REPORT)] && $::env(SCAN_TRACE_REPORT) ne ""} {
  set report $::env(SCAN_TRACE_REPORT)
}
file delete -force $report

# ============================================================================
# Design
# ============================================================================

if {![info exists ::env(SCAN_TRACE_ODB)] || $::env(SCAN_TRACE_ODB) eq ""} {
  trace_fail "SCAN_TRACE_ODB is not set"
}
set source_file $::env(SCAN_TRACE_ODB)
if {![file exists $source_file]} {
  trace_fail "no database $source_file"
}

# The trace needs connectivity alone. An edit script gets the slow views
# loaded, as it would in its hook.
set edits {}
if {[info exists ::env(SCAN_TRACE_EDIT)]} {
  set edits $::env(SCAN_TRACE_EDIT)
}
if {[llength $edits] > 0} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![file exists $lib]} { trace_fail "no Liberty view $lib" }
    read_liberty $lib
  }
}

if {[file extension $source_file] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
  read_verilog $source_file
  link_design $::env(SCAN_TRACE_TOP)
} else {
  read_db $source_file
}
set block [ord::get_db_block]

foreach script $edits {
  if {![file exists $script]} { trace_fail "no edit script $script" }
  puts "scan_trace: sourcing $script"
  if {[catch {source $script} message]} {
    trace_fail "$script stopped: $message"
  }
}

# ============================================================================
# Cell classes
# ============================================================================

# Storage cells carry the parity of the half period at which they act, with
# rising edges at even and falling edges at odd half periods. A flip-flop
# acts at its capture edge and a latch at the edge that opens it.
proc cell_class {master} {
  switch -regexp -- $master {
    {^SDFH}          { return {flop 0} }
    {^SDFL}          { return {flop 1} }
    {^DFFASRHQN}     { return {flop 0} }
    {^DLL}           { return {latch 1} }
    {^DHL}           { return {latch 0} }
    {^(INV|CKINV)}   { return {inverter 0} }
    {^(BUF|HB|CKBUF)} { return {buffer 0} }
    {^ICG}           { return {gate 0} }
    {^AND2}          { return {and 0} }
  }
  return {other 0}
}

# An AND gate passes the chain only where its B input is scan_en, through
# buffers at most.
proc scan_enable_gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {[$bterm getName] eq "scan_en"}] }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        if {![regexp {^(BUF|HB|CKBUF)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set next [[[$driver getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Every load of a partition scan output must carry scan data alone: a scan
# input (a flip-flop's SI, or B1 of its scan multiplexer), a lockup latch,
# a buffer or inverter whose own loads pass this test, an AND gate that
# scan_en gates, or a scan output port. The top's timing constraints give
# these paths two core periods in the at-speed modes, where scan_en is
# held at 0; this is the structural half of that argument. Returns the
# first other load, or an empty string.
proc scan_only_loads {net {depth 0}} {
  if {$depth > 16} { return "[$net getName] (more than 16 stages)" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT" && ![string match {scan_out*} [$bterm getName]]} {
      return "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    lassign [cell_class $master] class
    switch $class {
      flop {
        if {$pin ne "SI"} { return "$name/$pin ($master)" }
      }
      latch {
        if {$pin ne "D"} { return "$name/$pin ($master)" }
        set bad [scan_only_loads [[$inst findITerm Q] getNet] [expr {$depth + 1}]]
        if {$bad ne ""} { return $bad }
      }
      inverter -
      buffer {
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} { return "$name/$pin ($master)" }
        set bad [scan_only_loads [$out getNet] [expr {$depth + 1}]]
        if {$bad ne ""} { return $bad }
      }
      and {
        if {$pin ne "A" || ![scan_enable_gated [$inst findITerm B]]} { return "$name/$pin ($master)" }
      }
      default {
        if {!([string match {*_scan_mux} $name] && $pin eq "B1")} { return "$name/$pin ($master)" }
      }
    }
  }
  return ""
}

# Clock root and inversion count of a clock pin, through buffers, inverters
# and clock gates. Results are kept per clock net.
set clock_cache [dict create]

proc clock_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return [list "" 0] }
  set key [$net getName]
  if {[dict exists $::clock_cache $key]} { return [dict get $::clock_cache $key] }

  set result [list "" 0]
  set inversions 0
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] $inversions] }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      lassign [cell_class [[$inst getMaster] getName]] kind
      switch $kind {
        inverter { incr inversions; set next [[$inst findITerm A] getNet] }
        buffer   { set next [[$inst findITerm A] getNet] }
        gate     { set next [[$inst findITerm CLK] getNet] }
      }
    }
    set net $next
  }
  dict set ::clock_cache $key $result
  return $result
}

# ============================================================================
# Partition chains
# ============================================================================

set part_chains [dict create]
if {[info exists ::env(SCAN_TRACE_PART_CHAINS)] && $::env(SCAN_TRACE_PART_CHAINS) ne ""} {
  set path $::env(SCAN_TRACE_PART_CHAINS)
  if {![file exists $path]} { trace_fail "no partition chain description $path" }
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^chain\s+(\d+)\s+(\d+)\s+(\d+)$} $line -> index length inversions]} {
      close $channel
      trace_fail "$path line $number not understood: $line"
    }
    dict set part_chains $index [list $length $inversions]
  }
  close $channel
}

# ============================================================================
# Trace
# ============================================================================

# Each chain is walked back from scan_out through the driver of every net:
# a flip-flop's QN leads to its SI, or to B1 of its scan multiplexer, a
# latch's Q to its D, a buffer's output to its input, and a partition's
# scan_out bit to the same scan_in bit. The walk must end at scan_in of the
# same index.
proc trace_chain {block index} {
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} { return [list error "the level has no scan_out\[$index\]"] }
  set net      [$out_port getNet]
  set from     "scan_out\[$index\]"
  set elements {}
  set seen     {}
  while {1} {
    if {$net eq "NULL"} {
      return [list error "is broken: $from is unconnected"]
    }
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [list pin $iterm] }
    }
    if {[llength $drivers] != 1} {
      return [list error "is broken: net [$net getName] at $from has [llength $drivers] drivers"]
    }
    lassign [lindex $drivers 0] kind object

    if {$kind eq "port"} {
      if {[$object getName] ne "scan_in\[$index\]"} {
        return [list error "starts at [$object getName], not at scan_in\[$index\]"]
      }
      return [list ok [lreverse $elements]]
    }

    set inst   [$object getInst]
    set name   [$inst getName]
    set master [$inst getMaster]
    set pin    [[$object getMTerm] getName]
    if {[dict exists $seen $name]} {
      return [list error "loops through $name"]
    }
    dict set seen $name 1

    # partition: its own chain of the same index
    if {[$master getType] eq "BLOCK"} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
        return [list error "is broken: $from is driven by $name/$pin, not by a scan output"]
      }
      if {![dict exists $::part_chains $bit]} {
        return [list error "passes $name/scan_out\[$bit\], and the partition chain description has no chain $bit"]
      }
      set bad [scan_only_loads $net]
      if {$bad ne ""} {
        return [list error "passes $name/scan_out\[$bit\], which also reaches $bad, not a scan input"]
      }
      lassign [dict get $::part_chains $bit] length inversions
      lappend elements [list partition $name 0 $name $length $inversions]
      set from "$name/scan_in\[$bit\]"
      set net  [[$inst findITerm "scan_in\[$bit\]"] getNet]
      continue
    }

    lassign [cell_class [$master getName]] class parity
    switch $class {
      flop {
        if {$pin ne "QN"} {
          return [list error "is broken: $from is driven by $name/$pin, not by QN"]
        }
        lassign [clock_of [$inst findITerm CLK]] root clock_inversions
        if {$root eq ""} { return [list error "passes $name, whose clock comes from no clock port"] }
        lappend elements [list flop $name [expr {($parity + $clock_inversions) % 2}] $root 1 1]
        if {[string match SDF* [$master getName]]} {
          set scan_pin [$inst findITerm SI]
        } else {
          set mux [$block findInst "${name}_scan_mux"]
          if {$mux eq "NULL" || [[$inst findITerm D] getNet] ne [[$mux findITerm Y] getNet]} {
            return [list error "passes $name, which has no scan multiplexer ${name}_scan_mux"]
          }
          set scan_pin [$mux findITerm B1]
        }
        set from "[[$scan_pin getInst] getName]/[[$scan_pin getMTerm] getName]"
        set net  [$scan_pin getNet]
      }
      latch {
        lassign [clock_of [$inst findITerm CLK]] root clock_inversions
        if {$root eq ""} { return [list error "passes $name, whose clock comes from no clock port"] }
        lappend elements [list latch $name [expr {($parity + $clock_inversions) % 2}] $root 0 0]
        set from "$name/D"
        set net  [[$inst findITerm D] getNet]
      }
      inverter -
      buffer {
        lappend elements [list $class $name 0 "" 0 [expr {$class eq "inverter"}]]
        set from "$name/A"
        set net  [[$inst findITerm A] getNet]
      }
      and {
        if {![scan_enable_gated [$inst findITerm B]]} {
          return [list error "is broken: $name ([$master getName]) is not gated by scan_en"]
        }
        lappend elements [list buffer $name 0 "" 0 0]
        set from "$name/A"
        set net  [[$inst findITerm A] getNet]
      }
      default {
        if {[llength $elements] == 0} {
          return [list error "does not reach scan_out\[$index\], which $name ([$master getName]) drives"]
        }
        return [list error "is broken: $from is driven by $name ([$master getName]), not by a scan cell"]
      }
    }
  }
}

# ============================================================================
# Shift timing
# ============================================================================

# The tester changes scan_in at a falling edge, half period -1. Data reaches
# a flip-flop's output at its next capture edge, and passes a latch at once
# when it arrives at the edge that opens it, or at that edge otherwise.
# Data that arrives exactly at an element's capture or closing edge is taken
# one period later when both share a clock root, since the tree holds them
# together, and is a race otherwise. A partition chain captures at a rising
# edge and ends in its own lockup latch, half a period after its last
# flip-flop. The chain length is the number of rising edges that a bit
# waits, so a falling-edge flip-flop right behind a rising-edge one of its
# own clock adds none.
proc chain_timing {elements} {
  set time   -1
  set source "scan_in"
  foreach element $elements {
    lassign $element kind name parity root length
    switch $kind {
      flop {
        if {($time - $parity) % 2 == 0} {
          if {$root ne $source} {
            return [list error "$name ($root) captures at the edge at which $source changes its scan input, a race"]
          }
          incr time 2
        } else {
          incr time 1
        }
        set source $root
      }
      latch {
        if {($time - $parity) % 2 != 0} {
          if {$root ne $source} {
            return [list error "lockup latch $name ($root) closes at the edge at which $source changes its input, a race"]
          }
          incr time 1
        }
        set source $root
      }
      partition {
        if {$time % 2 == 0} {
          return [list error "$name captures at the edge at which $source changes its scan input, a race"]
        }
        incr time [expr {2 * $length}]
        set source $name
      }
    }
  }
  if {$time < 0} {
    return [list error "holds no flip-flop"]
  }
  return [list ok [expr {$time / 2 + 1}]]
}

# ============================================================================
# Chains
# ============================================================================

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  trace_fail "[$block getName] has no scan_in port"
}

set lines  {}
set errors {}
set on_chain [dict create]
for {set index 0} {$index < $chains} {incr index} {
  lassign [trace_chain $block $index] status result
  if {$status ne "ok"} {
    lappend errors "chain $index $result"
    continue
  }
  set elements $result

  lassign [chain_timing $elements] status length
  if {$status ne "ok"} {
    lappend errors "chain $index: $length"
    continue
  }

  set counts [dict create flop 0 latch 0 buffer 0 inverter 0 partition 0]
  set inversions 0
  foreach element $elements {
    lassign $element kind name parity root size inverts
    dict incr counts $kind
    incr inversions $inverts
    if {$kind ne "flop"} continue
    if {[dict exists $on_chain $name]} {
      lappend errors "chain $index shares $name with chain [dict get $on_chain $name]"
    }
    dict set on_chain $name $index
  }
  lappend lines "chain $index $length $inversions"
  puts [format "scan_trace: chain %2d  length %5d  inversions %5d  flops %5d  latches %2d  buffers %2d  inverters %2d  partitions %d" \
    $index $length $inversions [dict get $counts flop] [dict get $counts latch] [dict get $counts buffer] \
    [dict get $counts inverter] [dict get $counts partition]]
}

# Every flip-flop of the level must lie on a chain. Flip-flops of a broken
# chain are not counted again.
set off_chain {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
if {[llength $errors] == 0 && [llength $off_chain] > 0} {
  lappend errors "[llength $off_chain] flip-flops lie on no chain, first [lindex $off_chain 0]"
}

if {[llength $errors] > 0} {
  foreach error $errors { puts "scan_trace: $error" }
  puts "SCAN TRACE FAIL"
  exit 1
}

# ============================================================================
# Chain description
# ============================================================================

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "# Written by flow/scripts/scan_trace.tcl from $source_file"
puts $channel "# chain index length inversions"
puts $channel [join $lines "\n"]
close $channel
puts "scan_trace: $chains chains written to $report"

if {[info exists ::env(SCAN_TRACE_VERILOG)] && $::env(SCAN_TRACE_VERILOG) ne ""} {
  file mkdir [file dirname $::env(SCAN_TRACE_VERILOG)]
  write_verilog $::env(SCAN_TRACE_VERILOG)
  puts "scan_trace: netlist written to $::env(SCAN_TRACE_VERILOG)"
}
puts "SCAN TRACE PASS"
