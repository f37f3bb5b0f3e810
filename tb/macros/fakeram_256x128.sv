// ----------------------------------------------------------------------------
// fakeram_256x128.sv : single-port RAM model with fault injection
// ----------------------------------------------------------------------------
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  string        path;

  initial path = $sformatf("%m");

  // a stuck bit reads at its stuck value
  function automatic logic [127:0] faulty(input logic [127:0] word, input int address);
    logic [127:0] value;
    value = word;
    if (lsu_fault_pkg::hit(path, address)) begin
      for (int i = 0; i < 128; i++) begin
        if (i == lsu_fault_pkg::fault_bit) begin
          value[i] = lsu_fault_pkg::fault_value;
        end
      end
    end
    for (int k = 0; k < lsu_fault_pkg::EXTRA_FAULTS; k++) begin
      if (lsu_fault_pkg::extra_hit(k, path, address)) begin
        for (int i = 0; i < 128; i++) begin
          if (i == lsu_fault_pkg::extra_bit[k]) begin
            value[i] = lsu_fault_pkg::extra_value[k];
          end
        end
      end
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= faulty(mem[addr_in], int'(addr_in));
    end
  end

endmodule
