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
  logic        valid_next;
  logic        write_next;
  logic [9:0]  offset_next;
  logic        size_ok_next;

  logic        sel_mode;
  logic        sel_base_lo;
  logic        sel_base_hi;
  logic        sel_inval;
  logic        sel_count;
  logic        sel_snapshot;
  logic        next_snapshot;
  logic        next_inval;
  logic        next_count;

  logic        snap_pending;
  logic        reset_last;
  logic        reset_release;
  logic        count_done;
  logic [31:0] count_value;

  logic        complete;
  logic        first_error;
  logic        write_go;
  logic        snapshot_write;
  logic        count_issue;
  logic        count_take;

  logic [1:0]  snap_mode_next;
  logic [42:0] snap_base_next;
  logic        snap_pending_next;
  logic        snap_req_next;
  logic        inval_req_next;
  logic        count_done_next;
  logic [31:0] count_value_next;
  logic        links_idle_next;
  logic        ready_next;
  logic        error_next;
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

  // hreadyout, hresp and hrdata are flip-flops, so every decision about the
  // next data-phase cycle is made one cycle ahead from the next state.
  assign start       = hsel & htrans[1] & hready;
  assign complete    = data_valid & hreadyout;
  assign first_error = data_valid & hresp & ~hreadyout;

  // An access captured while the synchronized reset is still low is marked
  // fresh and kept, because the master may start in the first cycle after
  // HRESETn rises. A held access that was not fresh is dropped by the reset.
  always_comb begin
    valid_next = data_valid;
    if (start) begin
      valid_next = 1'b1;
    end else if (complete | (~rst_n & ~data_fresh)) begin
      valid_next = 1'b0;
    end
  end

  assign write_next   = start ? hwrite : data_write;
  assign offset_next  = start ? haddr[11:2] : data_offset;
  assign size_ok_next = start ? (hsize == 3'd2) : data_size_ok;

  always_ff @(posedge clk_fabric) begin
    data_fresh   <= start & ~rst_n;
    data_valid   <= valid_next;
    data_write   <= write_next;
    data_offset  <= offset_next;
    data_size_ok <= size_ok_next;
  end

  // register select of the current data phase
  assign sel_mode     = data_offset == OFFSET_MODE;
  assign sel_base_lo  = data_offset == OFFSET_BASE_LO;
  assign sel_base_hi  = data_offset == OFFSET_BASE_HI;
  assign sel_inval    = data_offset == OFFSET_INVAL;
  assign sel_count    = (data_offset == OFFSET_ERR_OOB) | (data_offset == OFFSET_ERR_L1);
  assign sel_snapshot = sel_mode | sel_base_lo | sel_base_hi;

  // register select of the next cycle's data phase
  assign next_snapshot = (offset_next == OFFSET_MODE) | (offset_next == OFFSET_BASE_LO)
                       | (offset_next == OFFSET_BASE_HI);
  assign next_inval    = offset_next == OFFSET_INVAL;
  assign next_count    = (offset_next == OFFSET_ERR_OOB) | (offset_next == OFFSET_ERR_L1);

  // ==========================================================================
  // Registers
  // ==========================================================================

  // A write takes effect at the edge that completes it, when hwdata is valid.
  assign write_go       = complete & data_write & ~hresp & rst_n;
  assign snapshot_write = write_go & sel_snapshot;

  // MODE and DESC_BASE hold their values through a fabric reset and load
  // the reset values in the first cycle after it, when no access can
  // complete. The core can apply a request from before the reset until its
  // own copy of the reset clears the handshake, which the minimum reset
  // width brings well before the release at any clock ratio.
  always_ff @(posedge clk_fabric) begin
    reset_last <= ~rst_n;
  end

  assign reset_release = rst_n & reset_last;

  always_comb begin
    snap_mode_next = snap_mode;
    snap_base_next = snap_base;
    if (write_go & sel_mode) begin
      snap_mode_next = hwdata[1:0];
    end
    if (write_go & sel_base_lo) begin
      snap_base_next[26:0] = hwdata[31:5];
    end
    if (write_go & sel_base_hi) begin
      snap_base_next[42:27] = hwdata[15:0];
    end
    if (reset_release) begin
      snap_mode_next = 2'b11;
      snap_base_next = '0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    snap_mode <= snap_mode_next;
    snap_base <= snap_base_next;
  end

  // ==========================================================================
  // Snapshot handshake, fabric end
  // ==========================================================================

  // MODE and DESC_BASE are the held data, so a write to them waits while a
  // request is up. A snapshot is pending after every reset of either side,
  // and its request rises a cycle after the reset values are loaded, as it
  // does after a write.
  always_comb begin
    snap_pending_next = snap_pending;
    snap_req_next     = snap_req;
    if (snapshot_write) begin
      snap_pending_next = 1'b1;
    end else if (snap_pending & ~snap_req & ~snap_ack_sync & ~reset_release) begin
      snap_pending_next = 1'b0;
      snap_req_next     = 1'b1;
    end
    if (snap_req & snap_ack_sync) begin
      snap_req_next = 1'b0;
    end
    if (!link_rst_n) begin
      snap_pending_next = 1'b1;
      snap_req_next     = 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    snap_pending <= snap_pending_next;
    snap_req     <= snap_req_next;
  end

  // ==========================================================================
  // Invalidation handshake, fabric end
  // ==========================================================================

  always_comb begin
    inval_req_next = inval_req;
    if (write_go & sel_inval) begin
      inval_req_next = 1'b1;
    end else if (inval_ack_sync) begin
      inval_req_next = 1'b0;
    end
    if (!link_rst_n) begin
      inval_req_next = 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    inval_req <= inval_req_next;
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

  assign count_issue = data_valid & rst_n & ~data_write & data_size_ok & sel_count & ~core_in_reset & ~hresp
                     & ~count_req & ~count_ack_sync & ~count_done;
  assign count_take  = count_req & count_ack_sync;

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

  always_comb begin
    count_done_next = count_done;
    if (!rst_n | complete) begin
      count_done_next = 1'b0;
    end else if (count_take) begin
      count_done_next = 1'b1;
    end
  end

  assign count_value_next = count_take ? count_data : count_value;

  always_ff @(posedge clk_fabric) begin
    count_done  <= count_done_next;
    count_value <= count_value_next;
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // The acknowledges are taken as they are now. Each can rise only while
  // its request is up and falls only after the request has dropped, so
  // with both request and acknowledge low now, the acknowledge stays low in
  // the next cycle, and a write decided now is still allowed then.
  assign links_idle_next = ~snap_req_next & ~snap_ack_sync & ~inval_req_next & ~inval_ack_sync;

  // ERROR takes two cycles, the first with hreadyout low. The link reset
  // holds a snapshot pending for the whole of a core reset, so an INVAL
  // write then completes at once and the link reset drops its request.
  always_comb begin
    ready_next = 1'b1;
    error_next = 1'b0;
    if (valid_next) begin
      if (!start && first_error) begin
        error_next = 1'b1;
      end else if (rst_n && (!size_ok_next || (!write_next && next_count && core_in_reset))) begin
        ready_next = 1'b0;
        error_next = 1'b1;
      end else if (!rst_n) begin
        ready_next = 1'b0;
      end else if (write_next && next_snapshot) begin
        ready_next = links_idle_next;
      end else if (write_next && next_inval) begin
        ready_next = links_idle_next & (~snap_pending_next | core_in_reset);
      end else if (!write_next && next_count) begin
        ready_next = count_done_next;
      end
    end
  end

  // read data of the next cycle, from the registers' next values
  always_comb begin
    read_value = '0;
    case (offset_next)
      OFFSET_ID:      read_value = ID_VALUE;
      OFFSET_MODE:    read_value = {30'd0, snap_mode_next};
      OFFSET_BASE_LO: read_value = {snap_base_next[26:0], 5'd0};
      OFFSET_BASE_HI: read_value = {16'd0, snap_base_next[42:27]};
      OFFSET_STATUS:  read_value = {29'd0, inval_req_next | inval_ack_sync,
                                    snap_pending_next | snap_req_next | snap_ack_sync, core_in_reset};
      OFFSET_ERR_OOB: read_value = count_value_next;
      OFFSET_ERR_L1:  read_value = count_value_next;
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk_fabric) begin
    hreadyout <= ready_next;
    hresp     <= error_next;
    hrdata    <= (valid_next & ~write_next) ? read_value : '0;
  end

endmodule
