# ----------------------------------------------------------------------------
# pdn_top.tcl : top power grid, rails to the M8 and M9 mesh
# ----------------------------------------------------------------------------

# ============================================================================
# Global connections
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on M1 and M2 feed the band's cells through M5 and M6 straps. M7
# straps cross the partitions and meet their M6 supply pins. The M8 and M9
# mesh lies under the bumps: 1.8 um straps, a pair every 6 um. M8 and M9
# carry no signal (routing ends at M7), and their straps are thin (0.4 ohm
# a square): with a pair every 50 um, sign-off run 2 on top-route-7 read
# 7.96% of drop at the east store buffer macro, and a probe of the same
# database with its grid rebuilt at a pair every 8 um read 1.1% (a probe
# with M8 and M9 made ideal read 1.9%, with M6 and M7 ideal 3.7%). Fed from
# the shared 50 um bump array, 1.6 um straps every 8 um read 1.519% in
# make-signoff-4's store window, beyond the top's share once restated. On
# the top's floorplan with the partitions and memories as its only loads
# (105.5 mW), scripts/ir_probe.tcl read 1.33% of drop with those straps and
# 1.11% with these, worst at the east store buffer macros both times. The
# straps stay within the layers' 2 um width limit, and the 1.2 um gaps
# keep the 1 um spacing that the deck asks between wide shapes.
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid top -layer M8 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 5.000
add_pdn_stripe -grid top -layer M9 -width 1.8   -spacing 1.2   -pitch 6.0  -offset 5.000
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so both connections get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partition grid
# ============================================================================

# Each partition brings VDD and VSS on its M6 straps, which the top's M7
# straps cross.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells lsu_part \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# Memory grid
# ============================================================================

# The descriptor cache and store buffer macros bring their supply on M4
# rails, which the M5 straps cross.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
