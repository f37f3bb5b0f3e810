# ----------------------------------------------------------------------------
# port_registers.tcl : registers on port paths and their clock arrival
# ----------------------------------------------------------------------------

proc pin_on_clock {pin clock} {
  return [expr {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] >= 0}]
}

# clock pins of this level's registers on the clock, by instance name
proc clock_register_pins {clock} {
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[pin_on_clock $pin $clock]} {
      dict set pins [[$iterm getInst] getName] $pin
    }
  }
  return $pins
}

proc mean_clock_arrival_of {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 1012 "port_registers: no register clock arrival"
  }
  return [expr {$sum / $count}]
}

# clock pins of the registers on port paths
proc port_path_registers {registers skip_ports} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $skip_ports [get_name $port]] < 0} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[lsearch -exact $skip_ports [get_name $port]] < 0} {
      lappend outputs $port
    }
  }
  set names [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm ne "" && $iterm ne "NULL"} {
      dict set names [[$iterm getInst] getName] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$iterm ne "" && $iterm ne "NULL"} {
      dict set names [[$iterm getInst] getName] 1
    }
  }
  set pins {}
  foreach name [dict keys $names] {
    if {[dict exists $registers $name]} {
      lappend pins [dict get $registers $name]
    }
  }
  return $pins
}
