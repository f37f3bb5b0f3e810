// ----------------------------------------------------------------------------
// lsu_part_pack.sv : store data fetch, conversion and write gathering
// ----------------------------------------------------------------------------
module lsu_part_pack #(
  parameter int NUM_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // store operations in issue order
  input  logic         store_push,
  input  logic [3:0]   store_dfmt,
  input  logic [2:0]   store_nfmt,
  input  logic [6:0]   store_sbase,
  output logic         store_ready,

  // store data beat requests
  output logic         sdq_valid,
  input  logic         sdq_ready,
  output logic [6:0]   sdq_sbase,
  output logic [1:0]   sdq_comp,

  // store data beats
  input  logic         beat_valid,
  input  logic [255:0] beat_data,

  // store rows from split
  input  logic         row_push,
  input  logic [2:0]   row_group,
  input  logic [1:0]   row_dword,
  input  logic [2:0]   row_size,
  input  logic         row_last_op,
  input  logic         row_active   [NUM_SLOTS],
  input  logic         row_oob      [NUM_SLOTS],
  input  logic [42:0]  row_sector   [NUM_SLOTS],
  input  logic [42:0]  row_sector1  [NUM_SLOTS],
  input  logic [4:0]   row_offset   [NUM_SLOTS],
  input  logic         row_straddle [NUM_SLOTS],
  output logic         row_space,
  output logic         busy,

  // sector writes
  output logic         write_valid,
  output logic [42:0]  write_sector,
  output logic [255:0] write_data,
  output logic [31:0]  write_mask,
  input  logic         write_take,

  output logic         idle
);

  localparam int NS    = NUM_SLOTS;
  localparam int PARTS = 2 * NS;

  // ==========================================================================
  // Store queue and data requests
  // ==========================================================================
  logic [13:0] store_queue [2];
  logic        queue_wr_ptr;
  logic        queue_rd_ptr;
  logic [1:0]  queue_count;
  logic        queue_pop;

  logic        cur_valid;
  logic [3:0]  cur_dfmt;
  logic [2:0]  cur_nfmt;
  logic [6:0]  cur_sbase;
  logic [2:0]  cur_ncomp;
  logic [2:0]  issued;
  logic [2:0]  arrived;
  logic        cur_release;
  logic        data_ready;
  logic        sdq_load;

  assign store_ready = queue_count != 2'd2;
  assign queue_pop   = (queue_count != 2'd0) & ~cur_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_wr_ptr <= 1'b0;
      queue_rd_ptr <= 1'b0;
      queue_count  <= '0;
    end else begin
      if (store_push) begin
        queue_wr_ptr <= ~queue_wr_ptr;
      end
      if (queue_pop) begin
        queue_rd_ptr <= ~queue_rd_ptr;
      end
      queue_count <= queue_count + {1'b0, store_push} - {1'b0, queue_pop};
    end
  end

  // The free entry follows the command queue head until the push moves the
  // pointer on, which keeps the late push off the entry enables.
  always_ff @(posedge clk) begin
    if (store_ready) begin
      store_queue[queue_wr_ptr] <= {store_dfmt, store_nfmt, store_sbase};
    end
  end

  // The data beats of the next store are asked for only after the buffer
  // has been released, so every answer has room.
  assign sdq_load   = ~sdq_valid | sdq_ready;
  assign data_ready = cur_valid & (arrived == cur_ncomp);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      issued    <= '0;
      arrived   <= '0;
      sdq_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        cur_valid <= 1'b1;
        issued    <= '0;
        arrived   <= '0;
      end else if (cur_release) begin
        cur_valid <= 1'b0;
      end
      if (sdq_load) begin
        sdq_valid <= cur_valid & (issued != cur_ncomp);
        if (cur_valid && (issued != cur_ncomp)) begin
          issued <= issued + 3'd1;
        end
      end
      if (beat_valid) begin
        arrived <= arrived + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {cur_dfmt, cur_nfmt, cur_sbase} <= store_queue[queue_rd_ptr];
    end
    if (sdq_load) begin
      sdq_sbase <= cur_sbase;
      sdq_comp  <= issued[1:0];
    end
  end

  assign cur_ncomp = lsu_pkg::dfmt_ncomp(cur_dfmt);

  logic [255:0] store_data [4];

  for (genvar i = 0; i < 4; i++) begin : g_data_entry
    logic entry_clk;

    lsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (beat_valid & (arrived[1:0] == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [255:0] beat;

    always_ff @(posedge entry_clk) begin
      beat <= beat_data;
    end

    assign store_data[i] = beat;
  end

  // ==========================================================================
  // Row queue
  // ==========================================================================
  localparam int ROW_W = 3 + 2 + 3 + 1 + NS * (1 + 43 + 43 + 5 + 1);

  logic [ROW_W-1:0] row_queue [2];
  logic [ROW_W-1:0] row_word;
  logic [ROW_W-1:0] head_word;
  logic             row_wr_ptr;
  logic             row_rd_ptr;
  logic [1:0]       row_count;
  logic             row_pop;

  always_comb begin
    row_word = '0;
    row_word[ROW_W-1 -: 9] = {row_group, row_dword, row_size, row_last_op};
    for (int k = 0; k < NS; k++) begin
      row_word[93*k +: 93] = {row_active[k] & ~row_oob[k], row_sector[k], row_sector1[k],
                              row_offset[k], row_straddle[k]};
    end
  end

  assign row_space = row_count != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_wr_ptr <= 1'b0;
      row_rd_ptr <= 1'b0;
      row_count  <= '0;
    end else begin
      if (row_push) begin
        row_wr_ptr <= ~row_wr_ptr;
      end
      if (row_pop) begin
        row_rd_ptr <= ~row_rd_ptr;
      end
      row_count <= row_count + {1'b0, row_push} - {1'b0, row_pop};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_row_entry
    logic entry_clk;

    lsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (row_push & (row_wr_ptr == 1'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [ROW_W-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= row_word;
    end

    assign row_queue[i] = word;
  end

  assign head_word = row_queue[row_rd_ptr];

  // ==========================================================================
  // Conversion
  // ==========================================================================
  // One converter per slot takes one component per cycle, so a row of 8-bit
  // or 16-bit components takes one cycle for each component in its dword.
  // The component is registered ahead of the converter.
  logic [2:0]  head_group;
  logic [1:0]  head_dword;
  logic        head_last_op;
  logic [1:0]  cwidth;
  logic [1:0]  first_component;
  logic [2:0]  step_count;
  logic [1:0]  step;
  logic        last_step;
  logic        select_go;
  logic        p1_valid;
  logic        p1_advance;

  assign {head_group, head_dword} = head_word[ROW_W-1 -: 5];
  assign head_last_op = head_word[ROW_W-9];
  assign cwidth = lsu_pkg::dfmt_cwidth(cur_dfmt);

  always_comb begin
    case (cwidth)
      2'd2: begin
        first_component = head_dword;
        step_count      = 3'd1;
      end
      2'd1: begin
        first_component = {head_dword[0], 1'b0};
        step_count      = (cur_ncomp > {1'b0, head_dword[0], 1'b1}) ? 3'd2 : 3'd1;
      end
      default: begin
        first_component = 2'd0;
        step_count      = cur_ncomp;
      end
    endcase
  end

  assign last_step = ({1'b0, step} + 3'd1) >= step_count;

  // select register
  logic              sel_valid;
  logic              sel_move;
  logic              sel_last;
  logic [1:0]        sel_part;
  logic [1:0]        sel_cwidth;
  logic [ROW_W-1:0]  sel_row;
  logic [4:0]        sel_rest;
  logic [31:0]       sel_value  [NS];
  logic [1:0]        sel_width  [NS];
  logic [2:0]        sel_format [NS];
  logic [NS-1:0]     sel_lane_ok;
  logic              cv_valid;
  logic              cv_move;

  assign sel_move    = sel_valid & (~cv_valid | cv_move);
  assign select_go   = (row_count != 2'd0) & data_ready & (~sel_valid | sel_move);
  assign row_pop     = select_go & last_step;
  assign cur_release = row_pop & head_last_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step      <= '0;
      sel_valid <= 1'b0;
    end else begin
      if (select_go) begin
        step <= last_step ? 2'd0 : step + 2'd1;
      end
      if (select_go) begin
        sel_valid <= 1'b1;
      end else if (sel_move) begin
        sel_valid <= 1'b0;
      end
    end
  end

  logic select_clk;

  lsu_clock_gate u_select_gate (
    .clk     (clk),
    .enable  (select_go),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    sel_last   <= last_step;
    sel_part   <= step;
    sel_cwidth <= cwidth;
    sel_row    <= head_word;
    sel_rest   <= lsu_pkg::dfmt_bytes(cur_dfmt) - {1'b0, head_dword, 2'b00};
  end

  // Each slot's converter gets its own copy of the format, which keeps the
  // select fanout local to the converter.
  for (genvar k = 0; k < NS; k++) begin : g_select
    logic [3:0] lane;
    logic [1:0] component;

    assign lane      = {1'b0, head_group} * 4'(NS) + 4'(k);
    assign component = first_component + step;

    always_ff @(posedge select_clk) begin
      sel_value[k]   <= store_data[component][32*lane[2:0] +: 32];
      sel_width[k]   <= cwidth;
      sel_format[k]  <= cur_nfmt;
      sel_lane_ok[k] <= lane < 4'd8;
    end
  end

  // conversion stage
  logic              cv_last;
  logic [1:0]        cv_part;
  logic [1:0]        cv_cwidth;
  logic [ROW_W-1:0]  cv_row;
  logic [4:0]        cv_rest;
  logic [NS-1:0]     cv_lane_ok;

  assign cv_move = cv_valid & (~p1_valid | p1_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cv_valid <= 1'b0;
    end else if (sel_move) begin
      cv_valid <= 1'b1;
    end else if (cv_move) begin
      cv_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_move) begin
      cv_last   <= sel_last;
      cv_part   <= sel_part;
      cv_cwidth <= sel_cwidth;
    end
    if (sel_move && sel_last) begin
      cv_row     <= sel_row;
      cv_rest    <= sel_rest;
      cv_lane_ok <= sel_lane_ok;
    end
  end

  // dword assembly
  logic        p1_last_op;
  logic [2:0]  p1_size;
  logic        p1_slot_valid [NS];
  logic [42:0] p1_sector     [NS];
  logic [42:0] p1_sector1    [NS];
  logic [4:0]  p1_offset     [NS];
  logic        p1_straddle   [NS];
  logic [31:0] p1_dword      [NS];

  for (genvar k = 0; k < NS; k++) begin : g_convert
    logic [92:0] field;
    logic [31:0] converted;

    assign field = cv_row[93*k +: 93];

    lsu_pack_convert u_convert (
      .clk     (clk),
      .advance (sel_move),
      .value   (sel_value[k]),
      .cwidth  (sel_width[k]),
      .nfmt    (sel_format[k]),
      .field   (converted)
    );

    always_ff @(posedge clk) begin
      if (cv_move) begin
        case (cv_cwidth)
          2'd2:    p1_dword[k]                      <= converted;
          // Halves and bytes are selected by constant part-selects, because Yosys
          // writes a variable one as a negative part-select that Verilator reads
          // as zero.
          2'd1: begin
            for (int h = 0; h < 2; h++) begin
              if (cv_part[0] == 1'(h)) begin
                p1_dword[k][16*h +: 16] <= converted[15:0];
              end
            end
          end
          default: begin
            for (int b = 0; b < 4; b++) begin
              if (cv_part == 2'(b)) begin
                p1_dword[k][8*b +: 8] <= converted[7:0];
              end
            end
          end
        endcase
      end
      if (cv_move && cv_last) begin
        p1_slot_valid[k] <= field[92] & cv_lane_ok[k];
        p1_sector[k]     <= field[91:49];
        p1_sector1[k]    <= field[48:6];
        p1_offset[k]     <= field[5:1];
        p1_straddle[k]   <= field[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (cv_move) begin
      p1_valid <= cv_last;
    end else if (p1_advance) begin
      p1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cv_move && cv_last) begin
      p1_last_op <= cv_row[ROW_W-9];
      p1_size    <= cv_row[ROW_W-6 -: 3];
    end
  end

  // sector use of the lane group, for the gather
  logic [PARTS-1:0]  p1_keep;
  logic [NS-1:0]     p1_last_slot;
  logic              p1_group_end;
  logic [PARTS-1:0]  p1_same [PARTS];

  always_ff @(posedge clk) begin
    if (cv_move && cv_last) begin
      logic [NS-1:0] valid;
      logic [42:0]   sector [PARTS];
      logic [5:0]    offset;

      for (int k = 0; k < NS; k++) begin
        valid[k]      = cv_row[93*k + 92] & cv_lane_ok[k];
        sector[2*k]   = cv_row[93*k + 49 +: 43];
        sector[2*k+1] = cv_row[93*k + 6 +: 43];
        offset        = {1'b0, cv_row[93*k + 1 +: 5]};
        p1_keep[2*k]   <= valid[k] & (cv_rest > 5'd4) & (offset < 6'd28);
        p1_keep[2*k+1] <= valid[k] & ((offset + {1'b0, cv_rest}) > 6'd32);
      end
      for (int k = 0; k < NS; k++) begin
        p1_last_slot[k] <= valid[k] & ((valid >> (k + 1)) == '0);
      end
      for (int p = 0; p < PARTS; p++) begin
        for (int q = 0; q < PARTS; q++) begin
          p1_same[p][q] <= sector[p] == sector[q];
        end
      end
      p1_group_end <= cv_rest <= 5'd4;
    end
  end

  // ==========================================================================
  // Byte placement
  // ==========================================================================
  // Part 2k is the first sector of slot k and part 2k+1 the rest of a
  // straddling dword in the next sector.
  logic [255:0] part_data   [PARTS];
  logic [31:0]  part_mask   [PARTS];
  logic [42:0]  part_sector [PARTS];
  logic [PARTS-1:0] part_valid;

  for (genvar p = 0; p < PARTS; p++) begin : g_place
    localparam int SLOT = p / 2;
    localparam int HALF = p % 2;

    assign part_sector[p] = (HALF == 1) ? p1_sector1[SLOT] : p1_sector[SLOT];
    assign part_valid[p]  = p1_slot_valid[SLOT] & ((HALF == 0) | p1_straddle[SLOT]);

    always_comb begin
      logic [5:0] index;
      for (int b = 0; b < 32; b++) begin
        index = {1'(HALF), 5'(b)} - {1'b0, p1_offset[SLOT]};
        part_mask[p][b]          = index < {3'd0, p1_size};
        part_data[p][8*b +: 8]   = p1_dword[SLOT][8*index[1:0] +: 8];
      end
    end
  end

  // ==========================================================================
  // Gather
  // ==========================================================================
  // Up to OPEN writes stay open at once, one per sector. Each cycle the first
  // pending part and every other part of its sector merge into the open
  // write of that sector, or open a new one. Every open write is sent when
  // the operation ends.
  localparam int OPEN = (NS <= 2) ? NS + 1 : NS + 2;

  logic             open_valid  [OPEN];
  logic             open_sticky [OPEN];
  logic [42:0]      open_sector [OPEN];
  logic [255:0]     open_data   [OPEN];
  logic [31:0]      open_mask   [OPEN];

  logic [PARTS-1:0] done, pending, pick, take;
  logic [OPEN-1:0]  hit_open, keep_open, full;
  logic [42:0]      take_sector;
  logic [255:0]     take_data;
  logic [31:0]      take_mask;
  logic             take_last_lane;

  assign pending = part_valid & ~done;
  assign pick    = pending & (~pending + PARTS'(1));

  always_comb begin
    hit_open  = '0;
    keep_open = '0;
    for (int j = 0; j < OPEN; j++) begin
      full[j] = open_valid[j];
      for (int p = 0; p < PARTS; p++) begin
        if (open_valid[j] && (part_sector[p] == open_sector[j])) begin
          hit_open[j]  = hit_open[j] | pick[p];
          keep_open[j] = keep_open[j] | p1_keep[p] | pending[p];
        end
      end
    end

    take_sector = '0;
    take        = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (pick[p]) begin
        take_sector = part_sector[p];
        take        = pending & p1_same[p];
      end
    end

    take_data      = '0;
    take_mask      = '0;
    take_last_lane = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      if (take[p]) begin
        for (int b = 0; b < 32; b++) begin
          if (part_mask[p][b]) begin
            take_data[8*b +: 8] = part_data[p][8*b +: 8];
          end
        end
        take_mask      = take_mask | part_mask[p];
        take_last_lane = take_last_lane | p1_last_slot[p/2];
      end
    end
  end

  // A new sector takes a free entry, else one that neither the rest of the
  // row nor a later dword of the group still needs. Only a gather over more
  // sectors than OPEN falls back to entry 0.
  logic [OPEN-1:0]  victim;

  always_comb begin
    logic [OPEN-1:0] spare;

    spare = full & ~keep_open;
    for (int j = 0; j < OPEN; j++) begin
      spare[j] = spare[j] & ~open_sticky[j];
    end
    if (full != '1) begin
      victim = ~full & (full + OPEN'(1));
    end else if (spare != '0) begin
      victim = spare & (~spare + OPEN'(1));
    end else begin
      victim = OPEN'(1);
    end
  end

  logic             flush_pending;
  logic             out_free;
  logic             gather_step, opening, taking;
  logic [OPEN-1:0]  target, send;
  logic             emit;

  assign out_free    = ~write_valid | write_take;
  assign gather_step = p1_valid & ~flush_pending;
  assign opening     = gather_step & (pending != '0) & (hit_open == '0) & ((full != '1) | out_free);
  assign taking      = opening | (gather_step & (hit_open != '0));
  assign target      = opening ? victim : hit_open;
  assign p1_advance  = gather_step & ((pending & ~(taking ? take : '0)) == '0);

  // evict the victim, or flush in entry order at the end of the operation
  assign send = flush_pending ? (full & (~full + OPEN'(1))) : ((opening && (full == '1)) ? victim : '0);
  assign emit = flush_pending ? ((full != '0) & out_free) : (send != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done          <= '0;
      flush_pending <= 1'b0;
      for (int j = 0; j < OPEN; j++) begin
        open_valid[j]  <= 1'b0;
        open_sticky[j] <= 1'b0;
      end
    end else if (flush_pending) begin
      for (int j = 0; j < OPEN; j++) begin
        if (send[j] && out_free) begin
          open_valid[j] <= 1'b0;
        end
        open_sticky[j] <= 1'b0;
      end
      if (full == '0) begin
        flush_pending <= 1'b0;
      end
    end else if (gather_step) begin
      done <= p1_advance ? '0 : (done | (taking ? take : '0));
      if (p1_advance && p1_last_op) begin
        flush_pending <= 1'b1;
      end
      // The group's last active lane keeps its sectors open to the end of
      // the group, because the next group's first lane can meet them again.
      for (int j = 0; j < OPEN; j++) begin
        if (opening && victim[j]) begin
          open_valid[j] <= 1'b1;
        end
        if (p1_advance && p1_group_end) begin
          open_sticky[j] <= 1'b0;
        end else if (opening && victim[j]) begin
          open_sticky[j] <= take_last_lane;
        end else if (taking && target[j] && take_last_lane) begin
          open_sticky[j] <= 1'b1;
        end
      end
    end
  end

  for (genvar j = 0; j < OPEN; j++) begin : g_open
    logic fresh;

    assign fresh = opening & victim[j];

    always_ff @(posedge clk) begin
      if (fresh) begin
        open_sector[j] <= take_sector;
      end
      if (taking && target[j]) begin
        for (int b = 0; b < 32; b++) begin
          if (take_mask[b]) begin
            open_data[j][8*b +: 8] <= take_data[8*b +: 8];
          end else if (fresh) begin
            open_data[j][8*b +: 8] <= 8'd0;
          end
        end
        open_mask[j] <= fresh ? take_mask : (open_mask[j] | take_mask);
      end
    end
  end

  // write register towards the request queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (emit) begin
      write_valid <= 1'b1;
    end else if (write_take) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      for (int j = 0; j < OPEN; j++) begin
        if (send[j]) begin
          write_sector <= open_sector[j];
          write_data   <= open_data[j];
          write_mask   <= open_mask[j];
        end
      end
    end
  end

  // Split holds load rows while busy. The flag is registered and covers the
  // row pushed in the same cycle, so it is never low while pack holds work,
  // and it stays high for one cycle after pack drains.
  logic working;

  assign working = (row_count != 2'd0) | sel_valid | cv_valid | p1_valid | (full != '0) | flush_pending |
                   write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= working | row_push;
    end
  end

  assign idle = ~working & (queue_count == 2'd0) & ~cur_valid & ~sdq_valid;

endmodule
