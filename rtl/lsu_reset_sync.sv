// ----------------------------------------------------------------------------
// lsu_reset_sync.sv : reset synchronizer with test bypass
// ----------------------------------------------------------------------------
module lsu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // No scan flip-flop in the library has an asynchronous reset, so the
  // release is synchronized and the flip-flops behind it reset synchronously.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1 & rst_pin_n;
  end

  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
