// ----------------------------------------------------------------------------
// lsu_top_regs_core.sv : core end of register handshakes, error counters
// ----------------------------------------------------------------------------
module lsu_top_regs_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        link_rst_n,

  // register snapshot
  input  logic        snap_req,
  output logic        snap_ack,
  output logic        snap_valid,
  input  logic        snap_take,

  // invalidation
  input  logic        inval_req,
  output logic        inval_ack,
  output logic        inval_valid,

  // error counter read
  input  logic        count_req,
  input  logic        count_sel,
  output logic        count_ack,
  output logic [31:0] count_data,

  // error events
  input  logic [11:0] part_err_oob,
  input  logic [3:0]  part_err_l1,
  input  logic        fill_error
);

  logic        snap_req_sync;
  logic        inval_req_sync;
  logic        count_req_sync;
  logic        count_take;

  logic [11:0] err_oob_q;
  logic [3:0]  err_l1_q;
  logic        fill_error_q;
  logic [4:0]  oob_sum;
  logic [2:0]  l1_sum;
  logic [4:0]  oob_sum_q;
  logic [2:0]  l1_sum_q;
  logic [1:0][4:0]  increment;
  logic [1:0][31:0] count;
  logic [1:0]       pending;
  logic [31:0] err_oob_count;
  logic [31:0] err_l1_count;

  // ==========================================================================
  // Request synchronizers
  // ==========================================================================

  lsu_sync u_snap_req_sync (
    .clk   (clk_core),
    .rst_n (link_rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  lsu_sync u_inval_req_sync (
    .clk   (clk_core),
    .rst_n (link_rst_n),
    .d     (inval_req),
    .q     (inval_req_sync)
  );

  lsu_sync u_count_req_sync (
    .clk   (clk_core),
    .rst_n (link_rst_n),
    .d     (count_req),
    .q     (count_req_sync)
  );

  // ==========================================================================
  // Acknowledges
  // ==========================================================================

  // The snapshot is acknowledged once the descriptor logic has applied it,
  // so the fabric side can order an invalidation behind it.
  assign snap_valid = snap_req_sync & ~snap_ack;

  always_ff @(posedge clk_core) begin
    if (!link_rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync & (snap_ack | snap_take);
    end
  end

  // invalidation is applied in the cycle it is seen
  assign inval_valid = inval_req_sync & ~inval_ack;

  always_ff @(posedge clk_core) begin
    if (!link_rst_n) begin
      inval_ack <= 1'b0;
    end else begin
      inval_ack <= inval_req_sync;
    end
  end

  assign count_take = count_req_sync & ~count_ack & ~pending[count_sel];

  always_ff @(posedge clk_core) begin
    if (!link_rst_n) begin
      count_ack <= 1'b0;
    end else begin
      count_ack <= count_req_sync & (count_ack | count_take);
    end
  end

  always_ff @(posedge clk_core) begin
    if (count_take) begin
      count_data <= count_sel ? err_l1_count : err_oob_count;
    end
  end

  // ==========================================================================
  // Error counters
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      err_oob_q    <= '0;
      err_l1_q     <= '0;
      fill_error_q <= 1'b0;
    end else begin
      err_oob_q    <= part_err_oob;
      err_l1_q     <= part_err_l1;
      fill_error_q <= fill_error;
    end
  end

  assign oob_sum = 5'(err_oob_q[2:0]) + 5'(err_oob_q[5:3]) + 5'(err_oob_q[8:6]) + 5'(err_oob_q[11:9]);
  assign l1_sum  = 3'(err_l1_q[0]) + 3'(err_l1_q[1]) + 3'(err_l1_q[2]) + 3'(err_l1_q[3]) + 3'(fill_error_q);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      oob_sum_q <= '0;
      l1_sum_q  <= '0;
    end else begin
      oob_sum_q <= oob_sum;
      l1_sum_q  <= l1_sum;
    end
  end

  // Each counter is an 8-bit low part and a 24-bit high part whose carry is
  // registered, which keeps the adder short. A read waits for a pending
  // carry, and an overflow of the high part sets a sticky saturation flag.
  assign increment[0] = oob_sum_q;
  assign increment[1] = 5'(l1_sum_q);

  for (genvar c = 0; c < 2; c++) begin : g_counter
    logic [7:0]  low;
    logic [23:0] high;
    logic [8:0]  low_sum;
    logic        carry;
    logic        saturated;

    assign low_sum = {1'b0, low} + {4'd0, increment[c]};

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        low       <= 8'd0;
        high      <= 24'd0;
        carry     <= 1'b0;
        saturated <= 1'b0;
      end else begin
        low       <= low_sum[7:0];
        carry     <= low_sum[8];
        high      <= high + 24'(carry);
        saturated <= saturated | (carry & (high == 24'hFFFFFF));
      end
    end

    assign count[c]   = saturated ? 32'hFFFFFFFF : {high, low};
    assign pending[c] = carry;
  end

  assign err_oob_count = count[0];
  assign err_l1_count  = count[1];

endmodule
