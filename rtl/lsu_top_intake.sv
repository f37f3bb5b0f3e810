// ----------------------------------------------------------------------------
// lsu_top_intake.sv : operand intake, beat steering and credits
// ----------------------------------------------------------------------------
module lsu_top_intake (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         allow,
  input  logic         block,

  // operand issue port
  input  logic         opi_valid,
  output logic         opi_ready,
  input  logic         opi_first,
  input  logic         opi_last,
  input  logic         opi_store,
  input  logic [7:0]   opi_desc,
  input  logic [7:0]   opi_dst,
  input  logic [31:0]  opi_mask,
  input  logic         opi_idxen,
  input  logic [11:0]  opi_offset,
  input  logic [255:0] opi_data,

  // operation headers to the descriptor logic
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic         hdr_store,
  output logic [7:0]   hdr_desc,
  output logic [3:0][7:0] hdr_lookup,
  output logic [7:0]   hdr_dst,
  output logic [31:0]  hdr_mask,
  output logic         hdr_idxen,
  output logic [11:0]  hdr_offset,
  output logic [6:0]   hdr_sbase,

  // store verdict from the descriptor logic
  input  logic         verdict_valid,
  input  logic         verdict_dead,

  // store beat buffer
  output logic         sb_wr_en,
  output logic [255:0] sb_wr_data,
  input  logic         sb_wr_full,
  input  logic [6:0]   sb_sbase,
  input  logic         sb_rd_land,
  input  logic [15:0]  sb_rd_steer,
  input  logic [1:0]   sb_rd_part,
  input  logic [255:0] sb_rd_data,

  // partition beat links
  output logic [3:0]        beat_valid,
  output logic [3:0]        beat_store,
  output logic [3:0][255:0] beat_data,
  input  logic [3:0]        beat_credit,

  output logic         idle
);

  localparam int BEAT_FIELDS = 1 + 1 + 1 + 8 + 8 + 32 + 1 + 12 + 256;
  localparam int HDR_FIELDS  = 1 + 8 + 8 + 32 + 1 + 12 + 7;
  localparam int GROUP       = 24;
  localparam int GROUPS      = (BEAT_FIELDS + GROUP - 1) / GROUP;

  logic                   gate;
  logic                   port_in_op;
  logic [BEAT_FIELDS-1:0] port_beat;
  logic [BEAT_FIELDS-1:0] main_beat;
  logic [BEAT_FIELDS-1:0] skid_beat;
  logic                   main_valid;
  logic                   skid_valid;
  logic                   main_next;
  logic                   skid_next;
  logic [GROUPS-1:0]      skid_select;
  logic                   accept;
  logic                   take;
  logic                   main_load;
  logic                   skid_load;
  logic                   main_open;
  logic                   skid_open;
  logic                   main_clk;
  logic                   skid_clk;

  logic                   beat_first;
  logic                   beat_last;
  logic                   beat_op_store;
  logic [7:0]             beat_desc;
  logic [7:0]             beat_dst;
  logic [31:0]            beat_mask;
  logic                   beat_idxen;
  logic [11:0]            beat_offset;
  logic [255:0]           beat_lanes;

  logic [1:0]             addr_index;
  logic                   in_data;
  logic                   op_store;
  logic [1:0]             target;
  logic                   is_address;
  logic                   is_store;
  logic                   store_end;
  logic                   verdict_ready;
  logic                   verdict_is_dead;

  logic [3:0][3:0]        credit;
  logic [3:0]             credit_return;
  logic [3:0]             credit_ok;
  logic [3:0]             sent;
  logic                   send_address;
  logic                   take_data;

  logic [1:0]             hdr_count;
  logic [1:0]             hdr_count_next;
  logic [2:0]             hdr_full;
  logic [HDR_FIELDS-1:0]  hdr_new;
  logic [HDR_FIELDS-1:0]  hdr_head;
  logic [HDR_FIELDS-1:0]  hdr_next;
  logic                   hdr_push;
  logic                   hdr_pop;
  logic                   head_load;
  logic                   next_load;
  logic                   head_clk;
  logic                   next_clk;
  logic [3:0]             bus_load;

  // ==========================================================================
  // Port register with skid entry
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      gate <= 1'b0;
    end else begin
      gate <= allow;
    end
  end

  // The BIST block holds off only the next operation. An operation whose
  // first beat is in must finish its train, or the intake never drains.
  assign opi_ready = gate & ~(block & ~port_in_op) & ~skid_valid;
  assign accept    = opi_valid & opi_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_in_op <= 1'b0;
    end else if (accept) begin
      port_in_op <= ~opi_last;
    end
  end

  assign port_beat = {opi_first, opi_last, opi_store, opi_desc, opi_dst, opi_mask,
                      opi_idxen, opi_offset, opi_data};

  always_comb begin
    main_next = main_valid;
    skid_next = skid_valid;
    if (skid_valid) begin
      if (take) begin
        skid_next = 1'b0;
      end
    end else if (accept) begin
      main_next = 1'b1;
      skid_next = main_valid & ~take;
    end else if (take) begin
      main_next = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_next;
      skid_valid <= skid_next;
    end
  end

  // The skid flag is kept once more for every field group, and each copy
  // steers only its own group of the port register. The copies must not be
  // merged, or one flip-flop drives the whole 322-bit mux again.
  for (genvar g = 0; g < GROUPS; g++) begin : g_skid_select
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        skid_select[g] <= 1'b0;
      end else begin
        skid_select[g] <= skid_next;
      end
    end
  end

  assign main_load = skid_valid ? take : (accept & (~main_valid | take));
  assign skid_load = ~skid_valid & accept & main_valid & ~take;

  // opi_valid arrives late in the cycle, so the gates open on what can load
  // with opi_valid high, and opi_valid selects the load at the flip-flops.
  assign main_open = skid_valid ? take : (opi_ready & (~main_valid | take));
  assign skid_open = ~skid_valid & opi_ready & main_valid & ~take;

  lsu_clock_gate u_main_gate (
    .clk     (clk_core),
    .enable  (main_open),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  lsu_clock_gate u_skid_gate (
    .clk     (clk_core),
    .enable  (skid_open),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (main_load) begin
      for (int i = 0; i < BEAT_FIELDS; i++) begin
        main_beat[i] <= skid_select[i / GROUP] ? skid_beat[i] : port_beat[i];
      end
    end
  end

  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_beat <= port_beat;
    end
  end

  assign {beat_first, beat_last, beat_op_store, beat_desc, beat_dst, beat_mask,
          beat_idxen, beat_offset, beat_lanes} = main_beat;

  // ==========================================================================
  // Beat classification
  // ==========================================================================

  // Beats 0 to 3 of an operation are address beats for partitions 0 to 3,
  // the beats after them are store data.
  assign is_address = beat_first | ~in_data;
  assign target     = beat_first ? 2'd0 : addr_index;
  assign is_store   = beat_first ? beat_op_store : op_store;
  assign store_end  = is_store & beat_last;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      addr_index <= 2'd0;
      in_data    <= 1'b0;
      op_store   <= 1'b0;
    end else if (take) begin
      if (beat_first) begin
        op_store <= beat_op_store;
      end
      if (is_address) begin
        addr_index <= target + 2'd1;
        in_data    <= (target == 2'd3) & ~beat_last;
      end else if (beat_last) begin
        in_data <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Store verdict
  // ==========================================================================

  // Data beats of a store wait until its descriptor is decoded. The beats of
  // a store with an invalid descriptor are taken and dropped, because no
  // partition will ask for them. A store without data beats waits on its last
  // address beat so that its verdict is used up in order.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      verdict_ready <= 1'b0;
    end else if (verdict_valid) begin
      verdict_ready <= 1'b1;
    end else if (take & store_end) begin
      verdict_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (verdict_valid) begin
      verdict_is_dead <= verdict_dead;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_ok[p] = credit[p] != 4'd0;
      sent[p]      = send_address & (target == 2'(p));
    end
  end

  // Returned credits are registered where they arrive from the partitions
  // and counted a cycle later, which only delays the return.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
    end else begin
      credit_return <= beat_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        credit[p] <= 4'd8;
      end else begin
        credit[p] <= credit[p] + 4'(credit_return[p]) - 4'(sent[p]);
      end
    end
  end

  // ==========================================================================
  // Beat dispatch
  // ==========================================================================

  // A store buffer read owns the beat bus in the cycle its data arrives.
  assign send_address = main_valid & is_address & credit_ok[target] & ~sb_rd_land
                      & (~beat_first | (hdr_count != 2'd2))
                      & (~store_end | verdict_ready);

  assign take_data = main_valid & ~is_address & verdict_ready & (verdict_is_dead | ~sb_wr_full);

  assign take = send_address | take_data;

  assign sb_wr_en   = take_data & ~verdict_is_dead;
  assign sb_wr_data = beat_lanes;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 4'd0;
    end else if (sb_rd_land) begin
      beat_valid <= 4'd1 << sb_rd_part;
    end else if (send_address) begin
      beat_valid <= 4'd1 << target;
    end else begin
      beat_valid <= 4'd0;
    end
  end

  // Each partition has its own copy of the beat register next to its
  // ports, loaded only for its own beats.
  for (genvar p = 0; p < 4; p++) begin : g_bus
    logic         bus_clk;
    logic [255:0] data_q;

    // One store flag per partition, all four equal in every cycle. A single
    // flag drove all four partitions across the band and missed setup in
    // flat timing, so the copies must not be merged.
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        beat_store[p] <= 1'b0;
      end else if (sb_rd_land) begin
        beat_store[p] <= 1'b1;
      end else if (send_address) begin
        beat_store[p] <= 1'b0;
      end
    end

    assign bus_load[p] = sb_rd_land ? (sb_rd_part == 2'(p)) : (send_address & (target == 2'(p)));

    lsu_clock_gate u_bus_gate (
      .clk     (clk_core),
      .enable  (bus_load[p]),
      .scan_en (scan_en),
      .gclk    (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      for (int i = 0; i < 256; i++) begin
        data_q[i] <= sb_rd_steer[i / 16] ? sb_rd_data[i] : beat_lanes[i];
      end
    end

    assign beat_data[p] = data_q;
  end

  // ==========================================================================
  // Header queue
  // ==========================================================================

  // Two entries, the head always in entry 0 so the cache lookup starts from a
  // flip-flop.
  assign hdr_push = send_address & beat_first;
  assign hdr_pop  = hdr_ready & hdr_valid;
  assign hdr_new  = {beat_op_store, beat_desc, beat_dst, beat_mask, beat_idxen, beat_offset, sb_sbase};

  assign hdr_count_next = hdr_count + 2'(hdr_push) - 2'(hdr_pop);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hdr_count <= 2'd0;
    end else begin
      hdr_count <= hdr_count_next;
    end
  end

  // The head takes the next entry only when both are full, so its mux is
  // steered by registered copies of that flag, one per field group.
  for (genvar g = 0; g < 3; g++) begin : g_hdr_full
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        hdr_full[g] <= 1'b0;
      end else begin
        hdr_full[g] <= hdr_count_next == 2'd2;
      end
    end
  end

  assign head_load = hdr_pop | (hdr_push & (hdr_count == 2'd0));
  assign next_load = hdr_push & (hdr_count == 2'd1) & ~hdr_pop;

  lsu_clock_gate u_head_gate (
    .clk     (clk_core),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  lsu_clock_gate u_next_gate (
    .clk     (clk_core),
    .enable  (next_load),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge head_clk) begin
    for (int i = 0; i < HDR_FIELDS; i++) begin
      hdr_head[i] <= hdr_full[i / 24] ? hdr_next[i] : hdr_new[i];
    end
  end

  always_ff @(posedge next_clk) begin
    hdr_next <= hdr_new;
  end

  // Copies of the descriptor index, one per quarter of the valid bits
  for (genvar q = 0; q < 4; q++) begin : g_lookup
    logic [7:0] lookup_q;

    (* keep *)
    always_ff @(posedge head_clk) begin
      lookup_q <= hdr_full[2] ? hdr_next[HDR_FIELDS-2-:8] : beat_desc;
    end

    assign hdr_lookup[q] = lookup_q;
  end

  assign hdr_valid = hdr_count != 2'd0;
  assign {hdr_store, hdr_desc, hdr_dst, hdr_mask, hdr_idxen, hdr_offset, hdr_sbase} = hdr_head;

  assign idle = ~main_valid & ~skid_valid & ~port_in_op & ~in_data & (addr_index == 2'd0)
              & (hdr_count == 2'd0) & (beat_valid == 4'd0);

endmodule
