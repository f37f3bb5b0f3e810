# ----------------------------------------------------------------------------
# top_scan_restitch.tcl : top scan segments reordered by clock leaf
# ----------------------------------------------------------------------------
# As in the partition, neighbours in a segment are stitched again once the
# tree exists so that flip-flops of one leaf net follow each other. Each
# segment is walked from its partition's scan_out pin, and only runs of
# scan cells between fixed elements are reordered: the partition pin, the
# lockup latches at each change of clock, the segment's last flip-flop
# beside its scan_out pin, and any run that holds a falling-edge flip-flop,
# whose place between two rising-edge cells is kept.

set block [ord::get_db_block]

# ============================================================================
# Chain walk
# ============================================================================

# the scan element that a net feeds: {flop scan_pin next_net}, a fixed
# element {fixed inst next_net}, or {} at the chain's end
proc restitch_next {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return [list scan $inst $iterm [[$inst findITerm QN] getNet]]
    }
    if {[string match *_scan_mux [$inst getName]] && $pin eq "B1"} {
      set flop [$block findInst [string range [$inst getName] 0 end-9]]
      return [list scan $flop $iterm [[$flop findITerm QN] getNet]]
    }
    if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
      return [list fixed $inst $iterm [[$inst findITerm Q] getNet]]
    }
  }
  return {}
}

# ============================================================================
# Reorder
# ============================================================================

# the first stage of a synchronizer, named as top_scan_stitch.tcl names it
proc restitch_first {element} {
  regexp {sync[^/.]*[/.]stage1(\M|_)} [[lindex $element 1] getName]
}

proc restitch_run {run first_net} {
  # group by leaf, leaves by mean x, each leaf west to east
  set leaves [dict create]
  foreach element $run {
    lassign $element kind flop pin
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $element
  }
  set ranked {}
  dict for {name members} $leaves {
    set sum 0
    foreach element $members { incr sum [lindex [[lindex $element 1] getLocation] 0] }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach item [lsort -real -index 0 $ranked] {
    set members [lindex $item 1]
    set keyed [lmap element $members {list [lindex [[lindex $element 1] getLocation] 0] $element}]
    foreach pair [lsort -integer -index 0 $keyed] { lappend order [lindex $pair 1] }
  }
  # A synchronizer's first stage may not end the run: the fixed element
  # after it is a lockup latch or another flip-flop's scan input, which
  # would give the first stage a second load beside its second stage
  # (top_scan_stitch.tcl keeps the same rule when it builds the segments).
  # It trades places with the nearest earlier cell that is not one.
  if {[restitch_first [lindex $order end]]} {
    set end [expr {[llength $order] - 1}]
    set swapped 0
    for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
      if {![restitch_first [lindex $order $i]]} {
        set cell [lindex $order $i]
        set order [lreplace $order $i $i [lindex $order end]]
        set order [lreplace $order $end $end $cell]
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      utl::error FLW 996 "top_scan_restitch: a run of [llength $order] cells can only end on a synchronizer's first stage"
    }
  }
  set net $first_net
  foreach element $order {
    lassign $element kind flop pin next
    $pin disconnect
    $pin connect $net
    set net $next
  }
  return $net
}

set segments 0
set reordered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lsu_part"} continue
  foreach iterm [$inst getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # runs of scan cells between fixed elements: {net ahead, cells, the
    # fixed element's input pin after the run}
    set runs {}
    set run {}
    set run_net $net
    while {1} {
      set element [restitch_next $block $net]
      if {$element eq ""} break
      if {[lindex $element 0] eq "fixed"} {
        lappend runs [list $run_net $run [lindex $element 2]]
        set run {}
        set run_net [lindex $element 3]
      } else {
        lappend run $element
      }
      set net [lindex $element 3]
    }
    lappend runs [list $run_net $run ""]
    incr segments

    # The segment's last flip-flop stays beside scan_out, so in the last run
    # it is the fixed element after the reordered cells.
    set count [llength $runs]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $runs $i] first_net run follower
      if {$i == $count - 1 && [llength $run] > 0} {
        set follower [lindex [lindex $run end] 2]
        set run [lrange $run 0 end-1]
      }
      if {[llength $run] < 3} continue
      set falling 0
      foreach element $run {
        if {[string match SDFL* [[[lindex $element 1] getMaster] getName]]} { set falling 1 }
      }
      if {$falling} continue

      set new_end [restitch_run $run $first_net]
      if {$follower ne ""} {
        $follower disconnect
        $follower connect $new_end
      }
      incr reordered [llength $run]
    }
  }
}

utl::info FLW 995 "top_scan_restitch: $reordered scan cells reordered by clock leaf in $segments segments"
