// ----------------------------------------------------------------------------
// lsu_part_context.sv : operation context FIFO for loads
// ----------------------------------------------------------------------------
module lsu_part_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // write at the first row of a load
  input  logic        push,
  input  logic [3:0]  push_dfmt,
  input  logic [2:0]  push_nfmt,
  input  logic [11:0] push_dst_sel,
  input  logic [7:0]  push_dst,
  input  logic [7:0]  push_mask,
  output logic        push_ready,
  output logic [3:0]  push_tag,

  // extract read
  input  logic [3:0]  extract_tag,
  output logic [3:0]  extract_dfmt,

  // merge stage read
  input  logic [3:0]  merge_tag,
  output logic [3:0]  merge_dfmt,
  output logic [2:0]  merge_nfmt,
  output logic [11:0] merge_dst_sel,
  output logic [7:0]  merge_dst,
  output logic [7:0]  merge_mask,

  // release after the last row of a load
  input  logic        pop,

  output logic        idle
);

  logic [3:0]  dfmt    [16];
  logic [2:0]  nfmt    [16];
  logic [11:0] dst_sel [16];
  logic [7:0]  dst     [16];
  logic [7:0]  mask    [16];
  logic [3:0]  wr_ptr;
  logic [4:0]  count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      count  <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic entry_clk;

    lsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (wr_ptr == 4'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [34:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {push_dfmt, push_nfmt, push_dst_sel, push_dst, push_mask};
    end

    assign {dfmt[i], nfmt[i], dst_sel[i], dst[i], mask[i]} = word;
  end

  assign push_ready = count != 5'd16;
  assign push_tag   = wr_ptr;

  assign extract_dfmt = dfmt[extract_tag];

  assign merge_dfmt    = dfmt[merge_tag];
  assign merge_nfmt    = nfmt[merge_tag];
  assign merge_dst_sel = dst_sel[merge_tag];
  assign merge_dst     = dst[merge_tag];
  assign merge_mask    = mask[merge_tag];

  assign idle = count == 5'd0;

endmodule
