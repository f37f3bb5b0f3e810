// ----------------------------------------------------------------------------
// lsu_part_ready_reg.sv : state selected by a late ready input
// ----------------------------------------------------------------------------
module lsu_part_ready_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             ready,
  input  logic [WIDTH-1:0] next_ready,
  input  logic [WIDTH-1:0] next_stalled,
  output logic [WIDTH-1:0] q
);

  // Kept as its own module, so synthesis leaves the ready input on the
  // last multiplexer and does not fold it into the logic ahead of it.
  always_ff @(posedge clk) begin
    q <= ready ? next_ready : next_stalled;
  end

endmodule
