// ----------------------------------------------------------------------------
// lsu_top_regs.sv : AHB-Lite register block on the fabric clock
// ----------------------------------------------------------------------------
module lsu_top_regs (
  input  logic        clk_fabric,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        core_in_reset,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // register snapshot to the core
  output logic        snap_req,
  input  logic        snap_ack,
  output logic [1:0]  snap_mode,
  output logic [42:0] snap_base,

  // invalidation to the core
  output logic        inval_req,
  input  logic        inval_ack,
  output logic        inval_all,
  output logic [7:0]  inval_index,

  // error counter read from the core
  output logic        count_req,
  output logic        count_sel,
  input  logic        count_ack,
  input  logic [31:0] count_data
);

  localparam logic [31:0] ID_VALUE = 32'h4C535501;

  // word offsets
  localparam logic [9:0] OFFSET_ID      = 10'h000;
  localparam logic [9:0] OFFSET_MODE    = 10'h001;
  localparam logic [9:0] OFFSET_BASE_LO = 10'h002;
  localparam logic [9:0] OFFSET_BASE_HI = 10'h003;
  localparam logic [9:0] OFFSET_INVAL   = 10'h004;
  localparam logic [9:0] OFFSET_STATUS  = 10'h005;
  localparam logic [9:0] OFFSET_ERR_OOB = 10'h008;
  localparam logic [9:0] OFFSET_ERR_L1  = 10'h009;

  logic        snap_ack_sync;
  logic        inval_ack_sync;
  logic        count_ack_sync;

  logic        start;
  logic        data_valid;
  logic        data_fresh;
  logic        data_write;
  logic [9:0]  data_offset;
  logic        data_size_ok;

  logic        sel_mode;
  logic        sel_base_lo;
  logic        sel_base_hi;
  logic        sel_inval;
  logic        sel_count;
  logic        sel_snapshot;

  logic        snap_pending;
  logic        snap_busy;
  logic        inval_busy;
  logic        count_done;
  logic [31:0] count_value;

  logic        error_now;
  logic        error_second;
  logic        ready_now;
  logic        go;
  logic        done;
  logic        write_go;
  logic        snapshot_write;
  logic        count_issue;
  logic [31:0] read_value;

  // ==========================================================================
  // Handshake acknowledge synchronizers
  // ==========================================================================

  lsu_sync u_snap_ack_sync (
    .clk   (clk_fabric),
    .rst_n (link_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  lsu_sync u_inval_ack_sync (
    .clk   (clk_fabric),
    .rst_n (link_rst_n),
    .d     (inval_ack),
    .q     (inval_ack_sync)
  );

  lsu_sync u_count_ack_sync (
    .clk   (clk_fabric),
    .rst_n (link_rst_n),
    .d     (count_ack),
    .q     (count_ack_sync)
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign start = hsel & htrans[1] & hready;

  // An access captured while the synchronized reset is still low is marked
  // fresh and kept, because the master may start in the first cycle after
  // HRESETn rises. A held access that was not fresh is dropped by the reset.
  always_ff @(posedge clk_fabric) begin
    data_fresh <= start & ~rst_n;
    if (start) begin
      data_valid <= 1'b1;
    end else if (done | (~rst_n & ~data_fresh)) begin
      data_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (start) begin
      data_write   <= hwrite;
      data_offset  <= haddr[11:2];
      data_size_ok <= hsize == 3'd2;
    end
  end

  // register select
  assign sel_mode     = data_offset == OFFSET_MODE;
  assign sel_base_lo  = data_offset == OFFSET_BASE_LO;
  assign sel_base_hi  = data_offset == OFFSET_BASE_HI;
  assign sel_inval    = data_offset == OFFSET_INVAL;
  assign sel_count    = (data_offset == OFFSET_ERR_OOB) | (data_offset == OFFSET_ERR_L1);
  assign sel_snapshot = sel_mode | sel_base_lo | sel_base_hi;

  // ==========================================================================
  // Data phase
  // ==========================================================================

  assign snap_busy  = snap_pending | snap_req | snap_ack_sync;
  assign inval_busy = inval_req | inval_ack_sync;

  assign error_now = data_valid & rst_n & (~data_size_ok | (~data_write & sel_count & core_in_reset));

  // wait conditions
  always_comb begin
    ready_now = 1'b1;
    if (data_write & sel_snapshot) begin
      ready_now = ~snap_req & ~snap_ack_sync & ~inval_busy;
    end
    if (data_write & sel_inval) begin
      ready_now = ~snap_busy & ~inval_busy;
    end
    if (~data_write & sel_count) begin
      ready_now = count_done;
    end
  end

  assign go   = data_valid & rst_n & (error_second | (~error_now & ready_now));
  assign done = go;

  assign hreadyout = ~data_valid | go;
  assign hresp     = data_valid & rst_n & (error_now | error_second);

  // two-cycle ERROR response
  always_ff @(posedge clk_fabric) begin
    if (!rst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_now & ~error_second;
    end
  end

  assign write_go       = go & ~error_second & data_write;
  assign snapshot_write = write_go & sel_snapshot;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk_fabric) begin
    if (!rst_n) begin
      snap_mode <= 2'b11;
      snap_base <= '0;
    end else if (write_go) begin
      if (sel_mode) begin
        snap_mode <= hwdata[1:0];
      end
      if (sel_base_lo) begin
        snap_base[26:0] <= hwdata[31:5];
      end
      if (sel_base_hi) begin
        snap_base[42:27] <= hwdata[15:0];
      end
    end
  end

  // ==========================================================================
  // Snapshot handshake, fabric end
  // ==========================================================================

  // MODE and DESC_BASE are the held data, so a write to them waits while a
  // request is up. A snapshot is pending after every reset of either side.
  always_ff @(posedge clk_fabric) begin
    if (!link_rst_n) begin
      snap_pending <= 1'b1;
      snap_req     <= 1'b0;
    end else begin
      if (snapshot_write) begin
        snap_pending <= 1'b1;
      end else if (snap_pending & ~snap_req & ~snap_ack_sync) begin
        snap_pending <= 1'b0;
        snap_req     <= 1'b1;
      end
      if (snap_req & snap_ack_sync) begin
        snap_req <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Invalidation handshake, fabric end
  // ==========================================================================

  always_ff @(posedge clk_fabric) begin
    if (!link_rst_n) begin
      inval_req <= 1'b0;
    end else if (write_go & sel_inval) begin
      inval_req <= 1'b1;
    end else if (inval_ack_sync) begin
      inval_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (write_go & sel_inval) begin
      inval_all   <= hwdata[31];
      inval_index <= hwdata[7:0];
    end
  end

  // ==========================================================================
  // Counter read handshake, fabric end
  // ==========================================================================

  assign count_issue = data_valid & rst_n & ~data_write & data_size_ok & sel_count & ~core_in_reset
                     & ~count_req & ~count_ack_sync & ~count_done;

  always_ff @(posedge clk_fabric) begin
    if (!link_rst_n) begin
      count_req <= 1'b0;
    end else if (count_issue) begin
      count_req <= 1'b1;
    end else if (count_ack_sync) begin
      count_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (count_issue) begin
      count_sel <= data_offset == OFFSET_ERR_L1;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_n) begin
      count_done <= 1'b0;
    end else if (done) begin
      count_done <= 1'b0;
    end else if (count_req & count_ack_sync) begin
      count_done <= 1'b1;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (count_req & count_ack_sync) begin
      count_value <= count_data;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_value = '0;
    case (data_offset)
      OFFSET_ID:      read_value = ID_VALUE;
      OFFSET_MODE:    read_value = {30'd0, snap_mode};
      OFFSET_BASE_LO: read_value = {snap_base[26:0], 5'd0};
      OFFSET_BASE_HI: read_value = {16'd0, snap_base[42:27]};
      OFFSET_STATUS:  read_value = {29'd0, inval_busy, snap_busy, core_in_reset};
      OFFSET_ERR_OOB: read_value = count_value;
      OFFSET_ERR_L1:  read_value = count_value;
      default:        read_value = '0;
    endcase
  end

  assign hrdata = (data_valid & ~data_write) ? read_value : '0;

endmodule
