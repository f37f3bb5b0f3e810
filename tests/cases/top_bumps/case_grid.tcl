# ----------------------------------------------------------------------------
# case_grid.tcl : case top with the top's M9 supply straps
# ----------------------------------------------------------------------------

# The die and straps match what pdn_top.tcl builds on the 589.14 x 294.84 um
# top: 1.6 um straps over the core height, VSS centred at 7.16 + 8k um and
# VDD at 11.16 + 8k um. BUMPS_CASE names the fault put in, or good.

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db    [ord::get_db]
set tech  [$db getTech]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip case_top]
set units [$block getDbUnitsPerMicron]
set case  $::env(BUMPS_CASE)

# a die too small for two sites
set die [expr {$case eq "small" ? {40.0 40.0} : {589.14 294.84}}]
$block setDieArea [odb::new_Rect 0 0 {*}[lmap edge $die {expr {round($edge * $units)}}]]

# straps on M8 only, or stopping short of the top row of sites
set layer  [expr {$case eq "no_straps" ? "M8" : "M9"}]
set bottom 2.16
set top    [expr {$case eq "short" ? 250.0 : 292.68}]

foreach {rail type first count} {VSS GROUND 7.16 73 VDD POWER 11.16 72} {
  if {$case eq "no_ground" && $rail eq "VSS"} continue
  set net [odb::dbNet_create $block $rail]
  $net setSpecial
  $net setSigType $type
  set swire [odb::dbSWire_create $net ROUTED]
  for {set strap 0} {$strap < $count} {incr strap} {
    set centre [expr {$first + 8.0 * $strap}]

    # the two VDD straps under the first site left out
    if {$case eq "gap" && $rail eq "VDD" && $centre > 15.0 && $centre < 30.0} continue

    if {$layer eq "M8" || ($case eq "flat" && $rail eq "VDD" && $strap == 0)} {
      set box [list 2.16 [expr {$centre - 0.8}] 586.98 [expr {$centre + 0.8}]]
    } else {
      set box [list [expr {$centre - 0.8}] $bottom [expr {$centre + 0.8}] $top]
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}[lmap edge $box {expr {round($edge * $units)}}] STRIPE
  }
}

write_db $::env(BUMPS_CASE_ODB)
