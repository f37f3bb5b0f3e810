# ----------------------------------------------------------------------------
# top_abstract.tcl : top-level abstract and timing views for the chip
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target. These are the views that chip
# integration places 64 times. ABSTRACT_CORNER names the one corner loaded,
# slow, typical or fast, since with several corners in one session every
# view takes the slow clock-to-output.

foreach name {ABSTRACT_ODB ABSTRACT_SPEF ABSTRACT_CORNER LSU_SDC PART_VIEWS MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ABSTRACT ERROR: $name is not set"
    exit 2
  }
}
set corner $::env(ABSTRACT_CORNER)
if {$corner ni {slow typical fast}} {
  puts "ABSTRACT ERROR: unknown corner '$corner'"
  exit 2
}

# ============================================================================
# Libraries and database
# ============================================================================

# The SRAM macros have a typical view only, which every corner reads.
set cell_libs [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set libs [concat $::env($cell_libs) $::env(MACRO_LIBS) [file join $::env(PART_VIEWS) lsu_part_$corner.lib]]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ABSTRACT_SPEF)
set ::clock_tree_built 1

# ============================================================================
# Constraints
# ============================================================================

# lsu_top.sdc drives every input from BUFx2_ASAP7_75t_R, the clocks too,
# and has no view switch like the partition's. Its clock ports are taken out
# of that call here, because a driver on a clock enters every arc of the
# model (about 25 ps).
set clock_ports {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ::clock_ports [get_full_name $source]
    }
  }
  set driven {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $::clock_ports} {
      lappend driven $port
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $driven
}
set ::env(LSU_VIEW_SDC) 1
read_sdc $::env(LSU_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The constraints as the timer holds them must show no driver on a clock.
set written [file join $::env(RESULTS_DIR) lsu_top_$corner.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
set clock_drivers 0
foreach line [split $text \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]} $line -> port] && $port in $clock_ports} {
    puts "ABSTRACT ERROR: the view constraints drive clock port $port ($line)"
    incr clock_drivers
  }
}
if {$clock_drivers || [llength $clock_ports] == 0} {
  puts "ABSTRACT ERROR: clock ports '$clock_ports', $clock_drivers with a driver"
  exit 1
}
puts "ABSTRACT: mode $::env(SIGNOFF_MODE), no driver on $clock_ports"

# ============================================================================
# Views
# ============================================================================

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/lsu_top.lef
write_timing_model -library_name lsu_top_$corner $::env(RESULTS_DIR)/lsu_top_$corner.lib
puts "ABSTRACT: lsu_top.lef and lsu_top_$corner.lib from $::env(ABSTRACT_ODB)"
