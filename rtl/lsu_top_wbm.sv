// ----------------------------------------------------------------------------
// lsu_top_wbm.sv : writeback merge and writeback port register
// ----------------------------------------------------------------------------
module lsu_top_wbm (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,

  // partition lane data
  input  logic [3:0]        part_valid,
  output logic [3:0]        part_ready,
  input  logic [3:0][7:0]   part_reg,
  input  logic [3:0][7:0]   part_mask,
  input  logic [3:0]        part_error,
  input  logic [3:0][255:0] part_data,

  // writeback port
  output logic              wb_valid,
  input  logic              wb_ready,
  output logic [7:0]        wb_reg,
  output logic [1:0]        wb_group,
  output logic [7:0]        wb_mask,
  output logic              wb_error,
  output logic [255:0]      wb_data,

  output logic              idle
);

  localparam int WIDTH = 2 + 8 + 8 + 1 + 256;

  logic [3:0]       pick;
  logic [1:0]       last_part;
  logic             merge_open;
  logic             merge_valid;
  logic [WIDTH-1:0] merge_beat;
  logic [WIDTH-1:0] merge_next;
  logic             merge_move;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_beat;
  logic             out_load;
  logic             merge_load;
  logic             skid_load;
  logic             port_load;
  logic             merge_clk;
  logic             skid_clk;
  logic             port_clk;

  // ==========================================================================
  // Merge
  // ==========================================================================

  // The merge register can take a beat whenever the skid entry behind it is
  // empty, so the grant never waits on the port's ready.
  always_comb begin
    pick = 4'd0;
    for (int i = 4; i >= 1; i--) begin
      if (part_valid[2'(last_part + 2'(i))]) begin
        pick = 4'd1 << (last_part + 2'(i));
      end
    end
  end

  assign merge_open = ~merge_valid | ~skid_valid;
  assign part_ready = merge_open ? pick : 4'd0;

  // one-hot AND-OR select
  always_comb begin
    merge_next = '0;
    for (int p = 0; p < 4; p++) begin
      merge_next = merge_next
                 | ({2'(p), part_reg[p], part_mask[p], part_error[p], part_data[p]} & {WIDTH{pick[p]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      last_part   <= 2'd3;
      merge_valid <= 1'b0;
    end else if (merge_open) begin
      merge_valid <= pick != 4'd0;
      for (int p = 0; p < 4; p++) begin
        if (pick[p]) begin
          last_part <= 2'(p);
        end
      end
    end
  end

  assign merge_load = merge_open & (pick != 4'd0);

  lsu_clock_gate u_merge_gate (
    .clk     (clk_core),
    .enable  (merge_load),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_beat <= merge_next;
  end

  // ==========================================================================
  // Port register with skid entry
  // ==========================================================================

  assign merge_move = merge_valid & ~skid_valid;
  assign out_load   = ~wb_valid | wb_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wb_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        wb_valid <= skid_valid | merge_move;
      end
      if (skid_valid) begin
        skid_valid <= ~out_load;
      end else begin
        skid_valid <= merge_move & ~out_load;
      end
    end
  end

  assign port_load = out_load & (skid_valid | merge_move);
  assign skid_load = merge_move & ~out_load;

  lsu_clock_gate u_port_gate (
    .clk     (clk_core),
    .enable  (port_load),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  lsu_clock_gate u_skid_gate (
    .clk     (clk_core),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    {wb_group, wb_reg, wb_mask, wb_error, wb_data} <= skid_valid ? skid_beat : merge_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= merge_beat;
  end

  assign idle = ~merge_valid & ~skid_valid & ~wb_valid;

endmodule
