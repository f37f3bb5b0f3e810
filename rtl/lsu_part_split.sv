// ----------------------------------------------------------------------------
// lsu_part_split.sv : sector merge and staging entry allocation
// ----------------------------------------------------------------------------
module lsu_part_split #(
  parameter int NUM_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // row from address generation
  input  logic         row_valid,
  input  logic         row_store,
  input  logic [3:0]   row_tag,
  input  logic         row_first_op,
  input  logic         row_first_group,
  input  logic         row_active   [NUM_SLOTS],
  input  logic         row_oob      [NUM_SLOTS],
  input  logic [42:0]  row_sector   [NUM_SLOTS],
  input  logic [42:0]  row_sector1  [NUM_SLOTS],
  input  logic [4:0]   row_offset   [NUM_SLOTS],
  input  logic         row_straddle [NUM_SLOTS],
  output logic         stall,

  // pending-element table write
  output logic         pend_wr_en,
  output logic [5:0]   pend_wr_addr,
  output logic [63:0]  pend_wr_data,
  output logic [6:0]   pend_wr_ptr,
  input  logic [6:0]   pend_rd_ptr,

  // staging entries
  output logic [6:0]   alloc_ptr,
  input  logic [6:0]   free_ptr,

  // read requests
  output logic         read_push,
  output logic [42:0]  read_sector [NUM_SLOTS],
  output logic [42:0]  read_sector1 [NUM_SLOTS],
  output logic [5:0]   read_entry  [NUM_SLOTS],
  output logic         read_first  [NUM_SLOTS],
  output logic         read_second [NUM_SLOTS],
  input  logic         request_space,

  // store rows to pack
  output logic         pack_push,
  input  logic         pack_space,
  input  logic         pack_busy,

  output logic [2:0]   oob_count,
  output logic         idle
);

  localparam int NS = NUM_SLOTS;

  // ==========================================================================
  // Flow control
  // ==========================================================================
  logic       go;
  logic       load_go;
  logic [6:0] row_ptr;
  logic [6:0] entries_used;
  logic [6:0] rows_used;
  logic       room;

  assign entries_used = alloc_ptr - free_ptr;
  assign rows_used    = row_ptr - pend_rd_ptr;

  // Room is registered with one row of margin, because a row can take up
  // to 2 x NUM_SLOTS entries and one table row in the cycle that follows.
  // This keeps the pointer compares off the stall path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (entries_used <= 7'(64 - 4 * NS)) & (rows_used <= 7'd62);
    end
  end

  assign load_go = request_space & room & ~pack_busy;
  assign go      = row_valid & (row_store ? pack_space : load_go);
  assign stall   = row_valid & ~go;

  // ==========================================================================
  // Merge state
  // ==========================================================================
  // Merge state never survives an operation boundary, so an operation never
  // takes data from a request that an earlier operation made.
  logic        last_valid;
  logic [42:0] last_sector;
  logic        slot_valid   [NS];
  logic [42:0] slot_sector  [NS];
  logic [42:0] slot_sector1 [NS];
  logic [5:0]  slot_entry   [NS];
  logic        slot_pair    [NS];

  // ==========================================================================
  // Sector compares on registered values
  // ==========================================================================
  logic need       [NS];
  logic same_first [NS][NS];
  logic same_next  [NS][NS];
  logic hit_last   [NS];
  logic hit_slot   [NS];
  logic hit_slot1  [NS];

  for (genvar k = 0; k < NS; k++) begin : g_compare
    assign need[k]      = row_active[k] & ~row_oob[k];
    assign hit_last[k]  = last_valid & ~row_first_op & (row_sector[k] == last_sector);
    assign hit_slot[k]  = slot_valid[k] & ~row_first_group & (row_sector[k] == slot_sector[k]);
    assign hit_slot1[k] = slot_valid[k] & slot_pair[k] & ~row_first_group &
                          (row_sector[k] == slot_sector1[k]);
    for (genvar j = 0; j < NS; j++) begin : g_pair
      assign same_first[k][j] = row_sector[k] == row_sector[j];
      assign same_next[k][j]  = row_sector[k] == row_sector1[j];
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================
  // Slots are resolved in order. A straddling dword needs its two sectors in
  // adjacent entries, so it reuses a pair, extends the newest entry, or
  // takes a new pair.
  logic [5:0] entry     [NS];
  logic       new_first [NS];
  logic       new_next  [NS];
  logic [3:0] alloc_count;
  logic       any_alloc;
  logic [42:0] newest_sector;

  always_comb begin
    logic [3:0] count;
    logic       found;
    logic       recent_hit;
    logic       have_recent;
    logic       recent_pair;
    int         recent_slot;

    count       = '0;
    have_recent = 1'b0;
    recent_pair = 1'b0;
    recent_slot = 0;
    for (int k = 0; k < NS; k++) begin
      entry[k]     = '0;
      new_first[k] = 1'b0;
      new_next[k]  = 1'b0;
    end

    for (int k = 0; k < NS; k++) begin
      found      = 1'b0;
      recent_hit = 1'b0;
      if (need[k]) begin
        if (row_straddle[k]) begin
          // pair reuse
          for (int j = 0; j < k; j++) begin
            if (!found && need[j] && row_straddle[j] && same_first[k][j]) begin
              entry[k] = entry[j];
              found    = 1'b1;
            end
          end
          if (!found && hit_slot[k] && slot_pair[k]) begin
            entry[k] = slot_entry[k];
            found    = 1'b1;
          end
          // extend the newest entry, or a new pair
          if (!found) begin
            if (have_recent) begin
              recent_hit = recent_pair ? same_next[k][recent_slot] : same_first[k][recent_slot];
            end else begin
              recent_hit = hit_last[k];
            end
            if (recent_hit) begin
              entry[k]    = alloc_ptr[5:0] + 6'(count) - 6'd1;
              new_next[k] = 1'b1;
              count       = count + 4'd1;
            end else begin
              entry[k]     = alloc_ptr[5:0] + 6'(count);
              new_first[k] = 1'b1;
              new_next[k]  = 1'b1;
              count        = count + 4'd2;
            end
            have_recent = 1'b1;
            recent_pair = 1'b1;
            recent_slot = k;
          end
        end else begin
          for (int j = 0; j < k; j++) begin
            if (!found && need[j] && same_first[k][j]) begin
              entry[k] = entry[j];
              found    = 1'b1;
            end
            if (!found && need[j] && row_straddle[j] && same_next[k][j]) begin
              entry[k] = entry[j] + 6'd1;
              found    = 1'b1;
            end
          end
          if (!found && hit_slot[k]) begin
            entry[k] = slot_entry[k];
            found    = 1'b1;
          end
          if (!found && hit_slot1[k]) begin
            entry[k] = slot_entry[k] + 6'd1;
            found    = 1'b1;
          end
          if (!found && hit_last[k]) begin
            entry[k] = alloc_ptr[5:0] - 6'd1;
            found    = 1'b1;
          end
          if (!found) begin
            entry[k]     = alloc_ptr[5:0] + 6'(count);
            new_first[k] = 1'b1;
            count        = count + 4'd1;
            have_recent  = 1'b1;
            recent_pair  = 1'b0;
            recent_slot  = k;
          end
        end
      end
    end

    alloc_count   = count;
    any_alloc     = have_recent;
    newest_sector = recent_pair ? row_sector1[recent_slot] : row_sector[recent_slot];
  end

  // ==========================================================================
  // State update
  // ==========================================================================
  logic       load_row;
  logic [2:0] oob_count_next;

  assign load_row = go & ~row_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr   <= '0;
      row_ptr     <= '0;
      pend_wr_ptr <= '0;
      pend_wr_en  <= 1'b0;
      last_valid  <= 1'b0;
      oob_count   <= '0;
      for (int k = 0; k < NS; k++) begin
        slot_valid[k] <= 1'b0;
      end
    end else begin
      if (load_row) begin
        alloc_ptr   <= alloc_ptr + 7'(alloc_count);
        row_ptr     <= row_ptr + 7'd1;
        if (any_alloc) begin
          last_valid <= 1'b1;
        end else if (row_first_op) begin
          last_valid <= 1'b0;
        end
        for (int k = 0; k < NS; k++) begin
          if (need[k]) begin
            slot_valid[k] <= 1'b1;
          end else if (row_first_group) begin
            slot_valid[k] <= 1'b0;
          end
        end
      end
      oob_count   <= go ? oob_count_next : 3'd0;
      pend_wr_en  <= load_row;
      pend_wr_ptr <= row_ptr;
    end
  end

  always_comb begin
    oob_count_next = '0;
    for (int k = 0; k < NS; k++) begin
      oob_count_next = oob_count_next + {2'd0, row_active[k] & row_oob[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (load_row) begin
      if (any_alloc) begin
        last_sector <= newest_sector;
      end
      for (int k = 0; k < NS; k++) begin
        if (need[k]) begin
          slot_sector[k]  <= row_sector[k];
          slot_sector1[k] <= row_sector1[k];
          slot_entry[k]   <= entry[k];
          slot_pair[k]    <= row_straddle[k];
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // Each slot takes 14 bits of the row: entry, byte offset, straddle, valid
  // and out of bounds. The operation tag follows the last slot. The row is
  // registered ahead of the table, and extract sees it one cycle later
  // through the committed pointer.
  always_ff @(posedge clk) begin
    if (load_row) begin
      pend_wr_addr <= row_ptr[5:0];
      pend_wr_data <= '0;
      for (int k = 0; k < NS; k++) begin
        pend_wr_data[14*k +: 14] <= {entry[k], row_offset[k], row_straddle[k], need[k],
                                     row_active[k] & row_oob[k]};
      end
      pend_wr_data[14*NS +: 4] <= row_tag;
    end
  end

  assign read_push = load_row & any_alloc;
  for (genvar k = 0; k < NS; k++) begin : g_read
    assign read_sector[k] = row_sector[k];
    assign read_sector1[k] = row_sector1[k];
    assign read_entry[k]  = entry[k];
    assign read_first[k]  = new_first[k];
    assign read_second[k] = new_next[k];
  end

  assign pack_push = go & row_store;

  assign idle = ~row_valid;

endmodule
