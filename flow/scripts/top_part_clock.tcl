# ----------------------------------------------------------------------------
# top_part_clock.tcl : partition clock pins off the top's tree
# ----------------------------------------------------------------------------
# Sourced twice. Ahead of the tree (CTS_LEVEL_STEP = detach) the partitions'
# clock pins leave clk_core, so the builder balances the top's flip-flops
# and gate copies alone. Its own mode would read the partitions' insertion
# delay and delay the register tree to match, which gave the top's
# flip-flops 914 ps of latency behind 316 delay buffers. After the tree
# (attach) each pin hangs on the clock port's net, ahead of the root
# buffer, because a partition's own tree (250 to 400 ps at SS) already
# takes about as long as the top's, and the wire from the port is buffered.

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
  foreach pin $pins {
    $pin connect $port_net
  }
  estimate_parasitics -placement
  repair_clock_nets
  utl::info FLW 965 "top_part_clock: 4 partition clock pins on the clock port's net, its wire buffered"
} else {
  utl::error FLW 966 "top_part_clock: unknown step '$step'"
}
