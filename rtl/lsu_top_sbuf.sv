// ----------------------------------------------------------------------------
// lsu_top_sbuf.sv : store beat buffer and data beat requests
// ----------------------------------------------------------------------------
module lsu_top_sbuf (
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic            scan_en,

  // data beats from the intake
  input  logic            wr_en,
  input  logic [255:0]    wr_data,
  output logic            wr_full,
  output logic [6:0]      sbase,

  // data beat requests from the partitions
  input  logic [3:0]      sdq_valid,
  output logic [3:0]      sdq_ready,
  input  logic [3:0][6:0] sdq_sbase,
  input  logic [3:0][1:0] sdq_comp,

  // read data for the beat bus
  output logic            rd_land,
  output logic [15:0]     rd_steer,
  output logic [1:0]      rd_part,
  output logic [255:0]    rd_data,

  output logic            idle,

  // memory BIST
  input  logic            bist_active,
  input  logic            bist_rd,
  input  logic            bist_wr,
  input  logic [7:0]      bist_addr,
  input  logic [7:0]      bist_wpat,
  input  logic [7:0]      bist_rpat,
  input  logic            bist_clear,
  input  logic            bist_end,
  output logic [3:0]      bist_done,
  output logic [3:0]      bist_pass,
  output logic [3:0][6:0] bist_fail_addr
);

  // Every store starts at a multiple of four and data beat 4c+p goes to
  // partition p, so entry e always belongs to partition e mod 4. The buffer
  // is kept as four queues of 32 entries, one per partition.
  logic [1:0]      write_part;
  logic [3:0][4:0] write_slot;
  logic [3:0][5:0] occupied;
  logic [3:0]      written;
  logic [3:0]      nonempty;
  logic [5:0]      write_occupied;
  logic [4:0]      write_next;
  logic [6:0]      wr_addr;

  logic [3:0]      request;
  logic [3:0][6:0] request_entry;
  logic [3:0]      request_next;
  logic [3:0]      available;
  logic [3:0]      grant;
  logic [1:0]      grant_part;
  logic [1:0]      last_part;
  logic [6:0]      rd_addr;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign write_occupied = occupied[write_part];
  assign write_next     = write_slot[write_part];

  assign wr_full = write_occupied == 6'd32;
  assign wr_addr = {write_next, write_part};
  assign sbase   = {write_slot[0], 2'd0};
  assign written = wr_en ? 4'd1 << write_part : 4'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_part <= 2'd0;
      write_slot <= '0;
    end else if (wr_en) begin
      write_part             <= write_part + 2'd1;
      write_slot[write_part] <= write_next + 5'd1;
    end
  end

  // The empty flags are registered to keep the read grant path short.
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        occupied[p] <= 6'd0;
        nonempty[p] <= 1'b0;
      end else begin
        case ({written[p], grant[p]})
          2'b10: begin
            occupied[p] <= occupied[p] + 6'd1;
            nonempty[p] <= 1'b1;
          end
          2'b01: begin
            occupied[p] <= occupied[p] - 6'd1;
            nonempty[p] <= occupied[p] != 6'd1;
          end
          default: begin
            occupied[p] <= occupied[p];
            nonempty[p] <= nonempty[p];
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // One request register per partition. Ready is registered, so a partition
  // can place one request every second cycle.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      request_next[p] = (request[p] & ~grant[p]) | (sdq_valid[p] & sdq_ready[p]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request   <= 4'd0;
      sdq_ready <= 4'd0;
    end else begin
      request   <= request_next;
      sdq_ready <= ~request_next;
    end
  end

  // A partition asks for its beats one at a time and in the order they were
  // written, so a request is served as soon as its queue holds a beat.
  for (genvar p = 0; p < 4; p++) begin : g_request
    logic [6:0] entry_q;

    always_ff @(posedge clk_core) begin
      if (sdq_valid[p] & sdq_ready[p]) begin
        entry_q <= {sdq_sbase[p][6:2] + 5'(sdq_comp[p]), 2'(p)};
      end
    end

    assign request_entry[p] = entry_q;
    assign available[p]     = request[p] & nonempty[p];
  end

  // ==========================================================================
  // Round-robin read
  // ==========================================================================

  always_comb begin
    grant      = 4'd0;
    grant_part = 2'd0;
    for (int i = 4; i >= 1; i--) begin
      if (available[2'(last_part + 2'(i))]) begin
        grant      = 4'd1 << (last_part + 2'(i));
        grant_part = last_part + 2'(i);
      end
    end
  end

  assign rd_addr = request_entry[grant_part];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      last_part <= 2'd3;
      rd_land   <= 1'b0;
      rd_part   <= 2'd0;
    end else begin
      if (grant != 4'd0) begin
        last_part <= grant_part;
      end
      rd_land <= grant != 4'd0;
      rd_part <= grant_part;
    end
  end

  // Copies of rd_land steer the beat bus mux, 16 bits each. They must not
  // be merged with rd_land.
  for (genvar g = 0; g < 16; g++) begin : g_steer
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        rd_steer[g] <= 1'b0;
      end else begin
        rd_steer[g] <= grant != 4'd0;
      end
    end
  end

  // ==========================================================================
  // Buffer macros
  // ==========================================================================

  for (genvar m = 0; m < 4; m++) begin : g_macro
    lsu_mem_rf128x64 u_mem (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .rd_en          (grant != 4'd0),
      .rd_addr        (rd_addr),
      .rd_data        (rd_data[64*m+63:64*m]),
      .wr_en          (wr_en),
      .wr_addr        (wr_addr),
      .wr_data        (wr_data[64*m+63:64*m]),
      .bist_active    (bist_active),
      .bist_rd        (bist_rd),
      .bist_wr        (bist_wr),
      .bist_addr      (bist_addr),
      .bist_wpat      (bist_wpat),
      .bist_rpat      (bist_rpat),
      .bist_clear     (bist_clear),
      .bist_end       (bist_end),
      .bist_done      (bist_done[m]),
      .bist_pass      (bist_pass[m]),
      .bist_fail_addr (bist_fail_addr[m])
    );
  end

  assign idle = (nonempty == 4'd0) & (request == 4'd0) & ~rd_land;

endmodule
