# ----------------------------------------------------------------------------
# sbuf_read_place.tcl : store buffer read request logic beside its macros
# ----------------------------------------------------------------------------
# The read address and enable of the store buffer macros come from one
# request register and one entry register per partition through a
# round-robin grant. Timing-driven placement left each partition's
# registers beneath that partition and the address mux in the middle of
# the band, so the address crossed the band twice on its way to the macro
# column (make-signoff-2's top: setup -122.9 ps at SS, u_sbuf/request[3]
# at x = 423 um, the mux at x = 260 um, the macros at x = 564 um).
#
# After global placement the fan-in of the macros' read address and read
# enable pins, back to its registers, is moved into a box beside the macro
# column. The registers' own inputs, from the partitions, then carry the
# distance, and they have a whole cycle for it.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_sbuf/*" [$inst getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  utl::error FLW 1101 "sbuf_read_place: no store buffer macro under u_sbuf"
}

# read address and enable pins of every macro, and the enable of the gate
# on its read clock
set starts {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match "raddr_in*" $name] || $name eq "ren_in"} {
      lappend starts $iterm
    }
    if {$name eq "rclk"} {
      set gate_pin [[$iterm getNet] getFirstOutput]
      if {$gate_pin ne "NULL" && $gate_pin ne "" && [string match "ICG*" [[[$gate_pin getInst] getMaster] getName]]} {
        set gate [$gate_pin getInst]
        lappend starts [$gate findITerm ENA]
      }
    }
  }
}
if {[llength $starts] == 0} {
  utl::error FLW 1101 "sbuf_read_place: the store buffer macros have no connected read pin"
}

# Walks back through combinational cells to the first registers. A net
# with more than 16 loads (reset, scan enable and the like) ends the walk.
set cone [dict create]
set frontier $starts
for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
  set next {}
  foreach load $frontier {
    set net [$load getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND RESET SCAN}} {
      continue
    }
    if {[llength [$net getITerms]] > 17} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $cone [$inst getName]]} {
      continue
    }
    if {![string match "u_sbuf/*" [$inst getName]] && ![string match "place*" [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    if {[$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend next $iterm
      }
    }
  }
  set frontier $next
}

# the box west of the macro column, over the macros' height
set x_min 1e12
set y_min 1e12
set y_max -1e12
foreach macro $macros {
  set box [$macro getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set width  [expr {round(30 * $dbu)}]
set x_left [expr {$x_min - round(5 * $dbu) - $width}]
set count  [dict size $cone]
set rows   [expr {max(1, int(ceil(sqrt($count * double($y_max - $y_min) / $width))))}]
set cols   [expr {int(ceil(double($count) / $rows))}]

set index 0
set registers 0
foreach name [lsort [dict keys $cone]] {
  set inst [dict get $cone $name]
  set row [expr {$index % $rows}]
  set col [expr {$index / $rows}]
  set x [expr {$x_left + round(($col + 0.5) * $width / double($cols))}]
  set y [expr {$y_min + round(($row + 0.5) * ($y_max - $y_min) / double($rows))}]
  $inst setLocation $x $y
  if {[[$inst getMaster] isSequential]} {
    incr registers
  }
  incr index
}
utl::info FLW 1102 [format "sbuf_read_place: %d cells (%d registers) of the read request moved beside %d macros" \
  $count $registers [llength $macros]]

# ============================================================================
# Ready registers beside their partitions
# ============================================================================
# A partition's ready register (sdq_ready) drives the partition's input pin
# and, with the partition's sdq_valid, the load enable of its request and
# entry registers beside the macros. Timing-driven placement put the four
# registers near x = 415 um, between the partitions and the macros, so on
# the tree of make-signoff-5 the path from u_sbuf/sdq_ready[0] ran west to
# the enable gate at partition 0's pins (x = 121 um) and back east to
# g_request[0].entry_q beside the macros (x = 561 um): 1459 ps of arrival
# with 11 ps to spare at SS on placement estimates, and -127.8 ps once routed
# in make-signoff-4. Each register and the inverters and buffers on its
# output go beneath its partition's sdq_ready pin, so the enable leaves for
# the macros once; the register's own input from the grant then crosses the
# band once the other way.
set moved_ready 0
foreach inst [$block getInsts] {
  if {![regexp {^u_sbuf/sdq_ready\\?\[([0-3])\\?\]} [$inst getName] -> part]} continue
  if {![[$inst getMaster] isSequential]} continue
  set partition [$block findInst u_part$part]
  if {$partition eq "NULL"} {
    utl::error FLW 1103 "sbuf_read_place: no partition u_part$part for [$inst getName]"
  }
  set pin [$partition findITerm sdq_ready]
  if {$pin eq "NULL"} {
    utl::error FLW 1103 "sbuf_read_place: u_part$part has no sdq_ready pin"
  }
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[[$partition getBBox] yMin] - round(3 * $dbu)}]
  set group [list $inst]
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      set cell [$load getInst]
      if {$cell eq $inst || ![$load isInputSignal]} continue
      if {[regexp {^(INV|BUF)} [[$cell getMaster] getName]]} { lappend group $cell }
    }
  }
  foreach cell $group {
    $cell setLocation $x $y
  }
  incr moved_ready
}
if {$moved_ready != 4} {
  utl::error FLW 1103 "sbuf_read_place: found $moved_ready of the four sdq_ready registers"
}
utl::info FLW 1104 "sbuf_read_place: the four sdq_ready registers moved beneath their partitions' pins"
