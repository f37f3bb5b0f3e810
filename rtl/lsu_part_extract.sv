// ----------------------------------------------------------------------------
// lsu_part_extract.sv : staging buffer control and in-order extraction
// ----------------------------------------------------------------------------
module lsu_part_extract #(
  parameter int NUM_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // returned sectors
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [5:0]   ret_entry,
  input  logic         ret_error,
  input  logic [255:0] ret_data,
  output logic         err_l1,

  // pending-element table read
  output logic         pend_rd_en,
  output logic [5:0]   pend_rd_addr,
  input  logic [63:0]  pend_rd_data,
  input  logic [6:0]   pend_wr_ptr,
  output logic [6:0]   pend_rd_ptr,

  // staging macros, macro m holds bytes 8m to 8m+7 of a sector
  output logic         stage_rd_en   [4],
  output logic [5:0]   stage_rd_addr [4],
  input  logic [63:0]  stage_rd_data [4],
  output logic         stage_wr_en,
  output logic [5:0]   stage_wr_addr,
  output logic [255:0] stage_wr_data,
  output logic [6:0]   free_ptr,

  // operation context, read at the walk and at the merge stage
  output logic [3:0]   context_tag,
  input  logic [3:0]   context_dfmt,
  output logic [3:0]   merge_tag,
  input  logic [3:0]   merge_dfmt,
  input  logic [2:0]   merge_nfmt,
  input  logic [11:0]  merge_dst_sel,
  input  logic [7:0]   merge_dst,
  input  logic [7:0]   merge_mask,
  output logic         context_pop,

  // extracted dwords
  output logic         x_valid,
  input  logic         x_ready,
  output logic [3:0]   x_dfmt,
  output logic [2:0]   x_nfmt,
  output logic [11:0]  x_dst_sel,
  output logic [7:0]   x_dst,
  output logic [7:0]   x_mask,
  output logic [2:0]   x_group,
  output logic [1:0]   x_dword,
  output logic         x_first_op,
  output logic         x_first_pass,
  output logic         x_row_done,
  output logic         x_write [NUM_SLOTS],
  output logic         x_data_valid [NUM_SLOTS],
  output logic         x_error [NUM_SLOTS],
  output logic [31:0]  x_data  [NUM_SLOTS],

  output logic         idle
);

  localparam int NS     = NUM_SLOTS;
  localparam int GROUPS = (8 + NUM_SLOTS - 1) / NUM_SLOTS;

  // ==========================================================================
  // Return register, staging write and present bits
  // ==========================================================================
  logic         ret_q_valid;
  logic [5:0]   ret_q_entry;
  logic         ret_q_error;
  logic [255:0] ret_q_data;
  logic         ret2_valid;
  logic [5:0]   ret2_entry;
  logic         ret2_error;
  logic [255:0] ret2_data;
  logic [63:0]  present;
  logic [63:0]  entry_error;
  logic [6:0]   free_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_ready   <= 1'b0;
      ret_q_valid <= 1'b0;
      ret2_valid  <= 1'b0;
      err_l1      <= 1'b0;
    end else begin
      ret_ready   <= 1'b1;
      ret_q_valid <= ret_valid & ret_ready;
      ret2_valid  <= ret_q_valid;
      err_l1      <= ret_q_valid & ret_q_error;
    end
  end

  // A copy of the return valid drives the bypass selects alone, so the
  // merge stage's data path does not wait on the staging write enable's
  // fanout to the present bits and the macros.
  logic bypass_valid;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= ret_valid & ret_ready;
    end
  end

  always_ff @(posedge clk) begin
    ret_q_entry <= ret_entry;
    ret_q_error <= ret_error;
    ret_q_data  <= ret_data;
    ret2_entry  <= ret_q_entry;
    ret2_error  <= ret_q_error;
    ret2_data   <= ret_q_data;
  end

  assign stage_wr_en   = ret_q_valid;
  assign stage_wr_addr = ret_q_entry;
  assign stage_wr_data = ret_q_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present  <= '0;
      free_ptr <= '0;
    end else begin
      if (free_ptr != free_target) begin
        present[free_ptr[5:0]] <= 1'b0;
        free_ptr               <= free_ptr + 7'd1;
      end
      if (ret_q_valid) begin
        present[ret_q_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ret_q_valid) begin
      entry_error[ret_q_entry] <= ret_q_error;
    end
  end

  // ==========================================================================
  // Pending-element table read
  // ==========================================================================
  logic table_out_valid;
  logic table_issue;
  logic rd_valid;
  logic rd_load;
  logic rd_advance;

  assign rd_load     = table_out_valid & (~rd_valid | rd_advance);
  assign table_issue = (pend_rd_ptr != pend_wr_ptr) & (~table_out_valid | rd_load);

  assign pend_rd_en   = table_issue;
  assign pend_rd_addr = pend_rd_ptr[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_rd_ptr     <= '0;
      table_out_valid <= 1'b0;
    end else begin
      if (table_issue) begin
        pend_rd_ptr <= pend_rd_ptr + 7'd1;
      end
      table_out_valid <= table_issue | (table_out_valid & ~rd_load);
    end
  end

  // ==========================================================================
  // Row decode and walk position
  // ==========================================================================
  // Lane group and dword are not stored in the table. They are walked here
  // in the same order as address generation walked them. The operation is
  // counted here too, because the table holds load rows in operation order
  // and the context FIFO takes one entry per load. That keeps the context
  // lookup off the table's read data.
  logic [3:0] walk_tag;
  logic [2:0] walk_group;
  logic [1:0] walk_dword;
  logic [4:0] elem_bytes;
  logic [1:0] last_dword;
  logic       at_last_dword;
  logic       at_last_group;
  logic [4:0] remain_bytes;
  logic [2:0] dword_size;

  assign context_tag   = walk_tag;
  assign elem_bytes    = lsu_pkg::dfmt_bytes(context_dfmt);
  assign last_dword    = (elem_bytes == 5'd0) ? 2'd0 : 2'(({1'b0, elem_bytes} - 6'd1) >> 2);
  assign at_last_dword = walk_dword == last_dword;
  assign at_last_group = walk_group == 3'(GROUPS - 1);
  assign remain_bytes  = elem_bytes - {1'b0, walk_dword, 2'b00};
  assign dword_size    = (elem_bytes == 5'd0)   ? 3'd0 :
                         (remain_bytes > 5'd4) ? 3'd4 : remain_bytes[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_tag   <= '0;
      walk_group <= '0;
      walk_dword <= '0;
    end else if (rd_load) begin
      if (!at_last_dword) begin
        walk_dword <= walk_dword + 2'd1;
      end else begin
        walk_dword <= '0;
        walk_group <= at_last_group ? 3'd0 : walk_group + 3'd1;
      end
      if (at_last_dword && at_last_group) begin
        walk_tag <= walk_tag + 4'd1;
      end
    end
  end

  // row register ahead of the macro reads
  logic [3:0]         rd_tag;
  logic [2:0]         rd_group;
  logic [1:0]         rd_dword;
  logic [2:0]         rd_size;
  logic               rd_first_op;
  logic               rd_last_group;
  logic               rd_last_op;
  logic [NS-1:0]      rd_slot_valid;
  logic [NS-1:0][4:0] rd_offset;
  logic [NS-1:0][5:0] rd_entry;
  logic [NS-1:0][5:0] rd_entry1;
  logic [NS-1:0]      rd_straddle;
  logic [NS-1:0][3:0] rd_use;
  logic [NS-1:0][3:0] rd_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_valid <= 1'b1;
    end else if (rd_advance) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_load) begin
      rd_tag        <= context_tag;
      rd_group      <= walk_group;
      rd_dword      <= walk_dword;
      rd_size       <= dword_size;
      rd_first_op   <= (walk_group == 3'd0) & (walk_dword == 2'd0);
      rd_last_group <= at_last_dword;
      rd_last_op    <= at_last_dword & at_last_group;
    end
  end

  for (genvar k = 0; k < NS; k++) begin : g_decode
    logic [13:0] field;
    logic [5:0]  entry;
    logic [4:0]  offset;
    logic [5:0]  last_byte;
    logic [1:0]  first_macro;
    logic [1:0]  last_macro;
    logic [3:0]  use_mask;
    logic [3:0]  high_mask;

    assign field       = pend_rd_data[14*k +: 14];
    assign entry       = field[13:8];
    assign offset      = field[7:3];
    assign last_byte   = {1'b0, offset} + {3'd0, dword_size} - 6'd1;
    assign first_macro = offset[4:3];
    assign last_macro  = last_byte[4:3];

    always_comb begin
      use_mask  = '0;
      high_mask = '0;
      if (field[1]) begin
        use_mask[first_macro] = 1'b1;
        use_mask[last_macro]  = 1'b1;
        high_mask[last_macro] = last_byte[5];
      end
    end

    always_ff @(posedge clk) begin
      if (rd_load) begin
        rd_entry[k]      <= entry;
        rd_entry1[k]     <= entry + 6'd1;
        rd_offset[k]     <= offset;
        rd_straddle[k]   <= field[2];
        rd_slot_valid[k] <= field[1];
        rd_use[k]        <= use_mask;
        rd_high[k]       <= high_mask;
      end
    end
  end

  // ==========================================================================
  // Macro conflict resolution
  // ==========================================================================
  // Each pass gives every macro the entry of the lowest waiting slot that
  // uses it and serves every waiting slot that agrees. Two slots that need
  // two entries of one macro therefore take two passes. The plan is returned
  // as {served, used, chosen} from packed arguments, because Icarus takes
  // neither unpacked nor output arguments of a function.
  localparam int PLAN_W = NS + 4 + 4 * 6;

  function automatic logic [PLAN_W-1:0] plan_pass(
    input logic [NS-1:0]      waiting,
    input logic [NS-1:0][3:0] use_mask,
    input logic [NS-1:0][3:0] high_mask,
    input logic [NS-1:0][5:0] entry,
    input logic [NS-1:0][5:0] entry1
  );
    logic [3:0][5:0] chosen;
    logic [3:0]      used;
    logic [NS-1:0]   served;
    logic [3:0]      slot_use;
    logic [3:0]      slot_high;

    for (int m = 0; m < 4; m++) begin
      chosen[m] = '0;
      used[m]   = 1'b0;
      for (int k = NS - 1; k >= 0; k--) begin
        slot_use  = use_mask[k];
        slot_high = high_mask[k];
        if (waiting[k] && slot_use[m]) begin
          chosen[m] = slot_high[m] ? entry1[k] : entry[k];
          used[m]   = 1'b1;
        end
      end
    end

    for (int k = 0; k < NS; k++) begin
      slot_use  = use_mask[k];
      slot_high = high_mask[k];
      served[k] = waiting[k];
      for (int m = 0; m < 4; m++) begin
        if (slot_use[m] && (chosen[m] != (slot_high[m] ? entry1[k] : entry[k]))) begin
          served[k] = 1'b0;
        end
      end
    end

    return {served, used, chosen};
  endfunction

  logic [NS-1:0]   rd_waiting;
  logic [3:0][5:0] rd_chosen;
  logic [3:0]      rd_used;
  logic [NS-1:0]   rd_served;

  always_comb begin
    for (int k = 0; k < NS; k++) begin
      rd_waiting[k] = rd_slot_valid[k];
    end
    {rd_served, rd_used, rd_chosen} = plan_pass(rd_waiting, rd_use, rd_high, rd_entry, rd_entry1);
  end

  // ==========================================================================
  // Merge stage
  // ==========================================================================
  logic               mg_valid;
  logic [3:0]         mg_tag;
  logic [2:0]         mg_group;
  logic [1:0]         mg_dword;
  logic [2:0]         mg_size;
  logic               mg_first_op;
  logic               mg_last_group;
  logic               mg_last_op;
  logic               mg_first_pass;
  logic [NS-1:0]      mg_slot_valid;
  logic [NS-1:0][4:0] mg_offset;
  logic [NS-1:0][5:0] mg_entry;
  logic [NS-1:0][5:0] mg_entry1;
  logic [NS-1:0]      mg_straddle;
  logic [NS-1:0][3:0] mg_use;
  logic [NS-1:0][3:0] mg_high;
  logic [NS-1:0]      mg_waiting;
  logic [NS-1:0]      mg_served;
  logic [3:0][5:0]    mg_chosen;
  logic [3:0]         mg_used;
  logic [3:0]         mg_read_hit;

  logic          skid_valid;
  logic [3:0]    bypass_now;
  logic [3:0]    bypass_last;
  logic [3:0]    ready_macro;
  logic          mg_complete;
  logic [NS-1:0] left_after;
  logic          mg_row_done;
  logic          mg_next_pass;

  for (genvar m = 0; m < 4; m++) begin : g_ready
    assign bypass_now[m]  = bypass_valid & (ret_q_entry == mg_chosen[m]);
    assign bypass_last[m] = ret2_valid & (ret2_entry == mg_chosen[m]);
    assign ready_macro[m] = ~mg_used[m] | mg_read_hit[m] | bypass_now[m] | bypass_last[m];
  end

  assign mg_complete  = mg_valid & (&ready_macro) & ~skid_valid;
  assign left_after   = mg_waiting & ~mg_served;
  assign mg_row_done  = mg_complete & (left_after == '0);
  assign mg_next_pass = mg_complete & (left_after != '0);
  assign rd_advance   = rd_valid & (~mg_valid | mg_row_done);

  // next pass of the row in the merge stage
  logic [3:0][5:0] next_chosen;
  logic [3:0]      next_used;
  logic [NS-1:0]   next_served;

  always_comb begin
    {next_served, next_used, next_chosen} = plan_pass(left_after, mg_use, mg_high, mg_entry, mg_entry1);
  end

  // macro reads for whatever the merge stage holds after this edge
  // A row that enters the merge stage reads its entries whether or not they
  // are present yet, so the present lookup stays off the macro enable and
  // only decides the hit flag. A waiting row reads again once its entry is
  // present, and that lookup uses the registered entry.
  logic [5:0] read_entry [4];
  logic [3:0] read_used;
  logic [3:0] read_keep;
  logic [3:0] read_ready;
  logic [3:0] read_hit;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (mg_next_pass) begin
        read_entry[m] = next_chosen[m];
        read_used[m]  = next_used[m];
        read_keep[m]  = 1'b0;
        read_ready[m] = 1'b1;
      end else if (rd_advance) begin
        read_entry[m] = rd_chosen[m];
        read_used[m]  = rd_used[m];
        read_keep[m]  = 1'b0;
        read_ready[m] = 1'b1;
      end else if (mg_valid && !mg_complete) begin
        read_entry[m] = mg_chosen[m];
        read_used[m]  = mg_used[m];
        read_keep[m]  = mg_read_hit[m];
        read_ready[m] = present[mg_chosen[m]];
      end else begin
        read_entry[m] = mg_chosen[m];
        read_used[m]  = 1'b0;
        read_keep[m]  = 1'b0;
        read_ready[m] = 1'b0;
      end
      stage_rd_en[m]   = read_used[m] & ~read_keep[m] & read_ready[m];
      stage_rd_addr[m] = read_entry[m];
      read_hit[m]      = read_keep[m] | (read_used[m] & present[read_entry[m]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mg_valid    <= 1'b0;
      mg_read_hit <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        mg_read_hit[m] <= read_hit[m];
      end
      if (mg_next_pass) begin
        mg_valid <= 1'b1;
      end else if (rd_advance) begin
        mg_valid <= 1'b1;
      end else if (mg_row_done) begin
        mg_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mg_next_pass) begin
      mg_first_pass <= 1'b0;
      mg_waiting    <= left_after;
      mg_served     <= next_served;
      mg_chosen     <= next_chosen;
      mg_used       <= next_used;
    end else if (rd_advance) begin
      mg_tag        <= rd_tag;
      mg_group      <= rd_group;
      mg_dword      <= rd_dword;
      mg_size       <= rd_size;
      mg_first_op   <= rd_first_op;
      mg_last_group <= rd_last_group;
      mg_last_op    <= rd_last_op;
      mg_first_pass <= 1'b1;
      mg_slot_valid <= rd_slot_valid;
      mg_offset     <= rd_offset;
      mg_entry      <= rd_entry;
      mg_entry1     <= rd_entry1;
      mg_straddle   <= rd_straddle;
      mg_use        <= rd_use;
      mg_high       <= rd_high;
      mg_waiting    <= rd_waiting;
      mg_served     <= rd_served;
      mg_chosen     <= rd_chosen;
      mg_used       <= rd_used;
    end
  end

  // Every slot that a pass serves must take its bytes of macro m from the
  // one entry that macro reads in the pass.
  // The checks judge only once the reset has been seen: a simulation from a
  // random start fills every register, rst_n among them, before the reset
  // acts. The flag starts at 0 and feeds only the checks, which synthesis
  // and the sign-off command's reading drop, so no cell is built for it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  for (genvar k = 0; k < NS; k++) begin : g_read_check
    for (genvar m = 0; m < 4; m++) begin : g_macro
      always @(posedge clk) begin
        if (checks_on && rst_n && mg_complete && mg_served[k] && mg_use[k][m]) begin
          single_read_entry: assert ((mg_high[k][m] ? mg_entry1[k] : mg_entry[k]) == mg_chosen[m])
            else $error("staging macro %0d read at two entries in one pass", m);
        end
      end
    end
  end

  // ==========================================================================
  // Merge and rotate
  // ==========================================================================
  logic [255:0] sector_view;
  logic [3:0]   macro_error;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (bypass_now[m]) begin
        sector_view[64*m +: 64] = ret_q_data[64*m +: 64];
        macro_error[m]          = ret_q_error;
      end else if (bypass_last[m]) begin
        sector_view[64*m +: 64] = ret2_data[64*m +: 64];
        macro_error[m]          = ret2_error;
      end else begin
        sector_view[64*m +: 64] = stage_rd_data[m];
        macro_error[m]          = entry_error[mg_chosen[m]];
      end
    end
  end

  logic [31:0] merged     [NS];
  logic        slot_error [NS];

  for (genvar k = 0; k < NS; k++) begin : g_rotate
    always_comb begin
      logic [4:0] position;
      merged[k] = '0;
      for (int i = 0; i < 4; i++) begin
        position = mg_offset[k] + 5'(i);
        if (3'(i) < mg_size) begin
          merged[k][8*i +: 8] = sector_view[8*position +: 8];
        end
      end
      slot_error[k] = |(mg_use[k] & macro_error);
    end
  end

  // ==========================================================================
  // Extract register and skid
  // ==========================================================================
  // A skid register takes a completed pass when the unpack stage stalls, so
  // the merge stage waits on a registered flag and x_ready only steers the
  // two register loads.
  localparam int HEAD_W = 43;
  localparam int ITEM_W = HEAD_W + 35 * NS;

  logic [ITEM_W-1:0] item;
  logic [ITEM_W-1:0] skid;
  logic [ITEM_W-1:0] x_item;
  logic              x_load;

  always_comb begin
    item = '0;
    item[ITEM_W-1 -: HEAD_W] = {merge_dfmt, merge_nfmt, merge_dst_sel, merge_dst, merge_mask,
                                mg_group, mg_dword, mg_first_op, mg_first_pass,
                                left_after == '0};
    for (int k = 0; k < NS; k++) begin
      item[35*k +: 35] = {mg_served[k] | ((left_after == '0) & ~mg_slot_valid[k]),
                          mg_slot_valid[k], slot_error[k], merged[k]};
    end
  end

  assign x_load = ~x_valid | x_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid    <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (x_load) begin
        x_valid <= skid_valid | mg_complete;
      end
      if (skid_valid) begin
        skid_valid <= ~x_load;
      end else begin
        skid_valid <= mg_complete & ~x_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x_load) begin
      x_item <= skid_valid ? skid : item;
    end
    if (mg_complete && !x_load) begin
      skid <= item;
    end
  end

  assign {x_dfmt, x_nfmt, x_dst_sel, x_dst, x_mask,
          x_group, x_dword, x_first_op, x_first_pass, x_row_done} =
         x_item[ITEM_W-1 -: HEAD_W];

  assign merge_tag = mg_tag;

  // The merge stage is the context's last reader: its fields travel on in
  // the item, so the entry is freed once the load's last row has merged.
  assign context_pop = mg_row_done & mg_last_op;

  for (genvar k = 0; k < NS; k++) begin : g_item
    assign {x_write[k], x_data_valid[k], x_error[k], x_data[k]} = x_item[35*k +: 35];
  end

  // ==========================================================================
  // In-order release of staging entries
  // ==========================================================================
  // A later row can only name entries of its own lane group or the newest
  // entry before it, so entries are released at lane group ends and at the
  // end of the operation.
  logic       release_event;
  logic       release_any;
  logic [6:0] release_newest;
  logic       release_group;
  logic       release_op;
  logic       newest_valid;
  logic [6:0] newest;

  always_comb begin
    logic [5:0] distance;
    logic [5:0] best;
    logic       any;
    best = '0;
    any  = 1'b0;
    for (int k = 0; k < NS; k++) begin
      distance = (mg_straddle[k] ? mg_entry1[k] : mg_entry[k]) - free_ptr[5:0];
      if (mg_slot_valid[k] && (!any || distance > best)) begin
        best = distance;
        any  = 1'b1;
      end
    end
    release_any    = any;
    release_newest = free_ptr + {1'b0, best};
  end

  logic       release_any_q;
  logic [6:0] release_newest_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_event <= 1'b0;
    end else begin
      release_event <= mg_row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (mg_row_done) begin
      release_any_q    <= release_any;
      release_newest_q <= release_newest;
      release_group    <= mg_last_group;
      release_op       <= mg_last_op;
    end
  end

  logic       merged_valid;
  logic [6:0] merged_newest;
  logic [6:0] newest_gap;

  assign newest_gap    = release_newest_q - newest;
  assign merged_valid  = newest_valid | release_any_q;
  assign merged_newest = !newest_valid                            ? release_newest_q :
                         (release_any_q && !newest_gap[6])        ? release_newest_q :
                                                                    newest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      newest       <= '0;
      free_target  <= '0;
    end else if (release_event) begin
      if (release_op) begin
        newest_valid <= 1'b0;
        if (merged_valid) begin
          free_target <= merged_newest + 7'd1;
        end
      end else begin
        newest_valid <= merged_valid;
        newest       <= merged_newest;
        if (release_group && merged_valid) begin
          free_target <= merged_newest;
        end
      end
    end
  end

  assign idle = ~table_out_valid & ~rd_valid & ~mg_valid & ~x_valid & ~skid_valid & ~release_event &
                (pend_rd_ptr == pend_wr_ptr) & (free_ptr == free_target) &
                ~ret_q_valid & ~ret2_valid;

endmodule
