# ----------------------------------------------------------------------------
# clock_paths.tcl : worst paths with their launch and capture clock paths
# ----------------------------------------------------------------------------

foreach name {CLOCK_PATHS_SIGNOFF CLOCK_PATHS_MODE CLOCK_PATHS_CORNER CLOCK_PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK PATHS ERROR: $name is not set"
    exit 2
  }
}
set signoff $::env(CLOCK_PATHS_SIGNOFF)
set mode    $::env(CLOCK_PATHS_MODE)
set corner  $::env(CLOCK_PATHS_CORNER)
set count   [expr {[info exists ::env(CLOCK_PATHS_COUNT)] ? $::env(CLOCK_PATHS_COUNT) : 20}]
set here    [file join $signoff timing $mode $corner]

# The libraries are those that sign-off read in this mode and corner, taken
# from its own script, and the constraints are the ones it wrote back.
set script [file join $here sta.tcl]
set sdc    [file join $here effective.sdc]
set spef   [file join $signoff parasitics $corner.spef]
set odb    [file join $signoff layout final.odb]
foreach file [list $script $sdc $spef $odb] {
  if {![file readable $file]} {
    puts "CLOCK PATHS ERROR: no $file"
    exit 2
  }
}
set handle [open $script]
set libs {}
while {[gets $handle line] >= 0} {
  if {[regexp {^set ::so::libs (\[list .*\])$} $line -> value]} {
    set libs [eval [string range $value 1 end-1]]
  }
}
close $handle
if {[llength $libs] == 0} {
  puts "CLOCK PATHS ERROR: no library list in $script"
  exit 2
}

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Sign-off wrote its constraints in ns and timed them with propagated
# clocks and on-chip variation; the reports below are in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ps -capacitance fF -resistance kohm

sta::redirect_file_begin $::env(CLOCK_PATHS_OUT)
puts "CLOCK PATHS $mode $corner setup"
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded -digits 1
puts "CLOCK PATHS $mode $corner hold"
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded -digits 1
sta::redirect_file_end
puts "CLOCK PATHS: $::env(CLOCK_PATHS_OUT)"

# further reports on the same session, such as a probe of one path group
if {[info exists ::env(CLOCK_PATHS_EXTRA)] && $::env(CLOCK_PATHS_EXTRA) ne ""} {
  source $::env(CLOCK_PATHS_EXTRA)
}
