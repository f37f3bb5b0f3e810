// ----------------------------------------------------------------------------
// lsu_top_arb.sv : L1 request arbiter and request port register
// ----------------------------------------------------------------------------
module lsu_top_arb (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,

  // partition sector requests
  input  logic [3:0]        req_valid,
  output logic [3:0]        req_ready,
  input  logic [3:0]        req_write,
  input  logic [3:0][42:0]  req_addr,
  input  logic [3:0][5:0]   req_entry,
  input  logic [3:0][255:0] req_wdata,
  input  logic [3:0][31:0]  req_wmask,

  // descriptor fill
  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [42:0]       fill_addr,
  input  logic [7:0]        fill_index,

  // L1 request port
  output logic              l1q_valid,
  input  logic              l1q_ready,
  output logic              l1q_write,
  output logic [42:0]       l1q_addr,
  output logic [8:0]        l1q_tag,
  output logic [255:0]      l1q_wdata,
  output logic [31:0]       l1q_wmask,

  output logic              idle
);

  logic [3:0]        held;
  logic [3:0]        held_write;
  logic [3:0][42:0]  held_addr;
  logic [3:0][5:0]   held_entry;
  logic [3:0][255:0] held_wdata;
  logic [3:0][31:0]  held_wmask;
  logic [3:0]        held_next;
  logic [3:0]        capture;

  logic              load;
  logic              port_load;
  logic              port_clk;
  logic [3:0]        pick;
  logic [1:0]        pick_part;
  logic [1:0]        last_part;
  logic [3:0]        grant;
  logic [3:0]        select;

  logic              next_write;
  logic [42:0]       next_addr;
  logic [8:0]        next_tag;
  logic [255:0]      next_wdata;
  logic [31:0]       next_wmask;

  // ==========================================================================
  // Partition request registers
  // ==========================================================================

  // One register per partition with a registered ready, which keeps each
  // partition's order and allows one request every second cycle from each.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      held_next[p] = (held[p] & ~grant[p]) | capture[p];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      held      <= 4'd0;
      req_ready <= 4'd0;
    end else begin
      held      <= held_next;
      req_ready <= ~held_next;
    end
  end

  // request registers, gated per partition
  for (genvar p = 0; p < 4; p++) begin : g_held
    logic          held_clk;
    logic          write_q;
    logic [42:0]   addr_q;
    logic [5:0]    entry_q;
    logic [255:0]  wdata_q;
    logic [31:0]   wmask_q;

    assign capture[p] = req_valid[p] & req_ready[p];

    lsu_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (capture[p]),
      .scan_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      write_q <= req_write[p];
      addr_q  <= req_addr[p];
      entry_q <= req_entry[p];
      wdata_q <= req_wdata[p];
      wmask_q <= req_wmask[p];
    end

    assign held_write[p] = write_q;
    assign held_addr[p]  = addr_q;
    assign held_entry[p] = entry_q;
    assign held_wdata[p] = wdata_q;
    assign held_wmask[p] = wmask_q;
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // The descriptor fill goes first: there is at most one, and every later
  // operation waits for it. Partitions are served round robin.
  always_comb begin
    pick      = 4'd0;
    pick_part = 2'd0;
    for (int i = 4; i >= 1; i--) begin
      if (held[2'(last_part + 2'(i))]) begin
        pick      = 4'd1 << (last_part + 2'(i));
        pick_part = last_part + 2'(i);
      end
    end
  end

  assign load       = ~l1q_valid | l1q_ready;
  assign fill_ready = load & fill_valid;
  assign grant      = (load & ~fill_valid) ? pick : 4'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      last_part <= 2'd3;
    end else if (grant != 4'd0) begin
      last_part <= pick_part;
    end
  end

  // one-hot AND-OR select; a write carries entry 0 in its tag
  assign select = fill_valid ? 4'd0 : pick;

  always_comb begin
    next_write = 1'b0;
    next_addr  = fill_valid ? fill_addr : '0;
    next_tag   = fill_valid ? {1'b1, fill_index} : '0;
    next_wdata = '0;
    next_wmask = '0;
    for (int p = 0; p < 4; p++) begin
      next_write = next_write | (held_write[p] & select[p]);
      next_addr  = next_addr | (held_addr[p] & {43{select[p]}});
      next_tag   = next_tag | ({1'b0, 2'(p), held_write[p] ? 6'd0 : held_entry[p]} & {9{select[p]}});
      next_wdata = next_wdata | (held_wdata[p] & {256{select[p]}});
      next_wmask = next_wmask | (held_wmask[p] & {32{select[p]}});
    end
  end

  // ==========================================================================
  // Request port register
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      l1q_valid <= 1'b0;
    end else if (load) begin
      l1q_valid <= fill_valid | (pick != 4'd0);
    end
  end

  assign port_load = load & (fill_valid | (pick != 4'd0));

  lsu_clock_gate u_port_gate (
    .clk     (clk_core),
    .enable  (port_load),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    l1q_write <= next_write;
    l1q_addr  <= next_addr;
    l1q_tag   <= next_tag;
    l1q_wdata <= next_wdata;
    l1q_wmask <= next_wmask;
  end

  assign idle = (held == 4'd0) & ~l1q_valid;

endmodule
