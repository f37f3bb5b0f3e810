# ----------------------------------------------------------------------------
# views_sram_arcs.tcl : ports whose model arcs pass an SRAM
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target on a final database. The SRAM macros
# have a typical view only, so any port arc that passes one of their pins
# is an estimate at SS and FF. SRAM_ARCS_PART names the partition's own
# list, whose pins count as SRAM pins at the top.

foreach name {SRAM_ARCS_ODB SRAM_ARCS_REPORT SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SRAM ARCS ERROR: $name is not set"
    exit 2
  }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SRAM_ARCS_ODB)

# ============================================================================
# SRAM pins
# ============================================================================

set srams {}
set sram_pins {}
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
    lappend srams [get_full_name $instance]
    # the clock pins lead back through the tree only
    set clock_pins {}
    foreach lib_pin [get_lib_pins */$master/*] {
      if {[get_property $lib_pin is_clock]} {
        lappend clock_pins [get_name $lib_pin]
      }
    }
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin lib_pin_name] ni $clock_pins} {
        lappend sram_pins $pin
      }
    }
  }
}

set flagged_part_pins 0
if {[info exists ::env(SRAM_ARCS_PART)] && $::env(SRAM_ARCS_PART) ne ""} {
  set channel [open $::env(SRAM_ARCS_PART)]
  set part_ports {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^port (\S+) } $line -> port]} {
      lappend part_ports $port
    }
  }
  close $channel
  foreach instance [get_cells -filter "ref_name == lsu_part" *] {
    foreach port $part_ports {
      lappend sram_pins [get_pins [get_full_name $instance]/$port]
      incr flagged_part_pins
    }
  }
}
puts "SRAM ARCS: [llength $srams] SRAM instances, $flagged_part_pins flagged partition pins"
if {[llength $srams] == 0} {
  puts "SRAM ARCS ERROR: no SRAM instance found"
  exit 1
}

# ============================================================================
# Ports that reach them
# ============================================================================

# An input port in the fan-in of an SRAM pin, or an output port in its
# fan-out, without a register between them.
set found {}
foreach pin $sram_pins {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  if {$direction eq "input"} {
    set ends [get_fanin -to $pin -startpoints_only -flat]
  } else {
    set ends [get_fanout -from $pin -endpoints_only -flat]
  }
  foreach end $ends {
    set port [get_ports -quiet [get_full_name $end]]
    if {[llength $port] == 1} {
      dict lappend found [get_full_name $port] $name
    }
  }
}

set channel [open $::env(SRAM_ARCS_REPORT) w]
dict for {port pins} $found {
  puts $channel "port $port [get_property [get_ports $port] direction] via [lindex $pins 0] ([llength $pins] SRAM pins)"
}
puts $channel "SRAM ARCS: [dict size $found] ports of $::env(SRAM_ARCS_ODB) reach [llength $srams] SRAMs without a register"
close $channel
puts "SRAM ARCS: [dict size $found] ports reach an SRAM without a register"
