// ----------------------------------------------------------------------------
// lsu_part_beats.sv : writeback beat assembly and output queue
// ----------------------------------------------------------------------------
module lsu_part_beats #(
  parameter int NUM_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // unpacked rows
  input  logic         u_valid,
  output logic         u_accept,
  input  logic [2:0]   u_group,
  input  logic         u_first_op,
  input  logic         u_first_pass,
  input  logic         u_last_op,
  input  logic         u_row_done,
  input  logic [2:0]   u_ncomp,
  input  logic [7:0]   u_dst,
  input  logic [7:0]   u_mask,
  input  logic [3:0]   u_beat_write,
  input  logic [3:0]   u_beat_done,
  input  logic         u_write [NUM_SLOTS],
  input  logic         u_error [NUM_SLOTS],
  input  logic [127:0] u_value [NUM_SLOTS],

  // release of the operation context
  output logic         context_pop,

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
  // Beats form a queue whose head is the output register. An operation's
  // beat j sits at position base + j, and a row waits while a beat it
  // writes lies beyond the last position. Positions count before this
  // cycle's shift, so the wait never depends on wb_ready.
  logic [255:0] beat_data  [4];
  logic         beat_done  [4];
  logic         beat_error [4];
  logic [7:0]   beat_reg   [4];
  logic [7:0]   beat_mask  [4];

  logic signed [4:0] base;
  logic signed [4:0] next_base;
  logic signed [4:0] row_base;
  logic              opening;
  logic              fits;
  logic              shift;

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
  assign context_pop = u_accept & u_last_op & u_row_done;
  assign shift       = beat_done[0] & wb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base      <= '0;
      next_base <= '0;
    end else begin
      if (u_accept && opening) begin
        base      <= next_base - 5'(shift);
        next_base <= next_base + 5'(u_ncomp) - 5'(shift);
      end else begin
        base      <= base - 5'(shift);
        next_base <= next_base - ((next_base != 5'sd0) ? 5'(shift) : 5'sd0);
      end
    end
  end

  // ==========================================================================
  // Lane writes
  // ==========================================================================
  logic [255:0] write_data  [5];
  logic         write_done  [5];
  logic         write_error [5];
  logic [7:0]   write_reg   [5];
  logic [7:0]   write_mask  [5];

  always_comb begin
    logic signed [4:0] offset;
    logic [1:0]        component;
    logic [3:0]        lane;
    logic              first_write;

    for (int i = 0; i < 5; i++) begin
      if (i < 4) begin
        write_data[i]  = beat_data[i];
        write_done[i]  = beat_done[i];
        write_error[i] = beat_error[i];
        write_reg[i]   = beat_reg[i];
        write_mask[i]  = beat_mask[i];
      end else begin
        write_data[i]  = '0;
        write_done[i]  = 1'b0;
        write_error[i] = 1'b0;
        write_reg[i]   = '0;
        write_mask[i]  = '0;
      end
    end

    lane        = '0;
    first_write = (u_group == 3'd0) & u_first_pass;
    for (int i = 0; i < 4; i++) begin
      offset    = 5'(i) - row_base;
      component = offset[1:0];
      if (u_accept && (offset >= 5'sd0) && (offset <= 5'sd3) && u_beat_write[component]) begin
        if (first_write) begin
          write_error[i] = 1'b0;
          write_reg[i]   = u_dst + 8'(component);
          write_mask[i]  = u_mask;
        end
        for (int k = 0; k < NS; k++) begin
          lane = {1'b0, u_group} * 4'(NS) + 4'(k);
          if (u_write[k] && (lane < 4'd8)) begin
            write_data[i][32*lane[2:0] +: 32] = u_value[k][32*component +: 32];
            write_error[i] = write_error[i] | u_error[k];
          end
        end
        write_done[i] = u_beat_done[component];
      end
    end
  end

  // ==========================================================================
  // Beat registers, head is the output port
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        beat_done[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        beat_done[i] <= shift ? write_done[i + 1] : write_done[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      beat_data[i]  <= shift ? write_data[i + 1]  : write_data[i];
      beat_error[i] <= shift ? write_error[i + 1] : write_error[i];
      beat_reg[i]   <= shift ? write_reg[i + 1]   : write_reg[i];
      beat_mask[i]  <= shift ? write_mask[i + 1]  : write_mask[i];
    end
  end

  assign wb_valid = beat_done[0];
  assign wb_data  = beat_data[0];
  assign wb_reg   = beat_reg[0];
  assign wb_mask  = beat_mask[0];
  assign wb_error = beat_error[0];

  assign idle = ~u_valid & (next_base == 5'sd0);

endmodule
