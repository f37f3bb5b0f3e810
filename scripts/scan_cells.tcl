# ----------------------------------------------------------------------------
# scan_cells.tcl : scan chain cell lists from a final database
# ----------------------------------------------------------------------------
# Run by openroad from scripts/testdoc.mk. SCAN_CELLS_ODB names the database
# and SCAN_CELLS_OUT the cell list to write. At the top, SCAN_CELLS_PART
# names the partition's cell list, whose chains are written out in place of
# each partition instance.

proc cells_fail {message} {
  puts "scan_cells: $message"
  puts "SCAN CELLS FAIL"
  exit 1
}

foreach name {SCAN_CELLS_ODB SCAN_CELLS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cells_fail "$name is not set"
  }
}
set output $::env(SCAN_CELLS_OUT)
file delete -force $output
file mkdir [file dirname $output]

# ============================================================================
# Partition cell lists
# ============================================================================

# chain index -> list of {position parity kind edge clock master instance}
set part_cells [dict create]
set part_summary ""
if {[info exists ::env(SCAN_CELLS_PART)] && $::env(SCAN_CELLS_PART) ne ""} {
  set path $::env(SCAN_CELLS_PART)
  if {![file exists $path]} { cells_fail "no partition cell list $path" }
  set channel [open $path]
  set summary_lines {}
  set chain -1
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^chain\s+(\d+)\s+(\d+)\s+(\d+)$} $line -> chain length inversions]} {
      lappend summary_lines "chain $chain $length $inversions"
      dict set part_cells $chain {}
    } elseif {[regexp {^end\s+(\d+)$} $line]} {
      set chain -1
    } elseif {$chain >= 0 && [regexp {^\s*(\d+)\s+([01])\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> \
                               position parity kind edge clock master name]} {
      dict lappend part_cells $chain [list $position $parity $kind $edge $clock $master $name]
    } else {
      close $channel
      cells_fail "$path line not understood: $line"
    }
  }
  close $channel
  if {[dict size $part_cells] == 0} { cells_fail "$path lists no chain" }

  # the trace reads the partition chains in its own summary form
  set part_summary [file join [file dirname $output] [file rootname [file tail $output]]_part_chains.txt]
  set channel [open $part_summary w]
  puts $channel [join $summary_lines "\n"]
  close $channel
}

# ============================================================================
# Trace
# ============================================================================

# The project's trace walks and checks every chain and writes its summary
# beside the cell list. Its procedures then give each chain's elements.
set ::env(SCAN_TRACE_ODB)         $::env(SCAN_CELLS_ODB)
set ::env(SCAN_TRACE_REPORT)      [file rootname $output]_chains.txt
set ::env(SCAN_TRACE_PART_CHAINS) $part_summary
set ::env(SCAN_TRACE_EDIT)        ""
set ::env(SCAN_TRACE_VERILOG)     ""
set ::env(REPORTS_DIR)            [file dirname $output]
source [file join [file dirname [file normalize [info script]]] .. flow scripts scan_trace.tcl]

# Shift position of every element: the number of rising edges a bit waits
# from scan_in until the element holds it, as chain_timing counts them for
# the chain up to that element. Elements ahead of the first flip-flop hold
# the bit at position 0.
proc element_positions {elements} {
  set positions {}
  for {set k 0} {$k < [llength $elements]} {incr k} {
    lassign [chain_timing [lrange $elements 0 $k]] status length
    if {$status eq "ok"} {
      lappend positions $length
    } elseif {$length eq "holds no flip-flop"} {
      lappend positions 0
    } else {
      cells_fail "chain timing stopped at element $k: $length"
    }
  }
  return $positions
}

# ============================================================================
# Cell list
# ============================================================================

set lines [list "# Written by scripts/scan_cells.tcl from $source_file" \
                "# chain INDEX LENGTH INVERSIONS, then one line per element from scan_in to scan_out:" \
                "# POSITION PARITY KIND EDGE CLOCK MASTER INSTANCE"]
set latch_count 0
for {set index 0} {$index < $chains} {incr index} {
  lassign [trace_chain $block $index] status elements
  if {$status ne "ok"} { cells_fail "chain $index $elements" }
  set positions [element_positions $elements]

  set body {}
  set inversions 0
  foreach element $elements position $positions {
    lassign $element kind name edge_parity root size inverts
    if {$kind eq "partition"} {
      set bit [expr {$index % 8}]
      if {![dict exists $part_cells $bit]} { cells_fail "no partition chain $bit for $name" }

      # the partition's own positions count from its scan_in
      set start [expr {$position - $size}]
      foreach cell [dict get $part_cells $bit] {
        lassign $cell cell_position cell_parity cell_kind cell_edge cell_clock cell_master cell_name
        lappend body [format "%6d %d %-9s %-4s %-10s %-24s %s" [expr {$start + $cell_position}] \
                        [expr {($inversions + $cell_parity) % 2}] $cell_kind $cell_edge $cell_clock $cell_master \
                        "$name/$cell_name"]
        if {$cell_kind eq "latch"} { incr latch_count }
      }
      incr inversions $inverts
      continue
    }

    set master [[[$block findInst $name] getMaster] getName]
    set edge "-"
    set clock "-"
    if {$kind in {flop latch}} {
      set edge  [expr {$edge_parity ? "fall" : "rise"}]
      set clock $root
    }
    if {$kind eq "latch"} { incr latch_count }
    # names as the netlist writes them, without the database's escapes
    lappend body [format "%6d %d %-9s %-4s %-10s %-24s %s" $position [expr {$inversions % 2}] $kind $edge $clock \
                    $master [string map {\\[ [ \\] ]} $name]]
    incr inversions $inverts
  }

  lappend lines "chain $index [lindex $positions end] $inversions" {*}$body "end $index"
  puts "scan_cells: chain $index, [llength $body] elements"
}

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts "scan_cells: $chains chains, $latch_count lockup latches, written to $output"
puts "SCAN CELLS PASS"
