// ----------------------------------------------------------------------------
// good_netlist.v : hierarchical netlist with 20% SLVT cells
// ----------------------------------------------------------------------------
module leaf (a, b, clk, y);
  input a, b, clk;
  output y;
  wire n1, n2, n3;
  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R \u_buf[0] (.A(n2), .Y(n3));
  (* keep *)
  DFFHQNx1_ASAP7_75t_R u_flop (.D(n3), .CLK(clk), .QN(y));
endmodule

module top (a, b, clk, y0, y1);
  input a, b, clk;
  output y0, y1;
  wire n0;
  leaf u_leaf0 (.a(a), .b(b), .clk(clk), .y(y0));
  leaf u_leaf1 (.a(b), .b(a), .clk(clk), .y(n0));
  INVx2_ASAP7_75t_L u_out (.A(n0), .Y(y1));
  TIELOx1_ASAP7_75t_L u_tie ();
  TAPCELL_ASAP7_75t_SL u_tap0 ();
  TAPCELL_ASAP7_75t_SL u_tap1 ();
  DECAPx2_ASAP7_75t_SL u_decap ();
  FILLERxp5_ASAP7_75t_SL u_fill ();
  fakeram_256x128 u_ram ();
endmodule
