# ----------------------------------------------------------------------------
# part_abstract.tcl : partition abstract and timing views for the top
# ----------------------------------------------------------------------------
# Run through the flow's 'run' target. ABSTRACT_ODB names the partition's
# database and ABSTRACT_CORNER the one corner loaded, slow, fast or typical:
# with several corners in one session every view takes the slow
# clock-to-output.

foreach name {ABSTRACT_ODB ABSTRACT_CORNER LSU_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ABSTRACT ERROR: $name is not set"
    exit 2
  }
}
set corner $::env(ABSTRACT_CORNER)
set libs   $::env([string toupper $corner]_LIB_FILES)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# Parasitics come first, since the SDC's port budgets read the clock
# arrival. A routed database brings its extraction (ABSTRACT_SPEF) and its
# built tree, whose latency enters the view.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(ABSTRACT_TREE)] && $::env(ABSTRACT_TREE)} {
  set ::clock_tree_built 1
}

# The views take no driving cell on the clock, which would otherwise enter
# every arc of the model.
set ::env(LSU_VIEW_SDC) 1
read_sdc $::env(LSU_SDC)

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/lsu_part.lef
write_timing_model -library_name lsu_part_$corner $::env(RESULTS_DIR)/lsu_part_$corner.lib
puts "ABSTRACT: lsu_part.lef and lsu_part_$corner.lib from $::env(ABSTRACT_ODB)"
