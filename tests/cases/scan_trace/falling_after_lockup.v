// ----------------------------------------------------------------------------
// falling_after_lockup.v : falling-edge flip-flop right after a lockup latch
// ----------------------------------------------------------------------------
module scan_edges (clk_core,
    tck,
    trst_n,
    data_in,
    data_out,
    scan_in,
    scan_out,
    scan_en,
    test_mode);
  input clk_core;
  input tck;
  input trst_n;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input scan_en;
  input test_mode;

  wire tck_low;
  wire scan_en_low;
  wire a0_qn;
  wire a1_qn;
  wire lockup_a_q;
  wire b0_qn;
  wire tdo_scan_d;
  wire tdo_qn;
  wire b1_qn;
  wire c0_qn;
  wire c1_qn;
  wire c2_qn;

  INVx2_ASAP7_75t_R u_tck_low (.A(tck), .Y(tck_low));
  INVx2_ASAP7_75t_R scan_en_inverter (.A(scan_en), .Y(scan_en_low));

  // chain 0: the TDO flop right after the lockup latch races with it
  SDFHx1_ASAP7_75t_R a0 (.QN(a0_qn), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R a1 (.QN(a1_qn), .D(a0_qn), .SE(scan_en), .SI(a0_qn), .CLK(clk_core));
  DLLx1_ASAP7_75t_R lockup_a (.Q(lockup_a_q), .D(a1_qn), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R b0 (.QN(b0_qn), .D(data_in), .SE(scan_en), .SI(tdo_qn), .CLK(tck));
  AO22x1_ASAP7_75t_R tdo_scan_mux (.A1(b0_qn), .A2(scan_en_low), .B1(lockup_a_q), .B2(scan_en), .Y(tdo_scan_d));
  DFFASRHQNx1_ASAP7_75t_R tdo (.QN(tdo_qn), .D(tdo_scan_d), .CLK(tck_low), .RESETN(trst_n), .SETN(1'b1));
  SDFHx1_ASAP7_75t_R b1 (.QN(b1_qn), .D(tdo_qn), .SE(scan_en), .SI(b0_qn), .CLK(tck));
  DLLx1_ASAP7_75t_R lockup_b (.Q(scan_out[0]), .D(b1_qn), .CLK(tck));

  // chain 1: an SDFL between two SDFH on one clock
  SDFHx1_ASAP7_75t_R c0 (.QN(c0_qn), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .CLK(clk_core));
  SDFLx1_ASAP7_75t_R c1 (.QN(c1_qn), .D(c0_qn), .SE(scan_en), .SI(c0_qn), .CLK(clk_core));
  SDFHx1_ASAP7_75t_R c2 (.QN(c2_qn), .D(c1_qn), .SE(scan_en), .SI(c1_qn), .CLK(clk_core));
  DLLx1_ASAP7_75t_R lockup_c (.Q(scan_out[1]), .D(c2_qn), .CLK(clk_core));
  BUFx2_ASAP7_75t_R u_data (.A(c2_qn), .Y(data_out));
endmodule
