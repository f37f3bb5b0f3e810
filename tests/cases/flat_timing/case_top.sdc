# ----------------------------------------------------------------------------
# case_top.sdc : constraints of the flat timing cases
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

create_clock -name clk_core -period 892 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set_input_delay  {*}$outside -max 400 [get_ports data_in]
set_input_delay  {*}$outside -min 50  [get_ports data_in]
set_output_delay {*}$outside -max 400 [get_ports data_out]
set_output_delay {*}$outside -min 0   [get_ports data_out]
