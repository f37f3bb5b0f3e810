// ----------------------------------------------------------------------------
// lsu_part_request.sv : in-order sector request queue
// ----------------------------------------------------------------------------
module lsu_part_request #(
  parameter int NUM_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // read rows from split
  input  logic         read_push,
  input  logic [42:0]  read_sector [NUM_SLOTS],
  input  logic [42:0]  read_sector1 [NUM_SLOTS],
  input  logic [5:0]   read_entry  [NUM_SLOTS],
  input  logic         read_first  [NUM_SLOTS],
  input  logic         read_second [NUM_SLOTS],
  output logic         read_space,

  // writes from pack
  input  logic         write_valid,
  input  logic [42:0]  write_sector,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_mask,
  output logic         write_take,

  // request port
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [42:0]  req_addr,
  output logic [5:0]   req_entry,
  output logic [255:0] req_wdata,
  output logic [31:0]  req_wmask,

  output logic         idle
);

  localparam int NS    = NUM_SLOTS;
  localparam int DEPTH = 4;
  localparam int PARTS = 2 * NS;

  // ==========================================================================
  // Read row register
  // ==========================================================================
  logic              in_valid;
  logic [42:0]       in_sector [NS];
  logic [42:0]       in_sector1 [NS];
  logic [5:0]        in_entry  [NS];
  logic [PARTS-1:0]  in_parts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= read_push;
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      for (int k = 0; k < NS; k++) begin
        in_sector[k]     <= read_sector[k];
        in_sector1[k]    <= read_sector1[k];
        in_entry[k]      <= read_entry[k];
        in_parts[2*k]   <= read_first[k];
        in_parts[2*k+1] <= read_second[k];
      end
    end
  end

  // ==========================================================================
  // Row queue
  // ==========================================================================
  // Split and pack never push in the same cycle, because split holds a load
  // row until pack has handed over every write of the store before it.
  logic              row_write  [DEPTH];
  logic [42:0]       row_sector [DEPTH][NS];
  logic [42:0]       row_sector1 [DEPTH][NS];
  logic [5:0]        row_entry  [DEPTH][NS];
  logic [PARTS-1:0]  row_parts  [DEPTH];
  logic [1:0]        row_wr_ptr;
  logic [1:0]        row_rd_ptr;
  logic [2:0]        row_count;
  logic              room;
  logic              push;

  logic [2:0]        row_count_kept;
  logic [2:0]        row_count_popped;

  // both counts are formed ahead of req_ready
  assign row_count_kept   = row_count + {2'd0, push};
  assign row_count_popped = row_count_kept - 3'd1;

  assign room       = (row_count + {2'd0, in_valid}) < 3'(DEPTH);
  assign read_space = room;
  assign push       = in_valid | write_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_wr_ptr <= '0;
    end else if (push) begin
      row_wr_ptr <= row_wr_ptr + 2'd1;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_row_entry
    logic entry_clk;

    lsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (row_wr_ptr == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic             is_write;
    logic [42:0]      sector [NS];
    logic [42:0]      sector1 [NS];
    logic [5:0]       entry  [NS];
    logic [PARTS-1:0] parts;

    always_ff @(posedge entry_clk) begin
      is_write <= write_take;
      for (int k = 0; k < NS; k++) begin
        sector[k]     <= write_take ? write_sector : in_sector[k];
        sector1[k]    <= in_sector1[k];
        entry[k]      <= in_entry[k];
        parts[2*k]   <= write_take ? (k == 0) : in_parts[2*k];
        parts[2*k+1] <= write_take ? 1'b0     : in_parts[2*k+1];
      end
    end

    assign row_write[i] = is_write;
    assign row_parts[i] = parts;

    for (genvar k = 0; k < NS; k++) begin : g_slot
      assign row_sector[i][k]  = sector[k];
      assign row_sector1[i][k] = sector1[k];
      assign row_entry[i][k]   = entry[k];
    end
  end

  // ==========================================================================
  // Write data queue
  // ==========================================================================
  logic [255:0] data_queue [2];
  logic [31:0]  mask_queue [2];
  logic         data_wr_ptr;
  logic         data_rd_ptr;
  logic [1:0]   data_count;

  logic [1:0]   data_count_kept;
  logic [1:0]   data_count_popped;

  assign data_count_kept   = data_count + {1'b0, write_take};
  assign data_count_popped = data_count_kept - 2'd1;

  assign write_take = write_valid & room & (data_count != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_wr_ptr <= 1'b0;
    end else if (write_take) begin
      data_wr_ptr <= ~data_wr_ptr;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_data
    logic data_clk;

    lsu_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (write_take & (data_wr_ptr == 1'(i))),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    logic [255:0] data;
    logic [31:0]  mask;

    always_ff @(posedge data_clk) begin
      data <= write_data;
      mask <= write_mask;
    end

    assign data_queue[i] = data;
    assign mask_queue[i] = mask;
  end

  // ==========================================================================
  // Serializer
  // ==========================================================================
  // Parts leave in slot order, first sector before second, which is the
  // order in which split allocated their entries. The second sector of a
  // straddling dword comes from address generation with the first, so the
  // output register takes the picked sector without an increment. req_ready
  // only selects the loads of the pick and output registers and a few flags.
  // Every other update is formed ahead of it.
  logic [PARTS-1:0] done;
  logic [PARTS-1:0] pending;
  logic [PARTS-1:0] pick;
  logic [PARTS-1:0] pending_after;
  logic             last_part;
  logic             head_valid;
  logic             pick_valid;
  logic [42:0]      pick_sector;
  logic [5:0]       pick_entry;
  logic             pick_second;
  logic             pick_write;

  assign head_valid    = row_count != 3'd0;
  assign pending       = row_parts[row_rd_ptr] & ~done;
  assign pick          = pending & (~pending + PARTS'(1));
  assign pending_after = pending & ~pick;
  assign last_part     = pending_after == '0;

  // The flags take both outcomes, formed with req_ready low and high, and
  // req_ready only picks one, because it arrives late in the cycle.
  logic             load_if_stalled;
  logic             load_if_ready;
  logic [PARTS-1:0] done_loaded;
  logic [PARTS-1:0] done_if_stalled;
  logic [PARTS-1:0] done_if_ready;

  assign load_if_stalled = head_valid & (~pick_valid | ~req_valid);
  assign load_if_ready   = head_valid;
  assign done_loaded     = last_part ? '0 : (done | pick);
  assign done_if_stalled = load_if_stalled ? done_loaded : done;
  assign done_if_ready   = load_if_ready ? done_loaded : done;

  localparam int STATE_W = PARTS + 10;

  logic               pop_if_ready;
  logic               pop_if_stalled;
  logic               data_pop_if_ready;
  logic               data_pop_if_stalled;
  logic [STATE_W-1:0] state_if_ready;
  logic [STATE_W-1:0] state_if_stalled;
  logic [STATE_W-1:0] state;

  assign pop_if_ready        = load_if_ready & last_part;
  assign pop_if_stalled      = load_if_stalled & last_part;
  assign data_pop_if_ready   = pick_valid & pick_write;
  assign data_pop_if_stalled = pick_valid & ~req_valid & pick_write;

  always_comb begin
    state_if_ready   = {done_if_ready, load_if_ready, pick_valid,
                        row_rd_ptr + 2'(pop_if_ready),
                        pop_if_ready ? row_count_popped : row_count_kept,
                        data_rd_ptr ^ data_pop_if_ready,
                        data_pop_if_ready ? data_count_popped : data_count_kept};
    state_if_stalled = {done_if_stalled, load_if_stalled | (pick_valid & req_valid), req_valid | pick_valid,
                        row_rd_ptr + 2'(pop_if_stalled),
                        pop_if_stalled ? row_count_popped : row_count_kept,
                        data_rd_ptr ^ data_pop_if_stalled,
                        data_pop_if_stalled ? data_count_popped : data_count_kept};
    if (!rst_n) begin
      state_if_ready   = '0;
      state_if_stalled = '0;
    end
  end

  lsu_part_ready_reg #(
    .WIDTH (STATE_W)
  ) u_ready_state (
    .clk          (clk),
    .ready        (req_ready),
    .next_ready   (state_if_ready),
    .next_stalled (state_if_stalled),
    .q            (state)
  );

  assign {done, pick_valid, req_valid, row_rd_ptr, row_count, data_rd_ptr, data_count} = state;

  // req_ready arrives late in the cycle, so it selects between both outcomes
  // at the flip-flops, and the clock gates of the pick and output registers
  // take registered state.
  logic pick_clk;

  lsu_clock_gate u_pick_gate (
    .clk     (clk),
    .enable  (head_valid),
    .scan_en (scan_en),
    .gclk    (pick_clk)
  );

  localparam int PICK_W = 1 + 43 + 6 + 1;

  logic [PICK_W-1:0] pick_next;
  logic [PICK_W-1:0] pick_if_stalled;
  logic [PICK_W-1:0] pick_state;

  always_comb begin
    logic [42:0] sector;
    logic [5:0]  entry;
    logic        second;

    sector = '0;
    entry  = '0;
    second = 1'b0;
    for (int k = 0; k < NS; k++) begin
      if (pick[2*k]) begin
        sector = row_sector[row_rd_ptr][k];
      end
      if (pick[2*k+1]) begin
        sector = row_sector1[row_rd_ptr][k];
      end
      if (pick[2*k] | pick[2*k+1]) begin
        entry  = row_entry[row_rd_ptr][k];
        second = pick[2*k+1];
      end
    end
    pick_next = {row_write[row_rd_ptr], sector, entry, second};
  end

  assign pick_if_stalled = (pick_valid & req_valid) ? pick_state : pick_next;

  lsu_part_ready_reg #(
    .WIDTH (PICK_W)
  ) u_pick_state (
    .clk          (pick_clk),
    .ready        (req_ready),
    .next_ready   (pick_next),
    .next_stalled (pick_if_stalled),
    .q            (pick_state)
  );

  assign {pick_write, pick_sector, pick_entry, pick_second} = pick_state;

  logic out_clk;

  lsu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (pick_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  localparam int OUT_W = 1 + 43 + 6 + 256 + 32;

  logic [OUT_W-1:0] out_next;
  logic [OUT_W-1:0] out_if_stalled;
  logic [OUT_W-1:0] out_state;

  assign out_next = {pick_write, pick_sector,
                     pick_write ? 6'd0 : pick_entry + 6'(pick_second),
                     data_queue[data_rd_ptr],
                     pick_write ? mask_queue[data_rd_ptr] : 32'd0};
  assign out_if_stalled = req_valid ? out_state : out_next;

  lsu_part_ready_reg #(
    .WIDTH (OUT_W)
  ) u_out_state (
    .clk          (out_clk),
    .ready        (req_ready),
    .next_ready   (out_next),
    .next_stalled (out_if_stalled),
    .q            (out_state)
  );

  assign {req_write, req_addr, req_entry, req_wdata, req_wmask} = out_state;

  assign idle = (row_count == 3'd0) & ~in_valid & ~pick_valid & ~req_valid;

endmodule
