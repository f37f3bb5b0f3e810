// ----------------------------------------------------------------------------
// three_cells.v : three-cell netlist, one of them SLVT
// ----------------------------------------------------------------------------
module three_cells (a, b, y, clk);
input a, b, clk;
output y;
wire n1, n2;
NAND2xp33_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));
DFFHQNx1_ASAP7_75t_L u3 (.D(n2), .CLK(clk), .QN(y));
TAPCELL_ASAP7_75t_SL t1 ();
endmodule
