# ----------------------------------------------------------------------------
# check_place.tcl : placed database against constraints and supplies
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target, which supplies the library lists.
# CHECK_ODB names the database, LSU_SDC the constraints, SIGNOFF_MODE the mode.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

foreach name {CHECK_ODB LSU_SDC SIGNOFF_MODE SLOW_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CHECK ERROR: $name is not set"
    exit 2
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "CHECK ERROR: no database $::env(CHECK_ODB)"
  exit 2
}

# ============================================================================
# Load
# ============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# ============================================================================
# Queries that match nothing
# ============================================================================

# Every object query in the constraints must find something, unless it
# says -quiet.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command checked_$command
  proc $command {args} [format {
    set found [checked_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "%1$s $args"
    }
    return $found
  } $command]
}

if {[catch {read_sdc $::env(LSU_SDC)} message]} {
  fail "constraints do not load: $message"
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command {}
  rename checked_$command $command
}
foreach query $empty_queries {
  fail "constraint matches nothing: $query"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]
foreach line [split $setup_text "\n"] {
  if {[string trim $line] ne ""} {
    puts "check_setup: $line"
  }
}
if {[string trim $setup_text] ne ""} {
  fail "check_setup reports problems in mode $::env(SIGNOFF_MODE)"
}

# check_setup also lists endpoints that only a set_max_delay from an
# unclocked port reaches, such as the reset synchronizers' first stages.
# Those have a slack, so an endpoint counts as unconstrained only without.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_text [sta::redirect_string_end]
set unconstrained {}
foreach line [split $endpoint_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set object [get_pins -quiet $name]
  if {[llength $object] == 0} {
    set object [get_ports -quiet $name]
  }
  set slack [expr {[llength $object] ? [get_property $object slack_max] : "INF"}]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend unconstrained $name
  }
}
foreach name [lrange $unconstrained 0 9] {
  puts "check_setup: unconstrained endpoint $name"
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained endpoints in mode $::env(SIGNOFF_MODE)"
}

# ============================================================================
# Macros
# ============================================================================

set die   [$block getDieArea]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macro in the design"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ============================================================================
# Placement status
# ============================================================================

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin is on a net of its kind, and both nets have a grid.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
if {$loose > 20} {
  fail "$loose supply pins in all are not on a net of their kind"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  if {[llength [$net getSWires]] == 0} {
    fail "supply net $net_name has no grid"
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures] > 0} {
  puts "CHECK_PLACE FAIL: [llength $failures] problems in mode $::env(SIGNOFF_MODE)"
  exit 1
}
puts "CHECK_PLACE PASS: mode $::env(SIGNOFF_MODE), [llength $macros] macros, [llength [$block getInsts]] instances"
exit 0
