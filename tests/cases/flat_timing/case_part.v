// ----------------------------------------------------------------------------
// case_part.v : partition of the flat timing cases
// ----------------------------------------------------------------------------
module case_part (clk_core,
    data_in,
    data_out);
  input clk_core;
  input data_in;
  output data_out;

  wire data_buf;
  wire data_qn;

  BUFx2_ASAP7_75t_R u_in (.A(data_in),
    .Y(data_buf));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk_core),
    .D(data_buf),
    .QN(data_qn));
  INVx1_ASAP7_75t_R u_out (.A(data_qn),
    .Y(data_out));
  // a driver that reaches no pin, as a clock tree's dummy load does: the
  // extraction has no net for it, and the check passes it
  TIEHIx1_ASAP7_75t_R u_open_tie (.H());
endmodule
