# ----------------------------------------------------------------------------
# views_readback.tcl : hand-off LEF and Liberty read in OpenROAD
# ----------------------------------------------------------------------------
# Run by make views-readback with VIEWS_DIR naming the views folder.

set views    $::env(VIEWS_DIR)
set platform [file join $::env(FLOW_HOME) platforms asap7]
set corners  {slow typical fast}
set problems {}

proc problem {file reason} {
  lappend ::problems "[file tail $file]: $reason"
  puts "VIEWS READBACK FAIL: [file tail $file]: $reason"
}

# A reader's message of any severity above INFO counts as a failure, since a
# LEF or Liberty reader skips what it cannot parse and goes on.
proc read_view {command file} {
  if {![file readable $file]} {
    problem $file "missing"
    return 0
  }
  utl::redirectStringBegin
  set failed [catch {{*}$command $file} message]
  set text [utl::redirectStringEnd]
  if {$failed} {
    problem $file "$message [string range $text 0 600]"
    return 0
  }
  foreach line [split $text \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      problem $file $line
      return 0
    }
  }
  return 1
}

read_lef [file join $platform lef asap7_tech_1x_201209.lef]

# ============================================================================
# Each level
# ============================================================================

foreach level {lsu_part lsu_top} {
  set lef [file join $views $level $level.lef]

  # LEF abstract
  set lef_pins {}
  if {[read_view {read_lef -library} $lef]} {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      problem $lef "no macro $level"
    } elseif {[$master getType] ne "BLOCK" || [$master getWidth] <= 0 || [$master getHeight] <= 0} {
      problem $lef "macro $level is [$master getType], [$master getWidth] by [$master getHeight]"
    } else {
      # write_timing_model gives the supply pins as plain inputs, so their
      # direction is not compared
      foreach term [$master getMTerms] {
        set direction [string tolower [$term getIoType]]
        if {[$term getSigType] in {POWER GROUND}} {
          set direction supply
        }
        dict set lef_pins [$term getName] $direction
      }
      puts [format "VIEWS READBACK: %s macro %s, %.3f by %.3f um, %d pins" [file tail $lef] $level \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [dict size $lef_pins]]
    }
  }

  # Liberty models, pin by pin against the LEF
  foreach corner $corners {
    set lib [file join $views $level ${level}_$corner.lib]
    if {![read_view read_liberty $lib]} {
      continue
    }
    if {[dict size $lef_pins] == 0} {
      puts "VIEWS READBACK: [file tail $lib] read, not compared with a LEF that did not read"
      continue
    }
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {[llength $cell] != 1} {
      problem $lib "no cell $level in library ${level}_$corner"
      continue
    }
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[$pin is_bus]} {
        continue
      }
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $lef_pins {
      if {![dict exists $lib_pins $name]} {
        lappend missing $name
      } elseif {$direction ne "supply" && [dict get $lib_pins $name] ne $direction} {
        lappend turned $name
      }
    }
    dict for {name direction} $lib_pins {
      if {![dict exists $lef_pins $name]} {
        lappend extra $name
      }
    }
    if {[llength $missing] || [llength $extra] || [llength $turned]} {
      problem $lib "[llength $missing] LEF pins missing (first: [lrange $missing 0 2]),\
        [llength $extra] pins not in the LEF (first: [lrange $extra 0 2]),\
        [llength $turned] of another direction (first: [lrange $turned 0 2])"
      continue
    }
    puts "VIEWS READBACK: [file tail $lib] cell $level with [dict size $lib_pins] pins, as in the LEF"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $problems]} {
  puts "VIEWS READBACK FAIL: [llength $problems] problems"
  exit 1
}
puts "VIEWS READBACK PASS"
