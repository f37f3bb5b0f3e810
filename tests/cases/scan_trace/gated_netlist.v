// ----------------------------------------------------------------------------
// gated_netlist.v : scan outputs gated by scan_en at the pins
// ----------------------------------------------------------------------------
module scan_case (clk_core,
    tck,
    rst_core_n,
    data_in,
    data_out,
    scan_in,
    scan_out,
    scan_en,
    test_mode);
  input clk_core;
  input tck;
  input rst_core_n;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input scan_en;
  input test_mode;

  wire clk_core_buf;
  wire clk_core_gated;
  wire enable;
  wire f0_qn;
  wire f1_d;
  wire f1_qn;
  wire lockup_q;
  wire f2_qn;
  wire g0_d;
  wire g0_qn;
  wire g0_scan;
  wire g1_qn;
  wire scan_en_buf;

  // clock tree and gate
  BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk_core), .Y(clk_core_buf));
  AND2x2_ASAP7_75t_R u_enable (.A(data_in), .B(rst_core_n), .Y(enable));
  ICGx1_ASAP7_75t_R u_icg (.GCLK(clk_core_gated), .ENA(enable), .SE(scan_en), .CLK(clk_core_buf));

  // chain 0: clk_core, lockup latch, tck
  SDFHx1_ASAP7_75t_R f0 (.QN(f0_qn), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .CLK(clk_core));
  NAND2xp33_ASAP7_75t_SL u_f1_d (.A(f0_qn), .B(data_in), .Y(f1_d));
  SDFHx1_ASAP7_75t_R f1 (.QN(f1_qn), .D(f1_d), .SE(scan_en), .SI(f0_qn), .CLK(clk_core_buf));
  DLLx1_ASAP7_75t_R lockup_0 (.Q(lockup_q), .D(f1_qn), .CLK(clk_core_buf));
  SDFHx1_ASAP7_75t_L f2 (.QN(f2_qn), .D(f1_qn), .SE(scan_en), .SI(lockup_q), .CLK(tck));
  BUFx2_ASAP7_75t_R u_scan_en (.A(scan_en), .Y(scan_en_buf));
  AND2x2_ASAP7_75t_R u_out0 (.A(f2_qn), .B(scan_en_buf), .Y(scan_out[0]));

  // chain 1: gated clk_core, inverter on the scan path
  XOR2xp5_ASAP7_75t_R u_g0_d (.A(data_in), .B(f2_qn), .Y(g0_d));
  SDFHx1_ASAP7_75t_R g0 (.QN(g0_qn), .D(g0_d), .SE(scan_en), .SI(scan_in[1]), .CLK(clk_core_gated));
  INVx1_ASAP7_75t_R u_g0_scan (.A(g0_qn), .Y(g0_scan));
  SDFHx1_ASAP7_75t_R g1 (.QN(g1_qn), .D(g0_qn), .SE(scan_en), .SI(g0_scan), .CLK(clk_core_gated));
  AND2x2_ASAP7_75t_R u_out1 (.A(g1_qn), .B(scan_en), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R u_data (.A(g1_qn), .Y(data_out));

  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
