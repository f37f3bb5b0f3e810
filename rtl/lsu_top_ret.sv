// ----------------------------------------------------------------------------
// lsu_top_ret.sv : L1 return register and routing
// ----------------------------------------------------------------------------
module lsu_top_ret (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  // L1 return port
  input  logic         l1r_valid,
  output logic         l1r_ready,
  input  logic [8:0]   l1r_tag,
  input  logic         l1r_error,
  input  logic [255:0] l1r_data,

  // partition returns
  input  logic [3:0]   part_ready,
  output logic [3:0]   ret_valid,
  output logic [5:0]   ret_entry,
  output logic         ret_error,
  output logic [255:0] ret_data,

  // descriptor fill return
  output logic         fill_valid,
  output logic [7:0]   fill_index,

  output logic         idle
);

  logic       take;
  logic       data_clk;
  logic [7:0] tag;

  // Ready rises once every partition is out of reset. The return register
  // drives the partition inputs directly, with no second stage.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      l1r_ready <= 1'b0;
    end else begin
      l1r_ready <= &part_ready;
    end
  end

  assign take = l1r_valid & l1r_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ret_valid  <= 4'd0;
      fill_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        ret_valid[p] <= take & ~l1r_tag[8] & (l1r_tag[7:6] == 2'(p));
      end
      fill_valid <= take & l1r_tag[8];
    end
  end

  lsu_clock_gate u_data_gate (
    .clk     (clk_core),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    tag       <= l1r_tag[7:0];
    ret_error <= l1r_error;
    ret_data  <= l1r_data;
  end

  assign ret_entry  = tag[5:0];
  assign fill_index = tag[7:0];

  assign idle = (ret_valid == 4'd0) & ~fill_valid;

endmodule
