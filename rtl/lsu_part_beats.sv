// ----------------------------------------------------------------------------
// lsu_part_beats.sv : writeback beat assembly and output queue
// ----------------------------------------------------------------------------
module lsu_part_beats #(
  parameter int NUM_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // unpacked rows
  input  logic         u_valid,
  output logic         u_accept,
  input  logic [2:0]   u_group,
  input  logic         u_first_op,
  input  logic         u_first_pass,
  input  logic         u_row_done,
  input  logic [2:0]   u_ncomp,
  input  logic [7:0]   u_dst,
  input  logic [7:0]   u_mask,
  input  logic [3:0]   u_beat_write,
  input  logic [3:0]   u_beat_done,
  input  logic         u_write [NUM_SLOTS],
  input  logic         u_error [NUM_SLOTS],
  input  logic [127:0] u_value [NUM_SLOTS],

  // writeback port
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [7:0]   wb_reg,
  output logic [7:0]   wb_mask,
  output logic         wb_error,
  output logic [255:0] wb_data,

  output logic         idle
);

  localparam int NS = NUM_SLOTS;

  // ==========================================================================
  // Beat positions
  // ==========================================================================
  // Beats form a queue of four positions. Position 0 is the output register
  // and positions 1 to 3 live in a ring of three slots, so a transfer moves
  // one beat into the output register and frees one slot without moving the
  // others. wb_ready therefore reaches the output register's load select and
  // a few flags only. An operation's beat j sits at position base + j, and
  // a row waits while a beat it writes lies beyond the last position.
  // Positions count before this cycle's transfer, so the wait never depends
  // on wb_ready.
  logic [255:0] out_data;
  logic         out_done;
  logic         out_error;
  logic [7:0]   out_reg;
  logic [7:0]   out_mask;
  logic [255:0] ring_data  [3];
  logic         ring_done  [3];
  logic         ring_error [3];
  logic [7:0]   ring_reg   [3];
  logic [7:0]   ring_mask  [3];
  logic [1:0]   ring_head;

  logic signed [4:0] base;
  logic signed [4:0] next_base;
  logic signed [4:0] row_base;
  logic              opening;
  logic              fits;

  assign opening  = u_first_op & u_first_pass;
  assign row_base = opening ? next_base : base;

  always_comb begin
    logic signed [4:0] position;
    fits = 1'b1;
    for (int j = 0; j < 4; j++) begin
      position = row_base + 5'(j);
      if (u_beat_write[j] && (position > 5'sd3)) begin
        fits = 1'b0;
      end
    end
  end

  assign u_accept    = u_valid & fits;

  // both outcomes are formed ahead of the transfer, which waits on wb_ready
  logic signed [4:0] base_kept;
  logic signed [4:0] base_moved;
  logic signed [4:0] next_kept;
  logic signed [4:0] next_moved;

  always_comb begin
    if (u_accept && opening) begin
      base_kept = next_base;
      next_kept = next_base + 5'(u_ncomp);
    end else begin
      base_kept = base;
      next_kept = next_base;
    end
    base_moved = base_kept - 5'sd1;
    next_moved = (next_kept != 5'sd0) ? next_kept - 5'sd1 : next_kept;
  end

  // ==========================================================================
  // Lane writes
  // ==========================================================================
  // Target 0 is the output register and target 1 + s is ring slot s. The
  // first write of a beat clears it, because a freed slot keeps its old data.
  logic signed [4:0] target_position [4];
  logic [255:0]      write_data      [4];
  logic              write_done      [4];
  logic              write_error     [4];
  logic [7:0]        write_reg       [4];
  logic [7:0]        write_mask      [4];

  always_comb begin
    logic signed [4:0] slot_position;
    target_position[0] = 5'sd0;
    for (int s = 0; s < 3; s++) begin
      slot_position = 5'(s) - 5'(ring_head);
      if (slot_position < 5'sd0) begin
        slot_position = slot_position + 5'sd3;
      end
      target_position[s + 1] = slot_position + 5'sd1;
    end
  end

  always_comb begin
    logic signed [4:0] offset;
    logic [1:0]        component;
    logic [3:0]        lane;
    logic              first_write;

    write_data[0]  = out_data;
    write_done[0]  = out_done;
    write_error[0] = out_error;
    write_reg[0]   = out_reg;
    write_mask[0]  = out_mask;
    for (int s = 0; s < 3; s++) begin
      write_data[s + 1]  = ring_data[s];
      write_done[s + 1]  = ring_done[s];
      write_error[s + 1] = ring_error[s];
      write_reg[s + 1]   = ring_reg[s];
      write_mask[s + 1]  = ring_mask[s];
    end

    lane        = '0;
    first_write = (u_group == 3'd0) & u_first_pass;
    for (int t = 0; t < 4; t++) begin
      offset    = target_position[t] - row_base;
      component = offset[1:0];
      if (u_accept && (offset >= 5'sd0) && (offset <= 5'sd3) && u_beat_write[component]) begin
        if (first_write) begin
          write_data[t]  = '0;
          write_error[t] = 1'b0;
          write_reg[t]   = u_dst + 8'(component);
          write_mask[t]  = u_mask;
        end
        for (int k = 0; k < NS; k++) begin
          lane = {1'b0, u_group} * 4'(NS) + 4'(k);
          if (u_write[k] && (lane < 4'd8)) begin
            // Lanes are selected by constant part-selects, because Yosys writes a
            // variable one as a negative part-select that Verilator reads as zero.
            for (int l = 0; l < 8; l++) begin
              if (lane[2:0] == 3'(l)) begin
                write_data[t][32*l +: 32] = u_value[k][32*component +: 32];
              end
            end
            write_error[t] = write_error[t] | u_error[k];
          end
        end
        write_done[t] = u_beat_done[component];
      end
    end
  end

  // ==========================================================================
  // Output register and ring
  // ==========================================================================
  // A complete beat only changes on a transfer, and a beat still being
  // written never leaves, so the output register takes position 1 exactly
  // when it holds a complete beat and loads only when that beat leaves or
  // while it is incomplete. wb_ready arrives late in the cycle, so it
  // selects between both outcomes at the flip-flops, and the clock gate
  // opens on a row or a complete beat, both registered.
  logic out_clk;

  lsu_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (u_valid | out_done),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  localparam int OUT_W = 256 + 1 + 8 + 8;

  logic [OUT_W-1:0] out_written;
  logic [OUT_W-1:0] out_moved;
  logic [OUT_W-1:0] out_if_ready;
  logic [OUT_W-1:0] out_if_stalled;
  logic [OUT_W-1:0] out_state;

  assign out_written    = {write_data[0], write_error[0], write_reg[0], write_mask[0]};
  assign out_moved      = {write_data[1 + ring_head], write_error[1 + ring_head],
                           write_reg[1 + ring_head], write_mask[1 + ring_head]};
  assign out_if_ready   = out_done ? out_moved : out_written;
  assign out_if_stalled = out_done ? out_state : out_written;

  lsu_part_ready_reg #(
    .WIDTH (OUT_W)
  ) u_out_state (
    .clk          (out_clk),
    .ready        (wb_ready),
    .next_ready   (out_if_ready),
    .next_stalled (out_if_stalled),
    .q            (out_state)
  );

  assign {out_data, out_error, out_reg, out_mask} = out_state;

  // Positions, flags and the ring head are formed for both values of
  // wb_ready, which picks one at the flip-flops.
  logic [1:0]  head_moved;
  logic [2:0]  done_kept;
  logic [2:0]  done_moved;
  logic [15:0] state_if_ready;
  logic [15:0] state_if_stalled;
  logic [15:0] state;

  assign head_moved = (ring_head == 2'd2) ? 2'd0 : ring_head + 2'd1;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      done_kept[s]  = write_done[s + 1];
      done_moved[s] = write_done[s + 1] & (ring_head != 2'(s));
    end
    if (out_done) begin
      state_if_ready = {base_moved, next_moved, write_done[1 + ring_head], head_moved, done_moved};
    end else begin
      state_if_ready = {base_kept, next_kept, write_done[0], ring_head, done_kept};
    end
    state_if_stalled = {base_kept, next_kept, out_done | write_done[0], ring_head, done_kept};
    if (!rst_n) begin
      state_if_ready   = '0;
      state_if_stalled = '0;
    end
  end

  lsu_part_ready_reg #(
    .WIDTH (16)
  ) u_ready_state (
    .clk          (clk),
    .ready        (wb_ready),
    .next_ready   (state_if_ready),
    .next_stalled (state_if_stalled),
    .q            (state)
  );

  assign {base, next_base, out_done, ring_head, ring_done[2], ring_done[1], ring_done[0]} = state;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      ring_data[s]  <= write_data[s + 1];
      ring_error[s] <= write_error[s + 1];
      ring_reg[s]   <= write_reg[s + 1];
      ring_mask[s]  <= write_mask[s + 1];
    end
  end

  assign wb_valid = out_done;
  assign wb_data  = out_data;
  assign wb_reg   = out_reg;
  assign wb_mask  = out_mask;
  assign wb_error = out_error;

  assign idle = ~u_valid & (next_base == 5'sd0);

endmodule
