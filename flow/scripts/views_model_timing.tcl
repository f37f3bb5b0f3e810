# ----------------------------------------------------------------------------
# views_model_timing.tcl : Liberty model against sign-off's port slack
# ----------------------------------------------------------------------------
# Run in sta by make views-readback, one session a level and corner.

set views   $::env(VIEWS_DIR)
set level   $::env(VIEWS_LEVEL)
set corner  $::env(VIEWS_CORNER)
set signoff $::env(VIEWS_SIGNOFF)
set margin  $::env(VIEWS_TIMING_MARGIN)
set report  $::env(VIEWS_TIMING_REPORT)
set mode    func
set tag     "VIEWS MODEL"

set signoff_corner [dict get {slow SS typical TT fast FF} $corner]
set timing_dir     [file join $signoff $level timing $mode $signoff_corner]
set model_lib      [file join $views $level ${level}_$corner.lib]
set netlist        [file join $views $level $level.v]

proc stop {reason} {
  puts "$::tag FAIL: $::level $::corner: $reason"
  exit 1
}

foreach file [list $model_lib $netlist $timing_dir/effective.sdc $timing_dir/sta.tsv] {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# ============================================================================
# Libraries
# ============================================================================

# The port drivers come from the platform's buffer library of the corner.
set buffer_lib [glob -nocomplain [file join $::env(FLOW_HOME) platforms asap7 lib NLDM \
  asap7sc7p5t_INVBUF_RVT_${signoff_corner}_nldm_*.lib*]]
if {[llength $buffer_lib] != 1} {
  stop "no single buffer library for $signoff_corner: $buffer_lib"
}
read_liberty [lindex $buffer_lib 0]

sta::redirect_string_begin
set failed [catch {read_liberty $model_lib} message]
set text [sta::redirect_string_end]
if {$failed || [regexp {Warning|Error} $text]} {
  stop "[file tail $model_lib] does not read cleanly: $message $text"
}
puts "$tag: [file tail $model_lib] read"

# sign-off's units, in which its written constraints are given
set_cmd_units -time ns -capacitance fF -resistance kohm

# ============================================================================
# Wrapper around the model
# ============================================================================

# One instance of the model, its pins on ports of the same names, as the
# level's final netlist declares them.
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "module $level (" $text]
set end [string first "\nendmodule" $text $start]
if {$start < 0 || $end < 0} {
  stop "no module $level in [file tail $netlist]"
}
set body [string range $text $start $end]
unset text
set names {}
set declarations {}
set connections {}
foreach {line direction range name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $body] {
  lappend names $name
  lappend declarations "  $direction $range$name ;"
  lappend connections ".$name ($name )"
}
if {[llength $names] == 0} {
  stop "no ports declared in module $level"
}
set wrapper [file join [file dirname $report] ${level}_${corner}_wrapper.v]
set channel [open $wrapper w]
puts $channel "module views_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $level u_model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

sta::redirect_string_begin
set failed [catch {
  read_verilog $wrapper
  link_design views_wrapper
} message]
set text [sta::redirect_string_end]
if {$failed || [regexp {Warning|Error} $text]} {
  stop "the model does not link to the netlist's ports: $message $text"
}
puts "$tag: $level linked with [llength $names] ports"

# ============================================================================
# Sign-off's figures
# ============================================================================

# Slack of each output port, and of each input port as the start of an
# endpoint's worst path, with the reference latency of each clock.
set channel [open $timing_dir/sta.tsv]
set tsv [read $channel]
close $channel
set reference {}
set port_slack {}
foreach line [split $tsv \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    reference {
      dict set reference [lindex $fields 1] [lindex $fields 3]
    }
    slack {
      lassign $fields - side role on_port slack endpoint startpoint
      if {$role ni {setup hold "output setup" "output hold"}} {
        continue
      }
      if {$on_port} {
        set port $endpoint
      } elseif {[llength [get_ports -quiet $startpoint]] == 1} {
        set port $startpoint
      } else {
        continue
      }
      if {![dict exists $port_slack $port $side] || $slack < [dict get $port_slack $port $side]} {
        dict set port_slack $port $side $slack
      }
    }
  }
}
unset tsv
if {[dict size $reference] == 0 || [dict size $port_slack] == 0} {
  stop "sta.tsv holds no reference latency or port slack"
}

# ============================================================================
# Sign-off's constraints on the wrapper
# ============================================================================

# Clocks, port environment and port delays are taken as sign-off read them.
# Derates are left out, and so are exceptions, whose ports are not compared. A delay from a register's clock
# pin counts here from the clock port. Sign-off took that pin's late arrival
# for -max and its early one for -min, and records only their mean, so the
# mean is scaled by the late or early derate. An input delay adds it and an
# output delay subtracts it.
set channel [open $timing_dir/effective.sdc]
set lines [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel
set derate {early 1.0 late 1.0}
foreach line $lines {
  if {[regexp {^set_timing_derate -(early|late) ([\d.]+)$} $line -> which value]} {
    dict set derate $which $value
  }
}
set excluded {}
set applied 0
foreach line $lines {
  set command [lindex [split $line] 0]
  switch -- $command {
    create_clock - set_clock_uncertainty - set_propagated_clock - set_driving_cell - set_load {
      eval $line
      incr applied
    }
    set_case_analysis {
      eval $line
      regexp {get_ports \{([^\}]*)\}} $line -> port
      dict set excluded $port "case analysis"
    }
    set_input_delay - set_output_delay {
      if {[regexp {^(.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} $line -> head tail]} {
        if {![regexp {get_clocks \{([^\}]*)\}} $head -> clock] || ![dict exists $reference $clock]} {
          stop "no reference latency for: $line"
        }
        regexp {^(\S+) (\S+) (.*)$} $head -> command value options
        set which [expr {[string match "* -max *" $head] ? "late" : "early"}]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set value [expr {$value + $sign * [dict get $reference $clock] * [dict get $derate $which]}]
        set line "$command $value $options $tail"
      }
      eval $line
      incr applied
    }
    set_false_path - set_multicycle_path - set_max_delay - set_min_delay {
      foreach port [regexp -all -inline {get_ports \{[^\}]*\}} $line] {
        dict set excluded [string range $port 11 end-1] "exception"
      }
    }
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set excluded [get_full_name $source] clock
  }
}
puts "$tag: $applied constraints from [file tail $timing_dir]/effective.sdc, [dict size $excluded] ports left out"

# ============================================================================
# Comparison
# ============================================================================

# In each interface (the name up to its first underscore), the input and
# the output with the least sign-off slack, for setup and for hold. Only
# setup is judged. write_timing_model gives each arc one delay, the late
# one, so hold through the model reads each clock-to-output arc at its late
# value, and the hold figures are listed without a bound.
set chosen {}
dict for {port sides} $port_slack {
  if {[dict exists $excluded $port] || [llength [get_ports -quiet $port]] != 1} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  set interface [lindex [split [regsub {\[.*} $port {}] _] 0]
  dict for {side slack} $sides {
    set key [list $interface $direction $side]
    if {![dict exists $chosen $key] || $slack < [lindex [dict get $chosen $key] 1]} {
      dict set chosen $key [list $port $slack]
    }
  }
}

set channel [open $report w]
puts $channel [format "%-8s %-7s %-5s %-28s %12s %12s %10s" interface dir check port signoff_ps model_ps diff_ps]
set misses 0
set compared 0
foreach key [lsort [dict keys $chosen]] {
  lassign $key interface direction side
  lassign [dict get $chosen $key] port signoff_slack
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
  } else {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
  }
  if {[llength $paths] == 0} {
    set line [format "%-8s %-7s %-5s %-28s %12.1f %12s %10s" $interface $direction $side $port \
      [expr {$signoff_slack * 1000}] none -]
    puts $channel $line
    puts "$tag FAIL: $level $corner: the model has no $side path at $port"
    incr misses
    continue
  }
  set model_slack [get_property [lindex $paths 0] slack]
  set difference [expr {($model_slack - $signoff_slack) * 1000}]
  set line [format "%-8s %-7s %-5s %-28s %12.1f %12.1f %10.1f" $interface $direction $side $port \
    [expr {$signoff_slack * 1000}] [expr {$model_slack * 1000}] $difference]
  puts $channel $line
  puts "$tag: $level $corner $line"
  if {$side eq "min"} {
    continue
  }
  incr compared
  if {abs($difference) > $margin} {
    puts "$tag FAIL: $level $corner: $port $side slack differs by [format %.1f $difference] ps"
    incr misses
  }
}
close $channel

if {$compared == 0 || $misses} {
  stop "$misses of $compared setup figures outside $margin ps, or none compared"
}
puts "$tag PASS: $level $corner, $compared setup figures within $margin ps of sign-off"
exit 0
