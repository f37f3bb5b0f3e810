# ----------------------------------------------------------------------------
# icg_clone.tcl : split wide clock gates into local copies
# ----------------------------------------------------------------------------
# A gate that drives hundreds of flops sits near the root of the tree, about
# 240 ps ahead of its own flops, and its enable loses that time. Each gate is
# copied until every copy drives at most ICG_CLONE_SINKS sinks of one region,
# so the copies sit at the leaves like clock buffers. Where ICG_CLONE_SPAN
# is set (um), a group whose sinks spread wider than that in x or y is
# halved again, so that no copy drives a long net: on the top of run
# top-route-7, ICGx4 copies whose 12 sinks lay far apart gave 131.6 ps of
# clock-pin slew at TT against 60 ps. A copy has the original's clock,
# enable and test enable, so the gated clock is unchanged.

set block     [ord::get_db_block]
set db        [ord::get_db]
set max_sinks $::env(ICG_CLONE_SINKS)
set copy_cell $::env(ICG_CLONE_CELL)

set max_span  [expr {[info exists ::env(ICG_CLONE_SPAN)] && $::env(ICG_CLONE_SPAN) ne "" \
                   ? round($::env(ICG_CLONE_SPAN) * [$block getDbUnitsPerMicron]) : 0}]
set copy_master  [$db findMaster $copy_cell]
set macro_master [$db findMaster $::env(ICG_MACRO_CELL)]
if {$copy_master eq "NULL" || $macro_master eq "NULL"} {
  utl::error FLW 981 "icg_clone: no master $copy_cell or $::env(ICG_MACRO_CELL)"
}

# ============================================================================
# Equal groups by recursive bisection
# ============================================================================

# sinks are {iterm x y}; the list is cut across its wider spread
proc icg_clone_split {sinks parts} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_parts [expr {$parts / 2}]
  set first_count [expr {([llength $sorted] * $first_parts + $parts / 2) / $parts}]
  return [concat \
    [icg_clone_split [lrange $sorted 0 [expr {$first_count - 1}]] $first_parts] \
    [icg_clone_split [lrange $sorted $first_count end] [expr {$parts - $first_parts}]]]
}

# groups wider than the span (database units, 0 for none) are halved again
proc icg_clone_spread {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc icg_clone_narrow {groups span} {
  set narrow {}
  foreach group $groups {
    if {$span > 0 && [llength $group] > 1 && [icg_clone_spread $group] > $span} {
      lappend narrow {*}[icg_clone_narrow [icg_clone_split $group 2] $span]
    } else {
      lappend narrow $group
    }
  }
  return $narrow
}

proc icg_clone_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ============================================================================
# Copy
# ============================================================================

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
set split_gates 0
foreach gate $gates {
  set gclk_net [[$gate findITerm GCLK] getNet]
  if {$gclk_net eq "NULL"} {
    continue
  }
  set sinks {}
  set macro_sinks 0
  foreach iterm [$gclk_net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macro_sinks
      }
    }
  }
  set count [llength $sinks]

  # A macro's clock pin (25 fF on the register files) gets a strong gate
  # beside the pin, which keeps its clock slew and delay near a leaf's.
  if {$macro_sinks > 0} {
    $gate swapMaster $macro_master
    lassign [icg_clone_centre $sinks] x y
    $gate setLocation $x $y
    continue
  }

  # every other gate takes the copy's drive
  $gate swapMaster $copy_master
  set parts  [expr {($count + $max_sinks - 1) / $max_sinks}]
  set groups [icg_clone_narrow [icg_clone_split $sinks $parts] $max_span]
  set parts  [llength $groups]
  if {$parts == 1} {
    continue
  }
  set name   [$gate getName]
  set clk_net    [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net   [[$gate findITerm SE]  getNet]

  # the original keeps the first group
  lassign [icg_clone_centre [lindex $groups 0]] x y
  $gate setLocation $x $y

  for {set part 1} {$part < $parts} {incr part} {
    set copy [odb::dbInst_create $block $copy_master "${name}_copy$part"]
    set net  [odb::dbNet_create $block "${name}_gclk_copy$part"]
    $net setSigType CLOCK
    [$copy findITerm CLK]  connect $clk_net
    [$copy findITerm ENA]  connect $enable_net
    [$copy findITerm SE]   connect $test_net
    [$copy findITerm GCLK] connect $net
    foreach sink [lindex $groups $part] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [icg_clone_centre [lindex $groups $part]] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr split_gates
}

utl::info FLW 982 "icg_clone: [llength $gates] clock gates, $split_gates split into $copies added copies of at most $max_sinks sinks[expr {$max_span > 0 ? " within $::env(ICG_CLONE_SPAN) um" : ""}]"

# the copies go onto legal sites before the tree is built
detailed_placement
global_connect
