// ----------------------------------------------------------------------------
// case_part.v : lsu_part netlist with a reset ready flag
// ----------------------------------------------------------------------------
module lsu_part (clk_core,
    rst_core_n,
    ready);
  input clk_core;
  input rst_core_n;
  output ready;

  wire ready_qn;

  DFFHQNx1_ASAP7_75t_R ready_reg (.QN(ready_qn),
    .D(rst_core_n),
    .CLK(clk_core));
  INVx1_ASAP7_75t_R ready_inv (.Y(ready),
    .A(ready_qn));
endmodule
