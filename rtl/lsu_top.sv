// ----------------------------------------------------------------------------
// lsu_top.sv : typed-buffer load-store unit top level
// ----------------------------------------------------------------------------
module lsu_top (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         tck,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         trst_n,

  // operand issue
  input  logic         opi_valid,
  output logic         opi_ready,
  input  logic         opi_first,
  input  logic         opi_last,
  input  logic         opi_store,
  input  logic [7:0]   opi_desc,
  input  logic [7:0]   opi_dst,
  input  logic [31:0]  opi_mask,
  input  logic         opi_idxen,
  input  logic [11:0]  opi_offset,
  input  logic [255:0] opi_data,

  // L1 request
  output logic         l1q_valid,
  input  logic         l1q_ready,
  output logic         l1q_write,
  output logic [42:0]  l1q_addr,
  output logic [8:0]   l1q_tag,
  output logic [255:0] l1q_wdata,
  output logic [31:0]  l1q_wmask,

  // L1 return
  input  logic         l1r_valid,
  output logic         l1r_ready,
  input  logic [8:0]   l1r_tag,
  input  logic         l1r_error,
  input  logic [255:0] l1r_data,

  // register writeback
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [7:0]   wb_reg,
  output logic [1:0]   wb_group,
  output logic [7:0]   wb_mask,
  output logic         wb_error,
  output logic [255:0] wb_data,

  // AHB-Lite register port
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TAP
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // scan
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);


  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic fabric_rst_n;
  logic fabric_rst_core_n;
  logic core_rst_fabric_n;
  logic core_link_rst_n;
  logic fabric_link_rst_n;

  lsu_reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  lsu_reset_sync u_fabric_rst_sync (
    .clk       (clk_fabric),
    .rst_pin_n (rst_fabric_n),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_n)
  );

  // Each domain also sees the other's reset, so both ends of every
  // handshake are reset together.
  lsu_reset_sync u_fabric_rst_core_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_fabric_n),
    .test_mode (test_mode),
    .rst_n     (fabric_rst_core_n)
  );

  lsu_reset_sync u_core_rst_fabric_sync (
    .clk       (clk_fabric),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_fabric_n)
  );

  assign core_link_rst_n   = core_rst_n & fabric_rst_core_n;
  assign fabric_link_rst_n = fabric_rst_n & core_rst_fabric_n;

  // Core reset distribution
  // The synchronized core reset is registered once more for every unit and
  // every partition, so that no single flip-flop drives the synchronous
  // reset of the whole die. Every copy releases in the same cycle. The
  // copies must not be merged.
  logic       intake_rst_n;
  logic       desc_rst_n;
  logic       sbuf_rst_n;
  logic       arb_rst_n;
  logic       ret_rst_n;
  logic       wbm_rst_n;
  logic       count_rst_n;
  logic       bist_rst_n;
  logic       misc_rst_n;
  logic [3:0] part_rst_n;

  (* keep *)
  always_ff @(posedge clk_core) begin
    intake_rst_n <= core_rst_n;
    desc_rst_n   <= core_rst_n;
    sbuf_rst_n   <= core_rst_n;
    arb_rst_n    <= core_rst_n;
    ret_rst_n    <= core_rst_n;
    wbm_rst_n    <= core_rst_n;
    count_rst_n  <= core_rst_n;
    bist_rst_n   <= core_rst_n;
    misc_rst_n   <= core_rst_n;
  end

  for (genvar p = 0; p < 4; p++) begin : g_part_rst
    (* keep *)
    always_ff @(posedge clk_core) begin
      part_rst_n[p] <= core_rst_n;
    end
  end

  // ==========================================================================
  // Partition buses
  // ==========================================================================

  logic [3:0]        part_cmd_valid;
  logic [3:0]        part_cmd_ready;
  logic [3:0]        cmd_store;
  logic [3:0][3:0]   cmd_dfmt;
  logic [3:0][2:0]   cmd_nfmt;
  logic [3:0][11:0]  cmd_dst_sel;
  logic [3:0][47:0]  cmd_base;
  logic [3:0][13:0]  cmd_stride;
  logic [3:0][31:0]  cmd_num_records;
  logic [3:0]        cmd_idxen;
  logic [3:0][11:0]  cmd_offset;
  logic [3:0][7:0]   cmd_dst;
  logic [3:0][7:0]   cmd_mask;
  logic [3:0]        cmd_bound_en;
  logic [3:0][6:0]   cmd_sbase;

  logic [3:0]        part_beat_valid;
  logic [3:0]        part_beat_ready;
  logic [3:0]        part_beat_store;
  logic [3:0][255:0] part_beat_data;
  logic [3:0]        part_beat_credit;

  logic [3:0]        part_sdq_valid;
  logic [3:0]        part_sdq_ready;
  logic [3:0][6:0]   part_sdq_sbase;
  logic [3:0][1:0]   part_sdq_comp;

  logic [3:0]        part_req_valid;
  logic [3:0]        part_req_ready;
  logic [3:0]        part_req_write;
  logic [3:0][42:0]  part_req_addr;
  logic [3:0][5:0]   part_req_entry;
  logic [3:0][255:0] part_req_wdata;
  logic [3:0][31:0]  part_req_wmask;

  logic [3:0]        part_ret_valid;
  logic [3:0]        part_ret_ready;
  logic [3:0][5:0]   part_ret_entry;
  logic [3:0]        part_ret_error;
  logic [3:0][255:0] part_ret_data;

  logic [3:0]        part_wb_valid;
  logic [3:0]        part_wb_ready;
  logic [3:0][7:0]   part_wb_reg;
  logic [3:0][7:0]   part_wb_mask;
  logic [3:0]        part_wb_error;
  logic [3:0][255:0] part_wb_data;

  logic [3:0][2:0]   part_err_oob;
  logic [3:0]        part_err_l1;
  logic [3:0][2:0]   err_oob;
  logic [3:0]        err_l1;

  logic [3:0]        part_bist_run;
  logic [3:0]        part_bist_idle;
  logic [3:0]        part_bist_done;
  logic [3:0][39:0]  part_bist_status;

  // ==========================================================================
  // Unit wiring
  // ==========================================================================

  logic              snap_seen;
  logic              block_issue;
  logic              allow;

  logic              hdr_valid;
  logic              hdr_ready;
  logic              hdr_store;
  logic [7:0]        hdr_desc;
  logic [3:0][7:0]   hdr_lookup;
  logic [7:0]        hdr_dst;
  logic [31:0]       hdr_mask;
  logic              hdr_idxen;
  logic [11:0]       hdr_offset;
  logic [6:0]        hdr_sbase;

  logic              verdict_valid;
  logic              verdict_dead;

  logic              sb_wr_en;
  logic [255:0]      sb_wr_data;
  logic              sb_wr_full;
  logic [6:0]        sb_sbase;
  logic              sb_rd_land;
  logic [15:0]       sb_rd_steer;
  logic [1:0]        sb_rd_part;
  logic [255:0]      sb_rd_data;

  logic              fill_start;
  logic              fill_ready;
  logic [42:0]       fill_addr;
  logic [7:0]        fill_index;
  logic              fill_ret_valid;
  logic [7:0]        fill_ret_index;
  logic              fill_ret_error;
  logic [255:0]      fill_ret_data;
  logic              fill_error;

  logic              snap_req;
  logic              snap_ack;
  logic              snap_valid;
  logic              snap_take;
  logic [1:0]        snap_mode;
  logic [42:0]       snap_base;
  logic              inval_req;
  logic              inval_ack;
  logic              inval_valid;
  logic              inval_all;
  logic [7:0]        inval_index;
  logic              count_req;
  logic              count_sel;
  logic              count_ack;
  logic [31:0]       count_data;

  logic              clear_desc;
  logic              intake_idle;
  logic              desc_idle;
  logic              sbuf_idle;
  logic              arb_idle;
  logic              ret_idle;
  logic              wbm_idle;
  logic              all_idle;
  logic [3:0]        part_idle;
  logic [2:0]        idle_cycles;
  logic              func_idle;

  logic [8:0]        bist_ctrl;
  logic [51:0]       bist_status;
  logic              bist_start;
  logic              bist_active;
  logic              bist_rd;
  logic              bist_wr;
  logic [7:0]        bist_addr;
  logic [7:0]        bist_wpat;
  logic [7:0]        bist_rpat;
  logic              bist_clear;
  logic              bist_end;
  logic              desc_bist_done;
  logic              desc_bist_pass;
  logic [7:0]        desc_bist_fail_addr;
  logic [3:0]        sbuf_bist_done;
  logic [3:0]        sbuf_bist_pass;
  logic [3:0][6:0]   sbuf_bist_fail_addr;

  // ==========================================================================
  // Operand intake
  // ==========================================================================

  assign allow = snap_seen & (&part_beat_ready);

  lsu_top_intake u_intake (
    .clk_core      (clk_core),
    .rst_n         (intake_rst_n),
    .scan_en       (scan_en),
    .allow         (allow),
    .block         (block_issue),
    .opi_valid     (opi_valid),
    .opi_ready     (opi_ready),
    .opi_first     (opi_first),
    .opi_last      (opi_last),
    .opi_store     (opi_store),
    .opi_desc      (opi_desc),
    .opi_dst       (opi_dst),
    .opi_mask      (opi_mask),
    .opi_idxen     (opi_idxen),
    .opi_offset    (opi_offset),
    .opi_data      (opi_data),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_store     (hdr_store),
    .hdr_desc      (hdr_desc),
    .hdr_lookup    (hdr_lookup),
    .hdr_dst       (hdr_dst),
    .hdr_mask      (hdr_mask),
    .hdr_idxen     (hdr_idxen),
    .hdr_offset    (hdr_offset),
    .hdr_sbase     (hdr_sbase),
    .verdict_valid (verdict_valid),
    .verdict_dead  (verdict_dead),
    .sb_wr_en      (sb_wr_en),
    .sb_wr_data    (sb_wr_data),
    .sb_wr_full    (sb_wr_full),
    .sb_sbase      (sb_sbase),
    .sb_rd_land    (sb_rd_land),
    .sb_rd_steer   (sb_rd_steer),
    .sb_rd_part    (sb_rd_part),
    .sb_rd_data    (sb_rd_data),
    .beat_valid    (part_beat_valid),
    .beat_store    (part_beat_store),
    .beat_data     (part_beat_data),
    .beat_credit   (part_beat_credit),
    .idle          (intake_idle)
  );

  // ==========================================================================
  // Descriptor cache
  // ==========================================================================

  lsu_top_desc u_desc (
    .clk_core        (clk_core),
    .rst_n           (desc_rst_n),
    .scan_en         (scan_en),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_store       (hdr_store),
    .hdr_desc        (hdr_desc),
    .hdr_lookup      (hdr_lookup),
    .hdr_dst         (hdr_dst),
    .hdr_mask        (hdr_mask),
    .hdr_idxen       (hdr_idxen),
    .hdr_offset      (hdr_offset),
    .hdr_sbase       (hdr_sbase),
    .snap_valid      (snap_valid),
    .snap_take       (snap_take),
    .snap_mode       (snap_mode),
    .snap_base       (snap_base),
    .fabric_in_reset (~fabric_rst_core_n),
    .snap_seen       (snap_seen),
    .inval_valid     (inval_valid),
    .inval_all       (inval_all),
    .inval_index     (inval_index),
    .clear_desc      (clear_desc),
    .fill_start      (fill_start),
    .fill_ready      (fill_ready),
    .fill_addr       (fill_addr),
    .fill_index      (fill_index),
    .fill_ret_valid  (fill_ret_valid),
    .fill_ret_index  (fill_ret_index),
    .fill_ret_error  (fill_ret_error),
    .fill_ret_data   (fill_ret_data),
    .fill_error      (fill_error),
    .verdict_valid   (verdict_valid),
    .verdict_dead    (verdict_dead),
    .cmd_valid       (part_cmd_valid),
    .cmd_ready       (part_cmd_ready),
    .cmd_store       (cmd_store),
    .cmd_dfmt        (cmd_dfmt),
    .cmd_nfmt        (cmd_nfmt),
    .cmd_dst_sel     (cmd_dst_sel),
    .cmd_base        (cmd_base),
    .cmd_stride      (cmd_stride),
    .cmd_num_records (cmd_num_records),
    .cmd_idxen       (cmd_idxen),
    .cmd_offset      (cmd_offset),
    .cmd_dst         (cmd_dst),
    .cmd_mask        (cmd_mask),
    .cmd_bound_en    (cmd_bound_en),
    .cmd_sbase       (cmd_sbase),
    .idle            (desc_idle),
    .bist_start      (bist_start),
    .bist_active     (bist_active),
    .bist_rd         (bist_rd),
    .bist_wr         (bist_wr),
    .bist_addr       (bist_addr),
    .bist_wpat       (bist_wpat),
    .bist_rpat       (bist_rpat),
    .bist_clear      (bist_clear),
    .bist_end        (bist_end),
    .bist_done       (desc_bist_done),
    .bist_pass       (desc_bist_pass),
    .bist_fail_addr  (desc_bist_fail_addr)
  );

  // ==========================================================================
  // Store beat buffer
  // ==========================================================================

  lsu_top_sbuf u_sbuf (
    .clk_core       (clk_core),
    .rst_n          (sbuf_rst_n),
    .scan_en        (scan_en),
    .wr_en          (sb_wr_en),
    .wr_data        (sb_wr_data),
    .wr_full        (sb_wr_full),
    .sbase          (sb_sbase),
    .sdq_valid      (part_sdq_valid),
    .sdq_ready      (part_sdq_ready),
    .sdq_sbase      (part_sdq_sbase),
    .sdq_comp       (part_sdq_comp),
    .rd_land        (sb_rd_land),
    .rd_steer       (sb_rd_steer),
    .rd_part        (sb_rd_part),
    .rd_data        (sb_rd_data),
    .idle           (sbuf_idle),
    .bist_active    (bist_active),
    .bist_rd        (bist_rd),
    .bist_wr        (bist_wr),
    .bist_addr      (bist_addr),
    .bist_wpat      (bist_wpat),
    .bist_rpat      (bist_rpat),
    .bist_clear     (bist_clear),
    .bist_end       (bist_end),
    .bist_done      (sbuf_bist_done),
    .bist_pass      (sbuf_bist_pass),
    .bist_fail_addr (sbuf_bist_fail_addr)
  );

  // ==========================================================================
  // L1 request arbiter
  // ==========================================================================

  lsu_top_arb u_arb (
    .clk_core   (clk_core),
    .rst_n      (arb_rst_n),
    .scan_en    (scan_en),
    .req_valid  (part_req_valid),
    .req_ready  (part_req_ready),
    .req_write  (part_req_write),
    .req_addr   (part_req_addr),
    .req_entry  (part_req_entry),
    .req_wdata  (part_req_wdata),
    .req_wmask  (part_req_wmask),
    .fill_start (fill_start),
    .fill_ready (fill_ready),
    .fill_addr  (fill_addr),
    .fill_index (fill_index),
    .l1q_valid  (l1q_valid),
    .l1q_ready  (l1q_ready),
    .l1q_write  (l1q_write),
    .l1q_addr   (l1q_addr),
    .l1q_tag    (l1q_tag),
    .l1q_wdata  (l1q_wdata),
    .l1q_wmask  (l1q_wmask),
    .idle       (arb_idle)
  );

  // ==========================================================================
  // L1 return router
  // ==========================================================================

  lsu_top_ret u_ret (
    .clk_core   (clk_core),
    .rst_n      (ret_rst_n),
    .scan_en    (scan_en),
    .l1r_valid  (l1r_valid),
    .l1r_ready  (l1r_ready),
    .l1r_tag    (l1r_tag),
    .l1r_error  (l1r_error),
    .l1r_data   (l1r_data),
    .part_ready (part_ret_ready),
    .ret_valid  (part_ret_valid),
    .ret_entry  (part_ret_entry),
    .ret_error  (part_ret_error),
    .ret_data   (part_ret_data),
    .fill_valid (fill_ret_valid),
    .fill_index (fill_ret_index),
    .fill_error (fill_ret_error),
    .fill_data  (fill_ret_data),
    .idle       (ret_idle)
  );

  // ==========================================================================
  // Writeback merge
  // ==========================================================================

  lsu_top_wbm u_wbm (
    .clk_core   (clk_core),
    .rst_n      (wbm_rst_n),
    .scan_en    (scan_en),
    .part_valid (part_wb_valid),
    .part_ready (part_wb_ready),
    .part_reg   (part_wb_reg),
    .part_mask  (part_wb_mask),
    .part_error (part_wb_error),
    .part_data  (part_wb_data),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_reg     (wb_reg),
    .wb_group   (wb_group),
    .wb_mask    (wb_mask),
    .wb_error   (wb_error),
    .wb_data    (wb_data),
    .idle       (wbm_idle)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  lsu_top_regs u_regs (
    .clk_fabric    (clk_fabric),
    .rst_n         (fabric_rst_n),
    .link_rst_n    (fabric_link_rst_n),
    .core_in_reset (~core_rst_fabric_n),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_mode     (snap_mode),
    .snap_base     (snap_base),
    .inval_req     (inval_req),
    .inval_ack     (inval_ack),
    .inval_all     (inval_all),
    .inval_index   (inval_index),
    .count_req     (count_req),
    .count_sel     (count_sel),
    .count_ack     (count_ack),
    .count_data    (count_data)
  );

  lsu_top_regs_core u_regs_core (
    .clk_core     (clk_core),
    .rst_n        (count_rst_n),
    .link_rst_n   (core_link_rst_n),
    .snap_req     (snap_req),
    .snap_ack     (snap_ack),
    .snap_valid   (snap_valid),
    .snap_take    (snap_take),
    .inval_req    (inval_req),
    .inval_ack    (inval_ack),
    .inval_valid  (inval_valid),
    .count_req    (count_req),
    .count_sel    (count_sel),
    .count_ack    (count_ack),
    .count_data   (count_data),
    .part_err_oob (err_oob),
    .part_err_l1  (err_l1),
    .fill_error   (fill_error)
  );

  // ==========================================================================
  // TAP and BIST schedule
  // ==========================================================================

  // Partition flags that cross the band
  // Idle flags and error events of the partitions are registered where they
  // arrive, so that no partition output has to reach the east end in one
  // cycle. The error counters only see their events a cycle later.
  always_ff @(posedge clk_core) begin
    if (!misc_rst_n) begin
      part_idle <= 4'd0;
      err_oob   <= '0;
      err_l1    <= 4'd0;
    end else begin
      part_idle <= part_bist_idle;
      err_oob   <= part_err_oob;
      err_l1    <= part_err_l1;
    end
  end

  // Partition idle flags come through boundary registers and one more
  // register here, and lag the top's own state by up to three cycles, so
  // idle must hold for eight cycles in a row with issue closed before it is
  // reported.
  assign all_idle = ~opi_ready & intake_idle & desc_idle & sbuf_idle & arb_idle & ret_idle
                  & wbm_idle & (&part_idle);

  always_ff @(posedge clk_core) begin
    if (!misc_rst_n) begin
      idle_cycles <= 3'd0;
      func_idle   <= 1'b0;
    end else begin
      idle_cycles <= all_idle ? idle_cycles + 3'(idle_cycles != 3'd7) : 3'd0;
      func_idle   <= all_idle & (idle_cycles == 3'd7);
    end
  end

  lsu_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_ctrl   (bist_ctrl),
    .bist_status (bist_status)
  );

  lsu_bist_sched u_bist_sched (
    .clk           (clk_core),
    .rst_n         (bist_rst_n),
    .bist_ctrl     (bist_ctrl),
    .bist_status   (bist_status),
    .block_issue   (block_issue),
    .func_idle     (func_idle),
    .clear_desc    (clear_desc),
    .part_run      (part_bist_run),
    .part_done     (part_bist_done),
    .part_status   (part_bist_status),
    .bist_start    (bist_start),
    .bist_active   (bist_active),
    .bist_rd       (bist_rd),
    .bist_wr       (bist_wr),
    .bist_addr     (bist_addr),
    .bist_wpat     (bist_wpat),
    .bist_rpat     (bist_rpat),
    .bist_clear    (bist_clear),
    .bist_end      (bist_end),
    .top_done      ({sbuf_bist_done, desc_bist_done}),
    .top_pass      ({sbuf_bist_pass, desc_bist_pass}),
    .top_fail_addr ({1'b0, sbuf_bist_fail_addr[3], 1'b0, sbuf_bist_fail_addr[2],
                     1'b0, sbuf_bist_fail_addr[1], 1'b0, sbuf_bist_fail_addr[0],
                     desc_bist_fail_addr})
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Stitching ends each chain in a top segment, so partition scan_out stays open.
  assign scan_out = '0;

  lsu_part u_part0 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[0]),
    .cmd_valid       (part_cmd_valid[0]),
    .cmd_ready       (part_cmd_ready[0]),
    .cmd_store       (cmd_store[0]),
    .cmd_dfmt        (cmd_dfmt[0]),
    .cmd_nfmt        (cmd_nfmt[0]),
    .cmd_dst_sel     (cmd_dst_sel[0]),
    .cmd_base        (cmd_base[0]),
    .cmd_stride      (cmd_stride[0]),
    .cmd_num_records (cmd_num_records[0]),
    .cmd_idxen       (cmd_idxen[0]),
    .cmd_offset      (cmd_offset[0]),
    .cmd_dst         (cmd_dst[0]),
    .cmd_mask        (cmd_mask[0]),
    .cmd_bound_en    (cmd_bound_en[0]),
    .cmd_sbase       (cmd_sbase[0]),
    .beat_valid      (part_beat_valid[0]),
    .beat_ready      (part_beat_ready[0]),
    .beat_store      (part_beat_store[0]),
    .beat_data       (part_beat_data[0]),
    .beat_credit     (part_beat_credit[0]),
    .sdq_valid       (part_sdq_valid[0]),
    .sdq_ready       (part_sdq_ready[0]),
    .sdq_sbase       (part_sdq_sbase[0]),
    .sdq_comp        (part_sdq_comp[0]),
    .req_valid       (part_req_valid[0]),
    .req_ready       (part_req_ready[0]),
    .req_write       (part_req_write[0]),
    .req_addr        (part_req_addr[0]),
    .req_entry       (part_req_entry[0]),
    .req_wdata       (part_req_wdata[0]),
    .req_wmask       (part_req_wmask[0]),
    .ret_valid       (part_ret_valid[0]),
    .ret_ready       (part_ret_ready[0]),
    .ret_entry       (part_ret_entry[0]),
    .ret_error       (part_ret_error[0]),
    .ret_data        (part_ret_data[0]),
    .wb_valid        (part_wb_valid[0]),
    .wb_ready        (part_wb_ready[0]),
    .wb_reg          (part_wb_reg[0]),
    .wb_mask         (part_wb_mask[0]),
    .wb_error        (part_wb_error[0]),
    .wb_data         (part_wb_data[0]),
    .err_oob         (part_err_oob[0]),
    .err_l1          (part_err_l1[0]),
    .bist_run        (part_bist_run[0]),
    .bist_idle       (part_bist_idle[0]),
    .bist_done       (part_bist_done[0]),
    .bist_status     (part_bist_status[0]),
    .scan_in         (scan_in[7:0]),
    .scan_out        (),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  lsu_part u_part1 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[1]),
    .cmd_valid       (part_cmd_valid[1]),
    .cmd_ready       (part_cmd_ready[1]),
    .cmd_store       (cmd_store[1]),
    .cmd_dfmt        (cmd_dfmt[1]),
    .cmd_nfmt        (cmd_nfmt[1]),
    .cmd_dst_sel     (cmd_dst_sel[1]),
    .cmd_base        (cmd_base[1]),
    .cmd_stride      (cmd_stride[1]),
    .cmd_num_records (cmd_num_records[1]),
    .cmd_idxen       (cmd_idxen[1]),
    .cmd_offset      (cmd_offset[1]),
    .cmd_dst         (cmd_dst[1]),
    .cmd_mask        (cmd_mask[1]),
    .cmd_bound_en    (cmd_bound_en[1]),
    .cmd_sbase       (cmd_sbase[1]),
    .beat_valid      (part_beat_valid[1]),
    .beat_ready      (part_beat_ready[1]),
    .beat_store      (part_beat_store[1]),
    .beat_data       (part_beat_data[1]),
    .beat_credit     (part_beat_credit[1]),
    .sdq_valid       (part_sdq_valid[1]),
    .sdq_ready       (part_sdq_ready[1]),
    .sdq_sbase       (part_sdq_sbase[1]),
    .sdq_comp        (part_sdq_comp[1]),
    .req_valid       (part_req_valid[1]),
    .req_ready       (part_req_ready[1]),
    .req_write       (part_req_write[1]),
    .req_addr        (part_req_addr[1]),
    .req_entry       (part_req_entry[1]),
    .req_wdata       (part_req_wdata[1]),
    .req_wmask       (part_req_wmask[1]),
    .ret_valid       (part_ret_valid[1]),
    .ret_ready       (part_ret_ready[1]),
    .ret_entry       (part_ret_entry[1]),
    .ret_error       (part_ret_error[1]),
    .ret_data        (part_ret_data[1]),
    .wb_valid        (part_wb_valid[1]),
    .wb_ready        (part_wb_ready[1]),
    .wb_reg          (part_wb_reg[1]),
    .wb_mask         (part_wb_mask[1]),
    .wb_error        (part_wb_error[1]),
    .wb_data         (part_wb_data[1]),
    .err_oob         (part_err_oob[1]),
    .err_l1          (part_err_l1[1]),
    .bist_run        (part_bist_run[1]),
    .bist_idle       (part_bist_idle[1]),
    .bist_done       (part_bist_done[1]),
    .bist_status     (part_bist_status[1]),
    .scan_in         (scan_in[15:8]),
    .scan_out        (),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  lsu_part u_part2 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[2]),
    .cmd_valid       (part_cmd_valid[2]),
    .cmd_ready       (part_cmd_ready[2]),
    .cmd_store       (cmd_store[2]),
    .cmd_dfmt        (cmd_dfmt[2]),
    .cmd_nfmt        (cmd_nfmt[2]),
    .cmd_dst_sel     (cmd_dst_sel[2]),
    .cmd_base        (cmd_base[2]),
    .cmd_stride      (cmd_stride[2]),
    .cmd_num_records (cmd_num_records[2]),
    .cmd_idxen       (cmd_idxen[2]),
    .cmd_offset      (cmd_offset[2]),
    .cmd_dst         (cmd_dst[2]),
    .cmd_mask        (cmd_mask[2]),
    .cmd_bound_en    (cmd_bound_en[2]),
    .cmd_sbase       (cmd_sbase[2]),
    .beat_valid      (part_beat_valid[2]),
    .beat_ready      (part_beat_ready[2]),
    .beat_store      (part_beat_store[2]),
    .beat_data       (part_beat_data[2]),
    .beat_credit     (part_beat_credit[2]),
    .sdq_valid       (part_sdq_valid[2]),
    .sdq_ready       (part_sdq_ready[2]),
    .sdq_sbase       (part_sdq_sbase[2]),
    .sdq_comp        (part_sdq_comp[2]),
    .req_valid       (part_req_valid[2]),
    .req_ready       (part_req_ready[2]),
    .req_write       (part_req_write[2]),
    .req_addr        (part_req_addr[2]),
    .req_entry       (part_req_entry[2]),
    .req_wdata       (part_req_wdata[2]),
    .req_wmask       (part_req_wmask[2]),
    .ret_valid       (part_ret_valid[2]),
    .ret_ready       (part_ret_ready[2]),
    .ret_entry       (part_ret_entry[2]),
    .ret_error       (part_ret_error[2]),
    .ret_data        (part_ret_data[2]),
    .wb_valid        (part_wb_valid[2]),
    .wb_ready        (part_wb_ready[2]),
    .wb_reg          (part_wb_reg[2]),
    .wb_mask         (part_wb_mask[2]),
    .wb_error        (part_wb_error[2]),
    .wb_data         (part_wb_data[2]),
    .err_oob         (part_err_oob[2]),
    .err_l1          (part_err_l1[2]),
    .bist_run        (part_bist_run[2]),
    .bist_idle       (part_bist_idle[2]),
    .bist_done       (part_bist_done[2]),
    .bist_status     (part_bist_status[2]),
    .scan_in         (scan_in[23:16]),
    .scan_out        (),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  lsu_part u_part3 (
    .clk_core        (clk_core),
    .rst_core_n      (part_rst_n[3]),
    .cmd_valid       (part_cmd_valid[3]),
    .cmd_ready       (part_cmd_ready[3]),
    .cmd_store       (cmd_store[3]),
    .cmd_dfmt        (cmd_dfmt[3]),
    .cmd_nfmt        (cmd_nfmt[3]),
    .cmd_dst_sel     (cmd_dst_sel[3]),
    .cmd_base        (cmd_base[3]),
    .cmd_stride      (cmd_stride[3]),
    .cmd_num_records (cmd_num_records[3]),
    .cmd_idxen       (cmd_idxen[3]),
    .cmd_offset      (cmd_offset[3]),
    .cmd_dst         (cmd_dst[3]),
    .cmd_mask        (cmd_mask[3]),
    .cmd_bound_en    (cmd_bound_en[3]),
    .cmd_sbase       (cmd_sbase[3]),
    .beat_valid      (part_beat_valid[3]),
    .beat_ready      (part_beat_ready[3]),
    .beat_store      (part_beat_store[3]),
    .beat_data       (part_beat_data[3]),
    .beat_credit     (part_beat_credit[3]),
    .sdq_valid       (part_sdq_valid[3]),
    .sdq_ready       (part_sdq_ready[3]),
    .sdq_sbase       (part_sdq_sbase[3]),
    .sdq_comp        (part_sdq_comp[3]),
    .req_valid       (part_req_valid[3]),
    .req_ready       (part_req_ready[3]),
    .req_write       (part_req_write[3]),
    .req_addr        (part_req_addr[3]),
    .req_entry       (part_req_entry[3]),
    .req_wdata       (part_req_wdata[3]),
    .req_wmask       (part_req_wmask[3]),
    .ret_valid       (part_ret_valid[3]),
    .ret_ready       (part_ret_ready[3]),
    .ret_entry       (part_ret_entry[3]),
    .ret_error       (part_ret_error[3]),
    .ret_data        (part_ret_data[3]),
    .wb_valid        (part_wb_valid[3]),
    .wb_ready        (part_wb_ready[3]),
    .wb_reg          (part_wb_reg[3]),
    .wb_mask         (part_wb_mask[3]),
    .wb_error        (part_wb_error[3]),
    .wb_data         (part_wb_data[3]),
    .err_oob         (part_err_oob[3]),
    .err_l1          (part_err_l1[3]),
    .bist_run        (part_bist_run[3]),
    .bist_idle       (part_bist_idle[3]),
    .bist_done       (part_bist_done[3]),
    .bist_status     (part_bist_status[3]),
    .scan_in         (scan_in[31:24]),
    .scan_out        (),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

endmodule
