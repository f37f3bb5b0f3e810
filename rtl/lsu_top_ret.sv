// ----------------------------------------------------------------------------
// lsu_top_ret.sv : L1 return register and routing
// ----------------------------------------------------------------------------
module lsu_top_ret (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,

  // L1 return port
  input  logic              l1r_valid,
  output logic              l1r_ready,
  input  logic [8:0]        l1r_tag,
  input  logic              l1r_error,
  input  logic [255:0]      l1r_data,

  // partition returns
  input  logic [3:0]        part_ready,
  output logic [3:0]        ret_valid,
  output logic [3:0][5:0]   ret_entry,
  output logic [3:0]        ret_error,
  output logic [3:0][255:0] ret_data,

  // descriptor fill return
  output logic              fill_valid,
  output logic [7:0]        fill_index,
  output logic              fill_error,
  output logic [255:0]      fill_data,

  output logic              idle
);

  logic       take;
  logic       fill_take;
  logic       fill_clk;
  logic [3:0] part_take;

  // Ready rises once every partition is out of reset.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      l1r_ready <= 1'b0;
    end else begin
      l1r_ready <= &part_ready;
    end
  end

  assign take      = l1r_valid & l1r_ready;
  assign fill_take = take & l1r_tag[8];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ret_valid  <= 4'd0;
      fill_valid <= 1'b0;
    end else begin
      ret_valid  <= part_take;
      fill_valid <= fill_take;
    end
  end

  // Every partition and the descriptor fill have their own return register,
  // which drives the partition's inputs directly with no second stage. One
  // shared register would have to reach across the whole die in a cycle.
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic         data_clk;
    logic [5:0]   entry_q;
    logic         error_q;
    logic [255:0] data_q;

    assign part_take[p] = take & ~l1r_tag[8] & (l1r_tag[7:6] == 2'(p));

    // l1r_valid and l1r_tag arrive late in the cycle, so the gate opens on
    // the registered l1r_ready and they select the load at the flip-flops.
    lsu_clock_gate u_data_gate (
      .clk     (clk_core),
      .enable  (l1r_ready),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (part_take[p]) begin
        entry_q <= l1r_tag[5:0];
        error_q <= l1r_error;
        data_q  <= l1r_data;
      end
    end

    assign ret_entry[p] = entry_q;
    assign ret_error[p] = error_q;
    assign ret_data[p]  = data_q;
  end

  lsu_clock_gate u_fill_gate (
    .clk     (clk_core),
    .enable  (l1r_ready),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (fill_take) begin
      fill_index <= l1r_tag[7:0];
      fill_error <= l1r_error;
      fill_data  <= l1r_data;
    end
  end

  assign idle = (ret_valid == 4'd0) & ~fill_valid;

endmodule
