# ----------------------------------------------------------------------------
# top_part_clock.tcl : partition clock pins off the top's tree, then fed from the port
# ----------------------------------------------------------------------------
# Sourced twice. Ahead of the tree (CTS_LEVEL_STEP = detach) the partitions'
# clock pins leave clk_core, so the builder balances the top's flip-flops
# and gate copies alone. Its own mode would read the partitions' insertion
# delay and delay the register tree to match, which gave the top's
# flip-flops 914 ps of latency behind 316 delay buffers.
#
# After the tree (attach) each pin is fed from the clock port's net through
# a buffer of its own, its wire is buffered alone and then cut into
# segments of at most PART_CLOCK_FEED_SEGMENT_UM (if set). A partition's own
# tree delays its registers by PART_CLOCK_INSERTION (the partition's mean
# register latency at the slow and the fast corner, in ps, measured on its
# final database by clock_latency.tcl), so its pin should see the top
# registers' mean arrival less that delay. The pins lie 130 to 340 um from
# the clock port, and their wire alone takes longer than that aim, so the
# top's register tree is delayed at its root (PART_CLOCK_DELAY_CELL, one
# at a time on every load of the port's net but the feeds) until its mean
# arrival stands the insertion after the latest pin; pins that then arrive
# early are delayed at the pin, each to within PART_CLOCK_TOLERANCE_PS.
#
# History: hung on the clock port's net with no delay at the root, the pins
# saw 100 to 215 ps at the fast corner against the top registers' 353 ps
# mean, and boundary paths from the partitions missed hold by up to 93 ps
# (run top-route-1). Hung on a trunk net directly, they loaded it so that
# the trunk was buffered again and half the top's registers came 43 ps
# later. Tapped from the tree's earliest nets through their own buffers
# (runs top-route-2 to top-route-4), they arrived 30 to 160 ps after the
# aim.

set block [ord::get_db_block]
set step  $::env(CTS_LEVEL_STEP)

set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
  utl::error FLW 961 "top_part_clock: no clk_core port"
}
set port_net [$port getNet]

set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lsu_part"} {
    lappend pins [$inst findITerm clk_core]
  }
}
if {[llength $pins] != 4} {
  utl::error FLW 962 "top_part_clock: [llength $pins] partition clock pins, 4 expected"
}

if {$step eq "detach"} {
  foreach pin $pins {
    if {[$pin getNet] ne $port_net} {
      utl::error FLW 963 "top_part_clock: [[$pin getInst] getName]/clk_core is not on the clock port's net"
    }
    $pin disconnect
  }
  utl::info FLW 964 "top_part_clock: 4 partition clock pins left clk_core ahead of the tree"
} elseif {$step eq "attach"} {
  foreach name {PART_CLOCK_INSERTION PART_CLOCK_DELAY_CELL PART_CLOCK_TOLERANCE_PS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 1006 "top_part_clock: $name is not set"
    }
  }
  if {[llength $::env(PART_CLOCK_INSERTION)] != 2} {
    utl::error FLW 1006 "top_part_clock: PART_CLOCK_INSERTION must give the slow and the fast insertion in ps"
  }
  lassign $::env(PART_CLOCK_INSERTION) insertion_slow insertion_fast
  set tolerance $::env(PART_CLOCK_TOLERANCE_PS)
  set delay_cell [lindex [get_lib_cells $::env(PART_CLOCK_DELAY_CELL)] 0]
  if {$delay_cell eq ""} {
    utl::error FLW 1006 "top_part_clock: no cell $::env(PART_CLOCK_DELAY_CELL)"
  }
  set_propagated_clock [all_clocks]

  # the top registers' mean arrival on clk_core at both corners (the
  # partitions' own clock pins, which a block's timing view may list as
  # registers, do not count)
  proc tpc_mean {} {
    set sum_slow 0.0
    set sum_fast 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk_core] < 0} {
        continue
      }
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        continue
      }
      set sum_slow [expr {$sum_slow + $late}]
      set sum_fast [expr {$sum_fast + $early}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 1007 "top_part_clock: no clk_core register has a clock arrival"
    }
    return [list [expr {$sum_slow / $count}] [expr {$sum_fast / $count}] $count]
  }
  proc tpc_update {} {
    estimate_parasitics -placement
    report_checks -path_delay max > /dev/null
  }
  proc tpc_arrival {pin} {
    set sta_pin [get_pins [[$pin getInst] getName]/clk_core]
    return [list [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_min_rise]]
  }

  # The blocks (partitions and SRAM macros) and the core, where a feed
  # buffer may not stand.
  proc tpc_blocks {halo} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
    return $boxes
  }
  # a point moved out of any block to the nearest edge, and into the core
  proc tpc_free_point {x y boxes core} {
    lassign $core cx0 cy0 cx1 cy1
    for {set round 0} {$round < 4} {incr round} {
      set moved 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set best {}
          foreach cand [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $cand nx ny
            if {$nx < $cx0 || $nx > $cx1 || $ny < $cy0 || $ny > $cy1} {
              continue
            }
            set d [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best eq "" || $d < [lindex $best 0]} {
              set best [list $d $nx $ny]
            }
          }
          if {$best ne ""} {
            lassign $best d x y
            set moved 1
          }
        }
      }
      if {!$moved} {
        break
      }
    }
    set x [expr {min(max($x, $cx0), $cx1)}]
    set y [expr {min(max($y, $cy0), $cy1)}]
    return [list $x $y]
  }
  # Walks each feed from the pin back to its tap and splits every net
  # whose driver stands more than seg (dbu) from its load by buffers on the
  # straight line between them; returns the number of buffers added.
  proc tpc_cut_feeds {pins tap_names master seg dbu} {
    set block [ord::get_db_block]
    set core_box [$block getCoreArea]
    set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
    set boxes [tpc_blocks [expr {2 * $dbu}]]
    set added 0
    set index 0
    foreach pin $pins {
      set load $pin
      for {set hop 0} {$hop < 40} {incr hop} {
        set net [$load getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
          utl::error FLW 1091 "top_part_clock: feed net [$net getName] has no driver"
        }
        lassign [$driver getAvgXY] ok dx dy
        lassign [$load getAvgXY] ok lx ly
        set dist [expr {abs($dx - $lx) + abs($dy - $ly)}]
        set cuts [expr {int(ceil(double($dist) / $seg)) - 1}]
        set current $load
        for {set k 1} {$k <= $cuts} {incr k} {
          set f [expr {double($k) / ($cuts + 1)}]
          lassign [tpc_free_point [expr {round($lx + ($dx - $lx) * $f)}] [expr {round($ly + ($dy - $ly) * $f)}] $boxes $core] px py
          set name "part_clk_feed_${index}_$added"
          set inst [$current getInst]
          set sta_load [get_pins [$inst getName]/[[$current getMTerm] getName]]
          insert_buffer -buffer_cell [$master getName] -load_pins [list $sta_load] \
            -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
            -buffer_name $name -net_name "${name}_net"
          # insert_buffer appends a number to the name: the new buffer is
          # the load's driver
          set new_driver [[$current getNet] getFirstOutput]
          if {$new_driver eq "NULL" || ![string match "${name}*" [[$new_driver getInst] getName]]} {
            utl::error FLW 1091 "top_part_clock: insert_buffer made no $name"
          }
          set buffer [$new_driver getInst]
          [[$buffer findITerm Y] getNet] setSigType CLOCK
          [[$buffer findITerm A] getNet] setSigType CLOCK
          set current [$buffer findITerm A]
          incr added
        }
        set dinst [$driver getInst]
        if {[lsearch -exact $tap_names [$dinst getName]] >= 0} {
          break
        }
        set load [$dinst findITerm A]
        if {$load eq "NULL"} {
          utl::error FLW 1091 "top_part_clock: feed cell [$dinst getName] has no input A"
        }
      }
      incr index
    }
    return $added
  }

  tpc_update
  lassign [tpc_mean] mean_slow mean_fast count
  utl::info FLW 1008 [format "top_part_clock: %d registers, mean arrival %.1f ps slow, %.1f ps fast; partition pins aimed at %.1f and %.1f ps" \
    $count $mean_slow $mean_fast [expr {$mean_slow - $insertion_slow}] [expr {$mean_fast - $insertion_fast}]]

  # Each pin is fed from the clock port's net through a buffer of its own
  # at the port, and its wire is buffered alone (repair_clock_nets). In run
  # top-route-4 the pins were tapped from the built tree at the tap whose
  # predicted arrival came nearest the aim; the earliest taps stood 130 to
  # 270 um from the pins, which arrived 30 to 160 ps after the aim. No tap
  # can meet an aim that lies below the wire's own delay, so the top's
  # register tree is delayed at its root instead, below.
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set port_box [$port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set tap_names {}
  set index 0
  foreach pin $pins {
    set name "part_clk_tap_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "part_clk_$index"]
    $out_net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $out_net
    $pin connect $out_net
    lappend tap_names $name
    incr index
  }
  tpc_update
  repair_clock_nets
  tpc_update

  # Each feed is then cut into segments of at most
  # PART_CLOCK_FEED_SEGMENT_UM. The arrivals here come from placement with
  # clock wires estimated on M5, which matched the extracted mean of the
  # register tree within 3 ps; but a feed's long segments were routed on
  # M6 and M7, and read far faster once extracted (make-signoff-1: a
  # 144 um last segment to u_part0 took 84.2 ps estimated and 31.6 ps
  # extracted at SS, and the pins arrived 11 to 88 ps ahead of their aim).
  # Short segments keep the estimate's wire share small.
  if {[info exists ::env(PART_CLOCK_FEED_SEGMENT_UM)] && $::env(PART_CLOCK_FEED_SEGMENT_UM) ne ""} {
    set feed_added [tpc_cut_feeds $pins $tap_names $master \
      [expr {round($::env(PART_CLOCK_FEED_SEGMENT_UM) * $dbu)}] $dbu]
    utl::info FLW 1090 [format "top_part_clock: %d buffers cut the partition feeds into segments of at most %s um" \
      $feed_added $::env(PART_CLOCK_FEED_SEGMENT_UM)]
    tpc_update
  }
  set latest 0.0
  foreach pin $pins {
    lassign [tpc_arrival $pin] slow fast
    utl::info FLW 965 [format "top_part_clock: %s/clk_core fed from the port arrives at %.1f ps slow, %.1f ps fast" \
      [[$pin getInst] getName] $slow $fast]
    set latest [expr {max($latest, $slow)}]
  }

  # The register tree's root is delayed, buffer by buffer, on every load of
  # the port's net but the partition feeds, until the top registers' mean
  # arrival stands the partitions' insertion after the latest pin.
  set added 0
  set start_slow $mean_slow
  while {$mean_slow < $latest + $insertion_slow - $tolerance && $added < 60} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[lsearch -exact $tap_names [[$iterm getInst] getName]] < 0} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] == 0} {
      utl::error FLW 1009 "top_part_clock: the clock port's net has no tree load to delay"
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $loads \
      -buffer_name "part_clk_root_delay_$added" -net_name "part_clk_root_delay_${added}_net"
    incr added
    tpc_update
    lassign [tpc_mean] mean_slow mean_fast count
  }
  utl::info FLW 1043 [format "top_part_clock: register tree root delayed by %d buffers, mean arrival %.1f to %.1f ps slow (%.1f ps fast)" \
    $added $start_slow $mean_slow $mean_fast]

  # Pins that now arrive early are delayed at the pin to the aim.
  set target_slow [expr {$mean_slow - $insertion_slow}]
  set target_fast [expr {$mean_fast - $insertion_fast}]
  set index 0
  foreach pin $pins {
    set padded 0
    lassign [tpc_arrival $pin] slow fast
    while {$slow < $target_slow - $tolerance && $padded < 20} {
      set sta_pin [get_pins [[$pin getInst] getName]/clk_core]
      insert_buffer -buffer_cell $delay_cell -load_pins [list $sta_pin] \
        -buffer_name "part_clk_pad_${index}_$padded" -net_name "part_clk_pad_${index}_${padded}_net"
      incr padded
      tpc_update
      lassign [tpc_arrival $pin] slow fast
    }
    utl::info FLW 1010 [format "top_part_clock: %s/clk_core arrives at %.1f ps slow, %.1f ps fast (aim %.1f and %.1f), %d buffers at the pin" \
      [[$pin getInst] getName] $slow $fast $target_slow $target_fast $padded]
    incr index
  }
} else {
  utl::error FLW 966 "top_part_clock: unknown step '$step'"
}
