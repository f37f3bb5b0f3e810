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

  localparam int WIDTH     = 8 + 8 + 1 + 256;
  localparam int GROUP     = 32;
  localparam int GROUPS    = (WIDTH + GROUP - 1) / GROUP;
  localparam int ERROR_BIT = 256;

  function automatic logic [3:0] round_robin(input logic [3:0] valid, input logic [1:0] last);
    logic [3:0] pick;
    pick = 4'd0;
    for (int i = 4; i >= 1; i--) begin
      if (valid[2'(last + 2'(i))]) begin
        pick = 4'd1 << (last + 2'(i));
      end
    end
    return pick;
  endfunction

  logic [3:0][WIDTH-1:0]  in_beat;
  logic [3:0][WIDTH-1:0]  head_beat;
  logic [3:0]             head_valid;
  logic [3:0]             spare_valid;
  logic [3:0]             tail_valid;
  logic [3:0]             head_next;
  logic [3:0]             spare_next;
  logic [3:0]             tail_next;
  logic [3:0]             in_take;
  logic [3:0]             head_load;
  logic [3:0]             spare_open;
  logic [3:0]             tail_open;

  logic [3:0]             pick;
  logic [3:0]             grant;
  logic [1:0]             pick_part;
  logic [1:0]             last_part;
  logic [1:0]             last_next;
  logic                   move;

  logic [GROUPS-1:0][3:0] group_head;
  logic [GROUPS-1:0][1:0] group_last;
  logic [GROUPS-1:0]      group_skid;
  logic [GROUPS-1:0][3:0] group_pick;
  logic [3:0][WIDTH-1:0]  select_mask;

  logic [WIDTH-1:0]       merge_beat;
  logic [WIDTH-1:0]       port_beat;
  logic [WIDTH+1:0]       skid_beat;
  logic                   skid_valid;
  logic                   out_load;
  logic                   port_load;
  logic                   skid_load;
  logic                   port_clk;
  logic                   skid_clk;

  // ==========================================================================
  // Partition input entries
  // ==========================================================================

  // Each partition feeds a queue of three entries (head, spare and tail).
  // Ready is a flip-flop that is high while the tail entry is empty, so the
  // ready round trip stays inside the top. The head is written straight from
  // the partition, which keeps the writeback path at one top register before
  // the port register. The third entry lets a partition hand over the last
  // beat of one operation while the merge still drains the other partitions,
  // which the 128-bit load needs to keep the writeback port busy every cycle.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      in_beat[p] = {part_reg[p], part_mask[p], part_error[p], part_data[p]};
      in_take[p] = part_valid[p] & part_ready[p];

      if (grant[p]) begin
        head_next[p]  = spare_valid[p] | in_take[p];
        spare_next[p] = tail_valid[p] | (spare_valid[p] & in_take[p]);
        tail_next[p]  = tail_valid[p] & in_take[p];
        head_load[p]  = spare_valid[p] | in_take[p];
        spare_open[p] = tail_valid[p] | spare_valid[p];
        tail_open[p]  = tail_valid[p];
      end else begin
        head_next[p]  = head_valid[p] | in_take[p];
        spare_next[p] = spare_valid[p] | (head_valid[p] & in_take[p]);
        tail_next[p]  = tail_valid[p] | (spare_valid[p] & in_take[p]);
        head_load[p]  = ~head_valid[p] & in_take[p];
        spare_open[p] = head_valid[p] & ~spare_valid[p];
        tail_open[p]  = spare_valid[p] & ~tail_valid[p];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid  <= 4'd0;
      spare_valid <= 4'd0;
      tail_valid  <= 4'd0;
      part_ready  <= 4'd0;
    end else begin
      head_valid  <= head_next;
      spare_valid <= spare_next;
      tail_valid  <= tail_next;
      part_ready  <= ~tail_next;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_entry
    logic              head_clk;
    logic              spare_clk;
    logic              tail_clk;
    logic [GROUPS-1:0] spare_select;
    logic [GROUPS-1:0] tail_select;
    logic [WIDTH-1:0]  head_q;
    logic [WIDTH-1:0]  spare_q;
    logic [WIDTH-1:0]  tail_q;

    lsu_clock_gate u_head_gate (
      .clk     (clk_core),
      .enable  (head_load[p]),
      .scan_en (scan_en),
      .gclk    (head_clk)
    );

    // The spare and tail gates open on registered state alone: part_valid
    // comes from the partition late in the cycle, and a clock gate's enable
    // needs it earlier than a flip-flop does. Each opens whenever its entry
    // may load. Without a transfer from the partition, such an entry is
    // empty in the next cycle (spare_next or tail_next is low), so the beat
    // that it takes then is never read. Both open only while the queue
    // holds a beat, so an idle partition's entries stay unclocked.
    lsu_clock_gate u_spare_gate (
      .clk     (clk_core),
      .enable  (spare_open[p]),
      .scan_en (scan_en),
      .gclk    (spare_clk)
    );

    lsu_clock_gate u_tail_gate (
      .clk     (clk_core),
      .enable  (tail_open[p]),
      .scan_en (scan_en),
      .gclk    (tail_clk)
    );

    // copies of the spare and tail flags, one per field group of the entry muxes
    for (genvar g = 0; g < GROUPS; g++) begin : g_select
      (* keep *)
      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          spare_select[g] <= 1'b0;
          tail_select[g]  <= 1'b0;
        end else begin
          spare_select[g] <= spare_next[p];
          tail_select[g]  <= tail_next[p];
        end
      end
    end

    always_ff @(posedge head_clk) begin
      for (int i = 0; i < WIDTH; i++) begin
        head_q[i] <= spare_select[i / GROUP] ? spare_q[i] : in_beat[p][i];
      end
    end

    always_ff @(posedge spare_clk) begin
      for (int i = 0; i < WIDTH; i++) begin
        spare_q[i] <= tail_select[i / GROUP] ? tail_q[i] : in_beat[p][i];
      end
    end

    always_ff @(posedge tail_clk) begin
      tail_q <= in_beat[p];
    end

    assign head_beat[p] = head_q;
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  // A head is granted whenever the skid entry of the port is empty, so the
  // grant never waits on wb_ready. Partitions are served round robin.
  assign pick  = round_robin(head_valid, last_part);
  assign move  = ~skid_valid & (pick != 4'd0);
  assign grant = skid_valid ? 4'd0 : pick;

  always_comb begin
    pick_part = 2'd0;
    last_next = last_part;
    for (int p = 0; p < 4; p++) begin
      if (pick[p]) begin
        pick_part = 2'(p);
      end
    end
    if (move) begin
      last_next = pick_part;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      last_part <= 2'd3;
    end else begin
      last_part <= last_next;
    end
  end

  // The merge mux takes its select from per-group copies of the head flags,
  // the round-robin pointer and the skid flag, so no flip-flop drives all
  // 275 bits.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        group_head[g] <= 4'd0;
        group_last[g] <= 2'd3;
        group_skid[g] <= 1'b0;
      end else begin
        group_head[g] <= head_next;
        group_last[g] <= last_next;
        group_skid[g] <= skid_valid ? ~out_load : (move & ~out_load);
      end
    end

    assign group_pick[g] = round_robin(group_head[g], group_last[g]);

    for (genvar p = 0; p < 4; p++) begin : g_mask
      localparam int LOW  = g * GROUP;
      localparam int SIZE = (WIDTH - LOW < GROUP) ? WIDTH - LOW : GROUP;

      assign select_mask[p][LOW+:SIZE] = {SIZE{group_pick[g][p]}};
    end
  end

  // one-hot AND-OR select
  assign merge_beat = (head_beat[0] & select_mask[0])
                    | (head_beat[1] & select_mask[1])
                    | (head_beat[2] & select_mask[2])
                    | (head_beat[3] & select_mask[3]);

  // ==========================================================================
  // Port register with skid entry
  // ==========================================================================

  assign out_load = ~wb_valid | wb_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wb_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        wb_valid <= skid_valid | move;
      end
      if (skid_valid) begin
        skid_valid <= ~out_load;
      end else begin
        skid_valid <= move & ~out_load;
      end
    end
  end

  assign port_load = out_load & (skid_valid | move);
  assign skid_load = move & ~out_load;

  // The port register is clocked during reset, so wb_error resets with it.
  // wb_ready arrives late in the cycle, so both gates open on registered
  // state and wb_ready selects the load at the flip-flops.
  lsu_clock_gate u_port_gate (
    .clk     (clk_core),
    .enable  (skid_valid | move | ~rst_n),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  lsu_clock_gate u_skid_gate (
    .clk     (clk_core),
    .enable  (move),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    if (port_load || !rst_n) begin
      wb_group <= skid_valid ? skid_beat[WIDTH+1:WIDTH] : pick_part;
      for (int i = 0; i < WIDTH; i++) begin
        port_beat[i] <= group_skid[i / GROUP] ? skid_beat[i] : merge_beat[i];
      end
    end
    if (!rst_n) begin
      port_beat[ERROR_BIT] <= 1'b0;
    end
  end

  assign {wb_reg, wb_mask, wb_error, wb_data} = port_beat;

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_beat <= {pick_part, merge_beat};
    end
  end

  assign idle = (head_valid == 4'd0) & (spare_valid == 4'd0) & (tail_valid == 4'd0) & ~skid_valid & ~wb_valid;

endmodule
