# ----------------------------------------------------------------------------
# pdn_part.tcl : partition power grid, M1 to M6
# ----------------------------------------------------------------------------

# ============================================================================
# Global connections
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# Rails on M1 and M2 follow the rows. M5 and M6 straps at 5.4 um form the
# mesh, and the M6 straps are the partition's supply pins for the top.
define_pdn_grid -name part -voltage_domains CORE -pins M6
add_pdn_stripe -grid part -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid part -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid part -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid part -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid part -layers {M1 M2}
add_pdn_connect -grid part -layers {M2 M5}
add_pdn_connect -grid part -layers {M5 M6}

# ============================================================================
# Macro grid
# ============================================================================

# The register files bring their supply on M4 rails, which the M5 straps
# cross over the macro.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
