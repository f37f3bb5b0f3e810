// ----------------------------------------------------------------------------
// set_wins.v : state-table stand-ins in which set wins over reset
// ----------------------------------------------------------------------------
module kit_dff (output reg q, input clk, input d);
  always @(posedge clk) q <= d;
endmodule

module kit_dff_sr (output reg q, input clk, input d, input s, input r);
  reg clk_last = 1'b0;
  always @(clk or s or r) begin
    if (s) q <= 1'b1;
    else if (r) q <= 1'b0;
    else if (clk && !clk_last) q <= d;
    clk_last = clk;
  end
endmodule

module kit_latch (output reg q, input clk, input d);
  always_latch begin
    if (clk) q = d;
  end
endmodule
