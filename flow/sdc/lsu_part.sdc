# ----------------------------------------------------------------------------
# lsu_part.sdc : partition constraints for every sign-off mode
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
  error "lsu_part.sdc: unknown mode '$mode'"
}

# ============================================================================
# Clock
# ============================================================================

if {$mode eq "shift"} {
  set core_period 10000
  set core_setup  300
} else {
  set core_period 892
  set core_setup  27
}
set hold_margin 8

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup  [get_clocks clk_core]
set_clock_uncertainty -hold  $hold_margin [get_clocks clk_core]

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

# The register file has a typical view only, so it carries 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Port environment
# ============================================================================

set held_ports {clk_core}
if {$mode ne "flow"} {
  lappend held_ports test_mode
}
if {$mode ni {shift flow}} {
  lappend held_ports scan_en
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $held_ports} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]

# Timing views are written without a driver on the clock, which would
# otherwise enter every arc of the model.
if {[info exists ::env(LSU_VIEW_SDC)] && $::env(LSU_VIEW_SDC)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $data_outputs

# ============================================================================
# Partition boundary budget
# ============================================================================

# Every port is registered on both sides. The partition keeps 35% of the
# core period between its pin and its register, and the top takes the rest.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk_core]
set port_budget [expr {0.65 * $core_period}]

set scan_ports [get_ports scan_out*]
if {$mode eq "shift"} {
  set scan_ports [get_ports {scan_in* scan_out*}]
}
set boundary_inputs {}
foreach port $data_inputs {
  if {$port ni $scan_ports} {
    lappend boundary_inputs $port
  }
}
set boundary_outputs {}
foreach port $data_outputs {
  if {$port ni $scan_ports} {
    lappend boundary_outputs $port
  }
}

set_input_delay  {*}$outside -max $port_budget $boundary_inputs
set_input_delay  {*}$outside -min 0            $boundary_inputs
set_output_delay {*}$outside -max $port_budget $boundary_outputs
set_output_delay {*}$outside -min 0            $boundary_outputs

# Each chain leaves through a lockup latch that launches on the falling
# edge. At speed a scan output only feeds the scan input of the top
# segment's first flip-flop, which samples it in shift alone, so it keeps
# 10% of the period outside the partition.
if {$mode ne "shift"} {
  set_output_delay {*}$outside -max [expr {0.10 * $core_period}] [get_ports scan_out*]
  set_output_delay {*}$outside -min 0                             [get_ports scan_out*]
}

# In the flow's own mode the test pins are timed only to get their trees
# built and hold repaired. Shift gives scan_en 40% of a 10 ns period and the
# other modes hold both pins, so here they take no budget outside.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
}

# In the flow's own mode repair_design also splits wide nets. Sign-off run 7
# on part-vt-1 missed setup by 51.2 ps at 181 endpoints, all on the fan-outs
# of req_ready and wb_ready (72 and more loads on one buffer), whose long
# nets the flow's placement estimate had read about 50 ps better than the
# extraction. Trees of at most 24 loads a net keep each net short enough
# for the estimate to hold. The sign-off modes set no such bound.
if {$mode eq "flow"} {
  set_max_fanout 24 [current_design]
}

# In shift the scan pins take the top's scan budget of 40% of the period.
if {$mode eq "shift"} {
  set scan_budget [expr {0.40 * $core_period}]
  set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
  set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
  set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
  set_output_delay {*}$outside -min 0            [get_ports scan_out*]
}
