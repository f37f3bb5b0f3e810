// ----------------------------------------------------------------------------
// case_top.v : two partitions in a row, with a partition stub
// ----------------------------------------------------------------------------
// The stub stands where a top netlist declares its hardened block, and the
// partition netlist must replace it.
module case_part (clk_core,
    data_in,
    data_out);
  input clk_core;
  input data_in;
  output data_out;
endmodule

module case_top (clk_core,
    data_in,
    spare_in,
    data_out);
  input clk_core;
  input data_in;
  // an unread input port, a driver that reaches no pin
  input spare_in;
  output data_out;

  wire launch_qn;
  wire launch;
  wire middle;
  wire back;
  wire capture_qn;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk_core),
    .D(data_in),
    .QN(launch_qn));
  INVx1_ASAP7_75t_R u_launch_inv (.A(launch_qn),
    .Y(launch));
  case_part u_part0 (.clk_core(clk_core),
    .data_in(launch),
    .data_out(middle));
  case_part u_part1 (.clk_core(clk_core),
    .data_in(middle),
    .data_out(back));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk_core),
    .D(back),
    .QN(capture_qn));
  INVx1_ASAP7_75t_R u_capture_inv (.A(capture_qn),
    .Y(data_out));
endmodule
