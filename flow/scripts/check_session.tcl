# ----------------------------------------------------------------------------
# check_session.tcl : both corners, one database and its constraints
# ----------------------------------------------------------------------------
# Sourced by the report scripts. CHECK_ODB names the database, CHECK_SPEF
# its extraction (else placement estimates), and CHECK_TREE=1 a built tree.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(CHECK_ODB)

# parasitics ahead of the SDC, whose port budgets read the clock arrival
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef -corner slow $::env(CHECK_SPEF)
  read_spef -corner fast $::env(CHECK_SPEF)
} else {
  # Clock wires are estimated on M5 from the tree on, as in the flow's
  # stages (pre_cts.tcl). The platform's clock estimate of 51 ohm/um put
  # the top's descriptor cache clock 270 ps after its registers at FF.
  if {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE)} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}
if {[info exists ::env(CHECK_TREE)] && $::env(CHECK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(LSU_SDC)
