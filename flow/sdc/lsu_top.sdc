# ----------------------------------------------------------------------------
# lsu_top.sdc : top-level constraints for every sign-off mode
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
# The flow runs in its own mode, functional clocks with scan_en and
# test_mode left free, so that their nets are buffered and shift paths get
# hold repair. Sign-off holds them by case analysis in its four modes.
if {$mode ni {func shift capture bist flow}} {
  error "lsu_top.sdc: unknown mode '$mode'"
}

proc port_list {direction patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# ============================================================================
# Clocks
# ============================================================================

set hold_margin 8

# The tester drives all three clock pins with one 10 ns shift clock.
if {$mode eq "shift"} {
  create_clock -name clk_core   -period 10000 [get_ports clk_core]
  create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
  create_clock -name tck        -period 10000 [get_ports tck]
  set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_fabric tck}]
} else {
  create_clock -name clk_core   -period 892   [get_ports clk_core]
  create_clock -name clk_fabric -period 1666  [get_ports clk_fabric]
  create_clock -name tck        -period 20000 [get_ports tck]
  set_clock_uncertainty -setup 27  [get_clocks clk_core]
  set_clock_uncertainty -setup 50  [get_clocks clk_fabric]
  set_clock_uncertainty -setup 600 [get_clocks tck]
}
set_clock_uncertainty -hold $hold_margin [get_clocks {clk_core clk_fabric tck}]

# ============================================================================
# Test control
# ============================================================================

switch $mode {
  func -
  bist {
    # Test logic is off in functional and BIST operation.
    set_case_analysis 0 [get_ports test_mode]
    # Scan enable is low in every mode but shift.
    set_case_analysis 0 [get_ports scan_en]
  }
  capture {
    # Capture runs the functional paths at speed with test_mode set.
    set_case_analysis 1 [get_ports test_mode]
    # Scan enable is low in every mode but shift.
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift keeps test_mode set and times scan_en as an input.
    set_case_analysis 1 [get_ports test_mode]
  }
  flow {
    # Nothing is held, so the flow buffers both nets and repairs shift paths.
  }
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The descriptor cache and store buffer macros have typical views only, so
# they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Shift mode: every port on the shift clock
# ============================================================================

if {$mode eq "shift"} {
  set shift_outside [at_mean_arrival clk_core]
  set shift_budget  [expr {0.40 * 10000}]
  set shift_inputs  {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_fabric tck test_mode}} {
      lappend shift_inputs $port
    }
  }
  set_input_delay  {*}$shift_outside -max $shift_budget $shift_inputs
  set_input_delay  {*}$shift_outside -min 0             $shift_inputs
  set_output_delay {*}$shift_outside -max $shift_budget [all_outputs]
  set_output_delay {*}$shift_outside -min 0             [all_outputs]
}

# ============================================================================
# At-speed modes
# ============================================================================

# Every remaining section applies to the functional clocks only.
if {$mode ne "shift"} {

  # ============================================================================
  # Core clock interfaces
  # ============================================================================

  set core_outside [at_mean_arrival clk_core]

  foreach {prefix budget} {opi_ 360 l1r_ 450 l1q_ 400 wb_ 360} {
    set inputs  [port_list input  ${prefix}*]
    set outputs [port_list output ${prefix}*]
    set_input_delay  {*}$core_outside -max $budget $inputs
    set_input_delay  {*}$core_outside -min 0       $inputs
    set_output_delay {*}$core_outside -max $budget $outputs
    set_output_delay {*}$core_outside -min 0       $outputs
  }

  # Scan ports are timed on the core clock at 40% of its period. The scan
  # inputs only reach scan inputs of flops, which scan_en holds off here.
  # In the flow's mode scan_en and test_mode are core-clock inputs too.
  set scan_budget [expr {0.40 * 892}]
  set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in*]
  set_input_delay  {*}$core_outside -min 0            [get_ports scan_in*]
  set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
  set_output_delay {*}$core_outside -min 0            [get_ports scan_out*]
  if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_outside -min 0            [get_ports {scan_en test_mode}]
    # scan_en changes only in shift, where a rising-edge load has 10 ns less
    # the 4 ns input budget and the uncertainty, 5.7 ns. Seven core periods
    # give it that budget here too. At one core period no tree of 10,000
    # loads across the die would meet it, and its misses took the placer's
    # timing weights from the functional paths. The TAP's falling-edge TDO
    # flip-flop, with 0.7 ns in shift, is served by a scan_en branch of its
    # own that the flow builds.
    set_multicycle_path -setup 7 -from [get_ports scan_en]
    set_multicycle_path -hold  6 -from [get_ports scan_en]
    # The core-to-fabric and core-to-TCK bounds below would otherwise bind
    # scan_en to one core period at the register port and the TAP.
    set_max_delay [expr {7 * 892}] -from [get_ports scan_en] -to [get_clocks {clk_fabric tck}]
    # test_mode is held at one value in every sign-off mode, so none of its
    # paths is timed there. Its tree to the reset bypass of every domain
    # failed the core-to-fabric bound by 427 ps after the clock tree and
    # drew repair from the functional paths, so the flow's mode cuts it.
    set_false_path -from [get_ports test_mode]
  }

  # The partitions sample scan_in only in shift. In every at-speed sign-off
  # mode scan_en is held at 0, so each partition flip-flop takes its
  # functional input, which the partition's timing view cannot show. The
  # pins stand on the east edge, about 0.5 mm from partition 0, so these
  # paths get two core periods, and shift times them at 10 ns. The flow's
  # own mode takes the same bound. The bound names the partition pins with
  # -through, so that it holds where they end a path (the partition as a
  # macro) and where the path goes on to the scan flip-flops inside (flat
  # timing across the hierarchy, which read them as no valid endpoint).
  set_multicycle_path -setup 2 -from [get_ports scan_in*] -through [get_pins u_part*/scan_in*]
  set_multicycle_path -hold  1 -from [get_ports scan_in*] -through [get_pins u_part*/scan_in*]

  # The partitions' scan outputs the other way: each is launched by its
  # chain's lockup latch, which opens on the falling edge, and reaches only
  # scan inputs of top flip-flops, top lockup latches and the scan output
  # gates (the top's scan trace fails on any other load: make
  # top-scan-trace, and top-scan-trace-fanout for a bad case). In every
  # at-speed sign-off mode scan_en is held at 0, so those flip-flops take
  # their functional inputs and the gates hold the scan outputs low: the
  # paths carry data only in shift, which times them at 10 ns. At speed
  # they had half a core period and missed by up to 213.9 ps after the tree
  # of run top-route-3b. They get two core periods, in the flow's mode too,
  # so that repair leaves them alone. The RTL leaves the partition scan
  # outputs open until the chains are stitched after global placement, so
  # the bound goes only on the outputs whose net has a load: on the
  # synthesized netlist it would match no path.
  set part_scan_outs {}
  foreach pin [get_pins -quiet u_part*/scan_out*] {
    set net [get_nets -quiet -of_objects $pin]
    # an open pin gives no net, or a null handle in some readers
    if {[llength $net] == 1 && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend part_scan_outs $pin
    }
  }
  if {[llength $part_scan_outs] > 0} {
    set_multicycle_path -setup 2 -through $part_scan_outs
    set_multicycle_path -hold  1 -through $part_scan_outs
  }

  # ============================================================================
  # Fabric clock interface
  # ============================================================================

  set fabric_outside [at_mean_arrival clk_fabric]

  set_input_delay  {*}$fabric_outside -max 800 [port_list input  ahb_*]
  set_input_delay  {*}$fabric_outside -min 0   [port_list input  ahb_*]
  set_output_delay {*}$fabric_outside -max 800 [port_list output ahb_*]
  set_output_delay {*}$fabric_outside -min 0   [port_list output ahb_*]

  # ============================================================================
  # TAP interface
  # ============================================================================

  set tap_outside [at_mean_arrival tck]
  set tap_budget  [expr {0.40 * 20000}]

  set_input_delay  {*}$tap_outside -max $tap_budget [get_ports {tms tdi}]
  set_input_delay  {*}$tap_outside -min 0           [get_ports {tms tdi}]
  set_output_delay {*}$tap_outside -max $tap_budget [get_ports tdo]
  set_output_delay {*}$tap_outside -min 0           [get_ports tdo]

  # ============================================================================
  # Resets
  # ============================================================================

  # The reset pins are asynchronous. rst_core_n and rst_fabric_n enter
  # two-flop synchronizers, which test_mode bypasses in capture, and trst_n
  # clears the TAP directly, so each is bounded to one core period.
  set_max_delay 892 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n trst_n}]
  # An asynchronous reset pin has no hold relation to any clock.
  set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n trst_n}]

  # ============================================================================
  # Clock domain crossings
  # ============================================================================

  # The three clocks are asynchronous. Every crossing goes through a two-flop
  # synchronizer or a handshake whose data is held until acknowledged. Each
  # direction is bounded to one core period, which keeps the skew across a
  # held bus under one sample of the receiver, and has no hold check. Clock
  # groups are not used, because they would drop the bound. The fabric clock
  # and TCK share no path.

  # Fabric to core: the register snapshot, invalidation and counter read
  # requests, each held until acknowledged.
  set_max_delay 892 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
  # Fabric to core: asynchronous, so no hold check.
  set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

  # Core to fabric: acknowledges and counter values, held until the register
  # port has sampled them.
  set_max_delay 892 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
  # Core to fabric: asynchronous, so no hold check.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

  # TAP to core: the BIST control level, which the core synchronizes.
  set_max_delay 892 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
  # TAP to core: asynchronous, so no hold check.
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]

  # Core to TAP: BIST status, held in the core domain while the TAP captures it.
  set_max_delay 892 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
  # Core to TAP: asynchronous, so no hold check.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

}
