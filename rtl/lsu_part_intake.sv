// ----------------------------------------------------------------------------
// lsu_part_intake.sv : partition command and beat intake
// ----------------------------------------------------------------------------
module lsu_part_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_store,
  input  logic [3:0]   cmd_dfmt,
  input  logic [2:0]   cmd_nfmt,
  input  logic [11:0]  cmd_dst_sel,
  input  logic [47:0]  cmd_base,
  input  logic [13:0]  cmd_stride,
  input  logic [31:0]  cmd_num_records,
  input  logic         cmd_idxen,
  input  logic [11:0]  cmd_offset,
  input  logic [7:0]   cmd_dst,
  input  logic [7:0]   cmd_mask,
  input  logic         cmd_bound_en,
  input  logic [6:0]   cmd_sbase,

  // beat port
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic         beat_store,
  input  logic [255:0] beat_data,
  output logic         beat_credit,

  // command queue head
  output logic         head_valid,
  input  logic         head_pop,
  output logic         head_store,
  output logic [3:0]   head_dfmt,
  output logic [2:0]   head_nfmt,
  output logic [11:0]  head_dst_sel,
  output logic [47:0]  head_base,
  output logic [13:0]  head_stride,
  output logic [31:0]  head_num_records,
  output logic         head_idxen,
  output logic [11:0]  head_offset,
  output logic [7:0]   head_dst,
  output logic [7:0]   head_mask,
  output logic         head_bound_en,
  output logic [6:0]   head_sbase,

  // address beat buffer head
  output logic         lanes_valid,
  input  logic         lanes_pop,
  output logic [255:0] lanes_data,

  // store data beats
  output logic         store_beat_valid,
  output logic [255:0] store_beat_data,

  output logic         idle
);

  localparam int CMD_W     = 151;
  localparam int CMD_DEPTH = 4;
  localparam int BUF_DEPTH = lsu_pkg::ADDR_BEATS;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic              cmd_in_valid;
  logic [CMD_W-1:0]  cmd_in_word;
  logic              beat_in_valid;
  logic              beat_in_store;
  logic [255:0]      beat_in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_in_valid  <= 1'b0;
      beat_in_valid <= 1'b0;
      beat_ready    <= 1'b0;
    end else begin
      cmd_in_valid  <= cmd_valid & cmd_ready;
      beat_in_valid <= beat_valid & beat_ready;
      beat_ready    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    cmd_in_word <= {cmd_store, cmd_dfmt, cmd_nfmt, cmd_dst_sel, cmd_base,
                    cmd_stride, cmd_num_records, cmd_idxen, cmd_offset,
                    cmd_dst, cmd_mask, cmd_bound_en, cmd_sbase};
    beat_in_store <= beat_store;
    beat_in_data  <= beat_data;
  end

  // ==========================================================================
  // Command queue
  // ==========================================================================
  logic [CMD_W-1:0] cmd_queue [CMD_DEPTH];
  logic [1:0]       cmd_wr_ptr;
  logic [1:0]       cmd_rd_ptr;
  logic [2:0]       cmd_count;
  logic [2:0]       cmd_count_next;
  logic [CMD_W-1:0] head_word;

  assign cmd_count_next = cmd_count + {2'd0, cmd_in_valid} - {2'd0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_wr_ptr <= '0;
      cmd_rd_ptr <= '0;
      cmd_count  <= '0;
      cmd_ready  <= 1'b0;
    end else begin
      if (cmd_in_valid) begin
        cmd_wr_ptr <= cmd_wr_ptr + 2'd1;
      end
      if (head_pop) begin
        cmd_rd_ptr <= cmd_rd_ptr + 2'd1;
      end
      cmd_count <= cmd_count_next;
      // The ready register looks one transfer ahead, because a command can
      // already sit in the port register when ready is sampled.
      cmd_ready <= (cmd_count_next + {2'd0, cmd_valid & cmd_ready}) < 3'(CMD_DEPTH);
    end
  end

  for (genvar i = 0; i < CMD_DEPTH; i++) begin : g_cmd_entry
    logic entry_clk;

    lsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (cmd_in_valid & (cmd_wr_ptr == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [CMD_W-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= cmd_in_word;
    end

    assign cmd_queue[i] = word;
  end

  assign head_valid = cmd_count != 3'd0;
  assign head_word  = cmd_queue[cmd_rd_ptr];

  assign {head_store, head_dfmt, head_nfmt, head_dst_sel, head_base,
          head_stride, head_num_records, head_idxen, head_offset,
          head_dst, head_mask, head_bound_en, head_sbase} = head_word;

  // ==========================================================================
  // Address beat buffer
  // ==========================================================================
  logic [255:0] lane_buffer [BUF_DEPTH];
  logic [2:0]   buf_wr_ptr;
  logic [2:0]   buf_rd_ptr;
  logic [3:0]   buf_count;
  logic         buf_push;

  assign buf_push = beat_in_valid & ~beat_in_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_wr_ptr  <= '0;
      buf_rd_ptr  <= '0;
      buf_count   <= '0;
      beat_credit <= 1'b0;
    end else begin
      if (buf_push) begin
        buf_wr_ptr <= buf_wr_ptr + 3'd1;
      end
      if (lanes_pop) begin
        buf_rd_ptr <= buf_rd_ptr + 3'd1;
      end
      buf_count   <= buf_count + {3'd0, buf_push} - {3'd0, lanes_pop};
      beat_credit <= lanes_pop;
    end
  end

  for (genvar i = 0; i < BUF_DEPTH; i++) begin : g_lane_entry
    logic entry_clk;

    lsu_clock_gate u_gate (
      .clk     (clk),
      .enable  (buf_push & (buf_wr_ptr == 3'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [255:0] lanes;

    always_ff @(posedge entry_clk) begin
      lanes <= beat_in_data;
    end

    assign lane_buffer[i] = lanes;
  end

  assign lanes_valid = buf_count != 4'd0;
  assign lanes_data  = lane_buffer[buf_rd_ptr];

  // store data beats go straight to pack
  assign store_beat_valid = beat_in_valid & beat_in_store;
  assign store_beat_data  = beat_in_data;

  assign idle = ~cmd_in_valid & ~beat_in_valid & (cmd_count == 3'd0) & (buf_count == 4'd0);

  // ==========================================================================
  // Link checks
  // ==========================================================================
  // The beat link never stalls, and an address beat always finds a free
  // buffer entry behind the top's credit.
  // The checks judge only once the reset has been seen: a simulation from a
  // random start fills every register, rst_n among them, before the reset
  // acts. The flag starts at 0 and feeds only the checks, which synthesis
  // and the sign-off command's reading drop, so no cell is built for it.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) checks_on <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_on && rst_n && beat_valid) begin
      beat_link_ready: assert (beat_ready)
        else $error("beat offered while beat_ready is low");
    end
    if (checks_on && rst_n && buf_push && !lanes_pop) begin
      beat_buffer_credit: assert (buf_count < 4'(BUF_DEPTH))
        else $error("address beat with the address beat buffer full");
    end
  end

endmodule
