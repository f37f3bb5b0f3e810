// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : two-port register file model with fault injection
// ----------------------------------------------------------------------------
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  string       path;

  initial path = $sformatf("%m");

  // a stuck bit reads at its stuck value
  function automatic logic [63:0] faulty(input logic [63:0] word, input int address);
    logic [63:0] value;
    value = word;
    if (lsu_fault_pkg::hit(path, address)) begin
      for (int i = 0; i < 64; i++) begin
        if (i == lsu_fault_pkg::fault_bit) begin
          value[i] = lsu_fault_pkg::fault_value;
        end
      end
    end
    for (int k = 0; k < lsu_fault_pkg::EXTRA_FAULTS; k++) begin
      if (lsu_fault_pkg::extra_hit(k, path, address)) begin
        for (int i = 0; i < 64; i++) begin
          if (i == lsu_fault_pkg::extra_bit[k]) begin
            value[i] = lsu_fault_pkg::extra_value[k];
          end
        end
      end
    end
    return value;
  endfunction

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // reads see the word before a write of the same edge
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= faulty(mem[raddr_in], int'(raddr_in));
    end
  end

endmodule
