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

  logic         take;
  logic         fill_take;
  logic         fill_clk;
  logic [3:0]   part_take;
  logic         in_clk;
  logic         in_valid;
  logic [8:0]   in_tag;
  logic         in_error;
  logic [255:0] in_data;

  // Ready rises once every partition is out of reset.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      l1r_ready <= 1'b0;
    end else begin
      l1r_ready <= &part_ready;
    end
  end

  assign take = l1r_valid & l1r_ready;

  // Input stage beside the pins
  // The return pins spread along the south edge and arrive 450 ps into the
  // cycle, too late to select a load at registers across the die, so every
  // return is taken here first and routed from these registers a cycle
  // later. The data registers load on every open cycle with no select.
  lsu_clock_gate u_in_gate (
    .clk     (clk_core),
    .enable  (l1r_ready),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  always_ff @(posedge in_clk) begin
    in_tag   <= l1r_tag;
    in_error <= l1r_error;
    in_data  <= l1r_data;
  end

  assign fill_take = in_valid & in_tag[8];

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
  // which drives the partition's inputs directly. The input stage alone
  // cannot reach across the whole die and select a load in one cycle.
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic         data_clk;
    logic [5:0]   entry_q;
    logic         error_q;
    logic [255:0] data_q;

    assign part_take[p] = in_valid & ~in_tag[8] & (in_tag[7:6] == 2'(p));

    lsu_clock_gate u_data_gate (
      .clk     (clk_core),
      .enable  (part_take[p]),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      entry_q <= in_tag[5:0];
      error_q <= in_error;
      data_q  <= in_data;
    end

    assign ret_entry[p] = entry_q;
    assign ret_error[p] = error_q;
    assign ret_data[p]  = data_q;
  end

  lsu_clock_gate u_fill_gate (
    .clk     (clk_core),
    .enable  (fill_take),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_index <= in_tag[7:0];
    fill_error <= in_error;
    fill_data  <= in_data;
  end

  assign idle = ~in_valid & (ret_valid == 4'd0) & ~fill_valid;

endmodule
