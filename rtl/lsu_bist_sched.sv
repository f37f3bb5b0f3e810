// ----------------------------------------------------------------------------
// lsu_bist_sched.sv : core-domain BIST group schedule and status
// ----------------------------------------------------------------------------
module lsu_bist_sched (
  input  logic         clk,
  input  logic         rst_n,

  // TAP control and status
  input  logic [8:0]   bist_ctrl,
  output logic [51:0]  bist_status,

  // functional side
  output logic         block_issue,
  input  logic         func_idle,
  output logic         clear_desc,

  // partitions
  output logic [3:0]   part_run,
  input  logic [3:0]   part_done,
  input  logic [159:0] part_status,

  // top group bundle; bist_start is the engine's start, from which the
  // descriptor memory keeps a copy of bist_active beside its macro
  output logic         bist_start,
  output logic         bist_active,
  output logic         bist_rd,
  output logic         bist_wr,
  output logic [7:0]   bist_addr,
  output logic [7:0]   bist_wpat,
  output logic [7:0]   bist_rpat,
  output logic         bist_clear,
  output logic         bist_end,
  input  logic [4:0]   top_done,
  input  logic [4:0]   top_pass,
  input  logic [39:0]  top_fail_addr
);

  // func_idle comes through the partition boundary registers and lags the
  // intake, so it is trusted only after block_issue has been high this long.
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  // --------------------------------------------------------------------------
  // Start detection
  // --------------------------------------------------------------------------
  // The synchronizer and the previous-start register reset to 1, so a start
  // left high across a core reset gives no rising edge and no second run.
  logic       start_sync;
  logic       start_prev;
  logic       start_rise;

  lsu_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_ctrl[5]),
    .q     (start_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_prev <= 1'b1;
    end else begin
      start_prev <= start_sync;
    end
  end

  assign start_rise = start_sync & ~start_prev;

  // --------------------------------------------------------------------------
  // Group sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    SELECT,
    RUN_TOP,
    PART_CLEAR,
    PART_RUN,
    FINISH
  } sched_state_t;

  sched_state_t state;
  logic [4:0]   group_mask;
  logic [4:0]   group_done;
  logic [2:0]   group_select;
  logic [1:0]   part_index;
  logic [3:0]   drain_count;
  logic         engine_start;
  logic         engine_busy;

  // The mask and the status select are sampled only at a rising edge of the
  // synchronized start. The TAP holds them steady from the same update, so
  // they are settled by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      group_mask   <= 5'd0;
      group_done   <= 5'd0;
      group_select <= 3'd0;
      part_index   <= 2'd0;
      drain_count  <= 4'd0;
      block_issue  <= 1'b0;
      clear_desc   <= 1'b0;
      part_run     <= 4'd0;
      engine_start <= 1'b0;
    end else begin
      clear_desc   <= 1'b0;
      engine_start <= 1'b0;

      if (start_rise) begin
        group_select <= bist_ctrl[8:6];
      end

      case (state)
        IDLE: begin
          if (start_rise && (bist_ctrl[4:0] != 5'd0)) begin
            state       <= DRAIN;
            group_mask  <= bist_ctrl[4:0];
            group_done  <= group_done & ~bist_ctrl[4:0];
            drain_count <= 4'd0;
            block_issue <= 1'b1;
          end
        end

        DRAIN: begin
          if (drain_count != DRAIN_CYCLES) begin
            drain_count <= drain_count + 4'd1;
          end else if (func_idle) begin
            state      <= CLEAR;
            clear_desc <= 1'b1;
          end
        end

        CLEAR: begin
          state <= SELECT;
        end

        // lowest group left in the mask
        SELECT: begin
          if (group_mask[0]) begin
            state        <= RUN_TOP;
            engine_start <= 1'b1;
          end else if (group_mask[1]) begin
            state       <= PART_CLEAR;
            part_index  <= 2'd0;
            part_run[0] <= 1'b1;
          end else if (group_mask[2]) begin
            state       <= PART_CLEAR;
            part_index  <= 2'd1;
            part_run[1] <= 1'b1;
          end else if (group_mask[3]) begin
            state       <= PART_CLEAR;
            part_index  <= 2'd2;
            part_run[2] <= 1'b1;
          end else if (group_mask[4]) begin
            state       <= PART_CLEAR;
            part_index  <= 2'd3;
            part_run[3] <= 1'b1;
          end else begin
            state <= FINISH;
          end
        end

        // busy rises one cycle after the registered start
        RUN_TOP: begin
          if (!engine_start && !engine_busy) begin
            state         <= SELECT;
            group_mask[0] <= 1'b0;
            group_done[0] <= 1'b1;
          end
        end

        // a partition's done stays high from its previous run until it sees
        // the new start, so wait for it to fall before waiting for it to rise
        PART_CLEAR: begin
          if (!part_done[part_index]) begin
            state <= PART_RUN;
          end
        end

        PART_RUN: begin
          if (part_done[part_index]) begin
            state                      <= SELECT;
            part_run[part_index]       <= 1'b0;
            group_mask[part_index + 1] <= 1'b0;
            group_done[part_index + 1] <= 1'b1;
          end
        end

        FINISH: begin
          state       <= IDLE;
          block_issue <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Top group engine
  // --------------------------------------------------------------------------
  assign bist_start = engine_start;

  lsu_bist_engine #(
    .LAST_ADDR (255)
  ) u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (engine_start),
    .busy        (engine_busy),
    .bist_active (bist_active),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_addr   (bist_addr),
    .bist_wpat   (bist_wpat),
    .bist_rpat   (bist_rpat),
    .bist_clear  (bist_clear),
    .bist_end    (bist_end)
  );

  // --------------------------------------------------------------------------
  // Status of the selected group
  // --------------------------------------------------------------------------
  logic [49:0] macro_status;
  logic [1:0]  status_part;
  logic [39:0] part_group;
  logic [7:0]  done_select;

  assign status_part = group_select[1:0] - 2'd1;
  assign part_group  = part_status[40*status_part +: 40];
  assign done_select = {3'd0, group_done};

  always_comb begin
    macro_status = 50'd0;
    for (int m = 0; m < 5; m++) begin
      if (group_select == 3'd0) begin
        macro_status[10*m+9]    = top_done[m];
        macro_status[10*m+8]    = top_pass[m];
        macro_status[10*m +: 8] = top_fail_addr[8*m +: 8];
      end else if (group_select <= 3'd4) begin
        macro_status[10*m+9]    = part_group[8*m+7];
        macro_status[10*m+8]    = part_group[8*m+6];
        macro_status[10*m +: 8] = {2'b00, part_group[8*m +: 6]};
      end
    end
  end

  // registered, because the TAP samples it asynchronously at Capture-DR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_status <= 52'd0;
    end else begin
      bist_status[49:0] <= macro_status;
      bist_status[50]   <= done_select[group_select];
      bist_status[51]   <= state != IDLE;
    end
  end

endmodule
