# ----------------------------------------------------------------------------
# ir_probe.tcl : static drop of the top's grid with its macros as the loads
# ----------------------------------------------------------------------------
# A probe for comparing power grids on one floorplan, not a sign-off figure:
# the partitions and memory macros draw fixed powers at their supply pins,
# the standard cells and the rails on M1 and M2 are left out, and VDD is fed
# at the bump points of a bump file written by flow/scripts/top_bumps.tcl
# from the same database. Layer resistances are those of the sign-off IR
# check (ohms a square and a cut). The database is changed in memory only.
#
# usage: PROBE_ODB=2_floorplan.odb PROBE_BUMPS=bumps.toml PROBE_OUT=volt.csv \
#          openroad -exit -no_init -threads 1 scripts/ir_probe.tcl
# Prints the PSM report (worst-case drop in percent of 0.7 V).

foreach name {PROBE_ODB PROBE_BUMPS PROBE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "PROBE ERROR: $name is not set"
    exit 2
  }
}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                      V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
  set found [$tech findLayer $layer]
  if {$found ne "NULL"} { $found setResistance $ohms }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# only the blocks stay, so that the unplaced cells of a floorplan and rails
# without cells leave nothing unconnected
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
set net [$block findNet VDD]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      if {[string match -nocase "*M1*" [$via getName]] || [string match -nocase "*M2_*" [$via getName]]} {
        odb::dbSBox_destroy $box
      }
    } elseif {[[$box getTechLayer] getName] in {M1 M2}} {
      odb::dbSBox_destroy $box
    }
  }
}

# loads: a partition draws its sign-off power (part-rebuild-1), a memory
# macro the estimate of the IR budget (scripts/ir_budget.py)
set loads {lsu_part 21.87e-3 fakeram_256x128 6.0e-3 fakeregfile_128x64 3.0e-3}
set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $loads $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $loads $master]
    set total [expr {$total + [dict get $loads $master]}]
  }
}
puts [format "PROBE: %.1f mW of load" [expr {$total * 1e3}]]

# the grid's pins become wires and the bump points the only sources
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net probe_source] }
set pin [odb::dbBPin_create $port]
set file [open $::env(PROBE_BUMPS)]
set text [read $file]
close $file
if {![regexp {sources\.VDD = \[(.*?)\]\n} $text -> list]} {
  puts "PROBE ERROR: no sources.VDD in $::env(PROBE_BUMPS)"
  exit 2
}
set points 0
foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - 400}] [expr {$y - 250}] [expr {$x + 400}] [expr {$y + 250}]
  incr points
}
if {$points == 0} {
  puts "PROBE ERROR: no M9 point under sources.VDD"
  exit 2
}
$pin setPlacementStatus FIRM
puts "PROBE: $points VDD feed points"
analyze_power_grid -net VDD -voltage_file $::env(PROBE_OUT)
