// ----------------------------------------------------------------------------
// lsu_top_desc.sv : descriptor cache, fill and command broadcast
// ----------------------------------------------------------------------------
module lsu_top_desc
  import lsu_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  // operation headers
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic         hdr_store,
  input  logic [7:0]   hdr_desc,
  input  logic [3:0][7:0] hdr_lookup,
  input  logic [7:0]   hdr_dst,
  input  logic [31:0]  hdr_mask,
  input  logic         hdr_idxen,
  input  logic [11:0]  hdr_offset,
  input  logic [6:0]   hdr_sbase,

  // register snapshot
  input  logic         snap_valid,
  output logic         snap_take,
  input  logic [1:0]   snap_mode,
  input  logic [42:0]  snap_base,
  input  logic         fabric_in_reset,
  output logic         snap_seen,

  // invalidation
  input  logic         inval_valid,
  input  logic         inval_all,
  input  logic [7:0]   inval_index,
  input  logic         clear_desc,

  // descriptor fill over the L1 port
  output logic         fill_start,
  input  logic         fill_ready,
  output logic [42:0]  fill_addr,
  output logic [7:0]   fill_index,
  input  logic         fill_ret_valid,
  input  logic [7:0]   fill_ret_index,
  input  logic         fill_ret_error,
  input  logic [255:0] fill_ret_data,
  output logic         fill_error,

  // store data verdict to the intake
  output logic         verdict_valid,
  output logic         verdict_dead,

  // command broadcast, one copy per partition
  output logic [3:0]        cmd_valid,
  input  logic [3:0]        cmd_ready,
  output logic [3:0]        cmd_store,
  output logic [3:0][3:0]   cmd_dfmt,
  output logic [3:0][2:0]   cmd_nfmt,
  output logic [3:0][11:0]  cmd_dst_sel,
  output logic [3:0][47:0]  cmd_base,
  output logic [3:0][13:0]  cmd_stride,
  output logic [3:0][31:0]  cmd_num_records,
  output logic [3:0]        cmd_idxen,
  output logic [3:0][11:0]  cmd_offset,
  output logic [3:0][7:0]   cmd_dst,
  output logic [3:0][7:0]   cmd_mask,
  output logic [3:0]        cmd_bound_en,
  output logic [3:0][6:0]   cmd_sbase,

  output logic         idle,

  // memory BIST
  input  logic         bist_start,
  input  logic         bist_active,
  input  logic         bist_rd,
  input  logic         bist_wr,
  input  logic [7:0]   bist_addr,
  input  logic [7:0]   bist_wpat,
  input  logic [7:0]   bist_rpat,
  input  logic         bist_clear,
  input  logic         bist_end,
  output logic         bist_done,
  output logic         bist_pass,
  output logic [7:0]   bist_fail_addr
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_FILL,
    STATE_WAIT,
    STATE_ISSUE
  } state_t;

  state_t       state;

  logic [1:0]   mode;
  logic [42:0]  base;
  logic [35:0]  base_high_next;
  logic [7:0]   fill_low;
  logic         snap_first;
  logic         apply;
  logic         apply_clear;

  logic [255:0] valid;
  logic [3:0]   quarter_hit;
  logic         hit;
  logic         fill_stale;
  logic         clear_all;
  logic         clear_one;
  logic         pop;
  logic         fill_match;
  logic         install;
  logic         decode;

  logic [127:0] ram_rdata;
  logic [3:0]   read_select;
  logic [3:0]   half_select;
  logic [127:0] fill_half;
  logic [127:0] descriptor;
  logic         bad_descriptor;
  logic [3:0]   dfmt;
  logic [3:0]   pending;
  logic         header_clk;
  logic         op_store;
  logic [7:0]   op_dst;
  logic [31:0]  op_mask;
  logic         op_idxen;
  logic [11:0]  op_offset;
  logic [6:0]   op_sbase;
  logic         op_bound_en;
  logic         decode_clk;
  logic [47:0]  dec_base;
  logic [13:0]  dec_stride;
  logic [31:0]  dec_num_records;
  logic [3:0]   dec_dfmt;
  logic [2:0]   dec_nfmt;
  logic [11:0]  dec_dst_sel;
  logic         issue;
  logic         issue_clk;

  // ==========================================================================
  // Register snapshot
  // ==========================================================================

  // A snapshot is applied in the cycle it arrives, whatever the lookup in
  // progress waits for, and only pop gives way to it. An operation reads
  // MODE and DESC_BASE in its pop cycle and the one after, and keeps what
  // it read in hit, fill_addr, fill_stale and op_bound_en. The first
  // snapshot after any reset and every change of DESC_BASE clear the cache,
  // and so does turning the cache off, so that no entry survives a period
  // without fills.
  assign apply       = snap_valid;
  assign apply_clear = apply & (snap_first | (snap_base != base) | ~snap_mode[1]);
  assign snap_take   = apply;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mode      <= 2'b11;
      base      <= '0;
      snap_seen <= 1'b0;
    end else if (apply) begin
      mode      <= snap_mode;
      base      <= snap_base;
      snap_seen <= 1'b1;
    end
  end

  // The upper fill address bits are precomputed at apply time, so the fill
  // address needs only an 8-bit add.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      base_high_next <= 36'd1;
    end else if (apply) begin
      base_high_next <= snap_base[42:7] + 36'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      snap_first <= 1'b1;
    end else if (fabric_in_reset) begin
      snap_first <= 1'b1;
    end else if (apply) begin
      snap_first <= 1'b0;
    end
  end

  // ==========================================================================
  // Valid bits and fill epoch
  // ==========================================================================

  assign clear_all = (inval_valid & inval_all) | clear_desc | apply_clear;
  assign clear_one = inval_valid & ~inval_all;

  assign pop        = (state == STATE_IDLE) & ~snap_valid & hdr_valid;
  assign hdr_ready  = pop;
  assign fill_match = (state == STATE_WAIT) & fill_ret_valid & (fill_ret_index == fill_index);

  // A fill is installed only when its lookup had the cache on and no
  // invalidation or clearing snapshot has come since. One in the cycle of
  // the return also wins, a snapshot through the priority of clear_all.
  assign install = fill_match & ~fill_ret_error & ~fill_stale & ~inval_valid & ~clear_desc;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear_all) begin
      valid <= '0;
    end else begin
      if (install) begin
        valid[fill_index] <= 1'b1;
      end
      if (clear_one) begin
        valid[inval_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_stale <= 1'b0;
    end else if (inval_valid | clear_desc | apply_clear) begin
      fill_stale <= 1'b1;
    end else if (state == STATE_READ) begin
      fill_stale <= ~mode[1];
    end
  end

  // ==========================================================================
  // Lookup and fill
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pop) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (hit) begin
            state <= STATE_ISSUE;
          end else begin
            state <= STATE_FILL;
          end
        end
        STATE_FILL: begin
          if (fill_ready) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (fill_match) begin
            state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (issue) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // The valid bits are looked up in quarters, each from its own copy of the
  // index, to keep the fanout of the index bits low.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [63:0] quarter;

    assign quarter        = valid[64*q+:64];
    assign quarter_hit[q] = quarter[hdr_lookup[q][5:0]] & (hdr_lookup[q][7:6] == 2'(q));
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else if (pop) begin
      hit <= (quarter_hit != 4'd0) & mode[1];
    end
  end

  // operation header, held until the command copies are loaded
  lsu_clock_gate u_header_gate (
    .clk     (clk_core),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    op_store    <= hdr_store;
    op_dst      <= hdr_dst;
    op_mask     <= hdr_mask;
    op_idxen    <= hdr_idxen;
    op_offset   <= hdr_offset;
    op_sbase    <= hdr_sbase;
    op_bound_en <= mode[0];
    fill_index  <= hdr_desc;
  end

  // copies of fill_index[0], one per 32 bits of the half-sector mux
  for (genvar g = 0; g < 4; g++) begin : g_half_select
    (* keep *)
    always_ff @(posedge header_clk) begin
      half_select[g] <= hdr_desc[0];
    end
  end

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      fill_half[i] = half_select[i / 32] ? fill_ret_data[128 + i] : fill_ret_data[i];
    end
  end

  // descriptor i is in sector (DESC_BASE >> 5) + (i >> 1)
  assign fill_low = {1'b0, base[6:0]} + {1'b0, fill_index[7:1]};

  always_ff @(posedge clk_core) begin
    if (state == STATE_READ) begin
      fill_addr <= {fill_low[7] ? base_high_next : base[42:7], fill_low[6:0]};
    end
  end

  // The arbiter keeps its own copies of the fill state, so it gets the
  // cycle that enters STATE_FILL and answers with fill_ready.
  assign fill_start = (state == STATE_READ) & ~hit;


  // ==========================================================================
  // Descriptor memory
  // ==========================================================================

  lsu_mem_ram256x128 u_ram (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .en             (pop | install),
    .we             (install),
    .addr           (pop ? hdr_desc : fill_index),
    .wdata          (fill_half),
    .rdata          (ram_rdata),
    .bist_start     (bist_start),
    .bist_active    (bist_active),
    .bist_rd        (bist_rd),
    .bist_wr        (bist_wr),
    .bist_addr      (bist_addr),
    .bist_wpat      (bist_wpat),
    .bist_rpat      (bist_rpat),
    .bist_clear     (bist_clear),
    .bist_end       (bist_end),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail_addr (bist_fail_addr)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================

  // STATE_READ always follows a pop, so registered copies of pop steer the
  // descriptor mux, one per 32 bits.
  for (genvar g = 0; g < 4; g++) begin : g_read_select
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        read_select[g] <= 1'b0;
      end else begin
        read_select[g] <= pop;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      descriptor[i] = read_select[i / 32] ? ram_rdata[i] : fill_half[i];
    end
  end

  assign decode         = ((state == STATE_READ) & hit) | fill_match;
  assign bad_descriptor = ((state != STATE_READ) & fill_ret_error) | (dfmt_ncomp(descriptor[99:96]) == 3'd0);
  assign dfmt           = bad_descriptor ? DFMT_INVALID : descriptor[99:96];

  lsu_clock_gate u_decode_gate (
    .clk     (clk_core),
    .enable  (decode),
    .scan_en (scan_en),
    .gclk    (decode_clk)
  );

  // One decode register by the descriptor memory. The four command copies
  // are loaded from it in STATE_ISSUE, so the memory's output never has to
  // cross the die in the cycle it is read.
  always_ff @(posedge decode_clk) begin
    dec_base        <= descriptor[47:0];
    dec_stride      <= descriptor[61:48];
    dec_num_records <= descriptor[95:64];
    dec_dfmt        <= dfmt;
    dec_nfmt        <= descriptor[102:100];
    dec_dst_sel     <= descriptor[115:104];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_dead  <= 1'b0;
      fill_error    <= 1'b0;
    end else begin
      verdict_valid <= decode & op_store;
      verdict_dead  <= bad_descriptor;
      fill_error    <= fill_match & fill_ret_error;
    end
  end

  // ==========================================================================
  // Command broadcast
  // ==========================================================================

  // The copies take the decoded command once every partition has taken the
  // previous one. The next lookup goes ahead while the partitions take it.
  assign issue = (state == STATE_ISSUE) & (pending == 4'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pending <= 4'd0;
    end else if (issue) begin
      pending <= 4'hF;
    end else begin
      pending <= pending & ~cmd_ready;
    end
  end

  lsu_clock_gate u_issue_gate (
    .clk     (clk_core),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  // Every partition gets its own copy of the command next to its ports,
  // because one register cannot reach all four in a cycle. The copies must
  // not be merged.
  for (genvar p = 0; p < 4; p++) begin : g_command
    (* keep *)
    always_ff @(posedge issue_clk) begin
      cmd_store[p]       <= op_store;
      cmd_dst[p]         <= op_dst;
      cmd_mask[p]        <= op_mask[8*p+:8];
      cmd_idxen[p]       <= op_idxen;
      cmd_offset[p]      <= op_offset;
      cmd_sbase[p]       <= op_store ? op_sbase : 7'd0;
      cmd_base[p]        <= dec_base;
      cmd_stride[p]      <= dec_stride;
      cmd_num_records[p] <= dec_num_records;
      cmd_dfmt[p]        <= dec_dfmt;
      cmd_nfmt[p]        <= dec_nfmt;
      cmd_dst_sel[p]     <= dec_dst_sel;
      cmd_bound_en[p]    <= op_bound_en;
    end
  end

  assign cmd_valid = pending;

  assign idle = (state == STATE_IDLE) & ~hdr_valid & (pending == 4'd0);

endmodule
