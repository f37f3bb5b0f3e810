// ----------------------------------------------------------------------------
// lsu_part.sv : eight-lane load-store partition
// ----------------------------------------------------------------------------
module lsu_part #(
  parameter int NUM_SLOTS = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // decoded command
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

  // address and store data beats
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic         beat_store,
  input  logic [255:0] beat_data,
  output logic         beat_credit,

  // store data beat requests
  output logic         sdq_valid,
  input  logic         sdq_ready,
  output logic [6:0]   sdq_sbase,
  output logic [1:0]   sdq_comp,

  // sector requests
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [42:0]  req_addr,
  output logic [5:0]   req_entry,
  output logic [255:0] req_wdata,
  output logic [31:0]  req_wmask,

  // returned sectors
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [5:0]   ret_entry,
  input  logic         ret_error,
  input  logic [255:0] ret_data,

  // lane data
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [7:0]   wb_reg,
  output logic [7:0]   wb_mask,
  output logic         wb_error,
  output logic [255:0] wb_data,

  // error events
  output logic [2:0]   err_oob,
  output logic         err_l1,

  // memory BIST
  input  logic         bist_run,
  output logic         bist_idle,
  output logic         bist_done,
  output logic [39:0]  bist_status,

  // scan
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);


  localparam int NS = NUM_SLOTS;

  // ==========================================================================
  // Reset register
  // ==========================================================================
  // The top's synchronized reset is registered once more, so its tree to
  // every flip-flop of the partition has a whole cycle and not the port's
  // share of it. The partition therefore leaves reset one cycle after the
  // top, and its ready outputs stay low until then.
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Every port is registered here except the three ready inputs. req_ready,
  // wb_ready and sdq_ready advance their output register in the cycle they
  // arrive, because a transfer is valid and ready in one cycle at the port.

  // ==========================================================================
  // Intake
  // ==========================================================================
  logic         head_valid;
  logic         head_pop;
  logic         head_store;
  logic [3:0]   head_dfmt;
  logic [2:0]   head_nfmt;
  logic [11:0]  head_dst_sel;
  logic [47:0]  head_base;
  logic [13:0]  head_stride;
  logic [31:0]  head_num_records;
  logic         head_idxen;
  logic [11:0]  head_offset;
  logic [7:0]   head_dst;
  logic [7:0]   head_mask;
  logic         head_bound_en;
  logic [6:0]   head_sbase;
  logic         lanes_valid;
  logic         lanes_pop;
  logic [255:0] lanes_data;
  logic         store_beat_valid;
  logic [255:0] store_beat_data;
  logic         intake_idle;

  lsu_part_intake u_intake (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_store        (cmd_store),
    .cmd_dfmt         (cmd_dfmt),
    .cmd_nfmt         (cmd_nfmt),
    .cmd_dst_sel      (cmd_dst_sel),
    .cmd_base         (cmd_base),
    .cmd_stride       (cmd_stride),
    .cmd_num_records  (cmd_num_records),
    .cmd_idxen        (cmd_idxen),
    .cmd_offset       (cmd_offset),
    .cmd_dst          (cmd_dst),
    .cmd_mask         (cmd_mask),
    .cmd_bound_en     (cmd_bound_en),
    .cmd_sbase        (cmd_sbase),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_store       (beat_store),
    .beat_data        (beat_data),
    .beat_credit      (beat_credit),
    .head_valid       (head_valid),
    .head_pop         (head_pop),
    .head_store       (head_store),
    .head_dfmt        (head_dfmt),
    .head_nfmt        (head_nfmt),
    .head_dst_sel     (head_dst_sel),
    .head_base        (head_base),
    .head_stride      (head_stride),
    .head_num_records (head_num_records),
    .head_idxen       (head_idxen),
    .head_offset      (head_offset),
    .head_dst         (head_dst),
    .head_mask        (head_mask),
    .head_bound_en    (head_bound_en),
    .head_sbase       (head_sbase),
    .lanes_valid      (lanes_valid),
    .lanes_pop        (lanes_pop),
    .lanes_data       (lanes_data),
    .store_beat_valid (store_beat_valid),
    .store_beat_data  (store_beat_data),
    .idle             (intake_idle)
  );

  // ==========================================================================
  // Address generation
  // ==========================================================================
  logic         context_ready;
  logic [3:0]   context_tag;
  logic         context_push;
  logic         store_ready;
  logic         store_push;
  logic         split_stall;
  logic         row_valid;
  logic         row_store;
  logic [3:0]   row_tag;
  logic [2:0]   row_group;
  logic [1:0]   row_dword;
  logic [2:0]   row_size;
  logic         row_first_op;
  logic         row_first_group;
  logic         row_last_op;
  logic         row_active   [NS];
  logic         row_oob      [NS];
  logic [42:0]  row_sector   [NS];
  logic [42:0]  row_sector1  [NS];
  logic [4:0]   row_offset   [NS];
  logic         row_straddle [NS];
  logic         addrgen_idle;

  lsu_part_addrgen #(
    .NUM_SLOTS (NS)
  ) u_addrgen (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_pop         (head_pop),
    .head_store       (head_store),
    .head_dfmt        (head_dfmt),
    .head_base        (head_base),
    .head_stride      (head_stride),
    .head_num_records (head_num_records),
    .head_idxen       (head_idxen),
    .head_offset      (head_offset),
    .head_mask        (head_mask),
    .head_bound_en    (head_bound_en),
    .lanes_valid      (lanes_valid),
    .lanes_pop        (lanes_pop),
    .lanes_data       (lanes_data),
    .context_ready    (context_ready),
    .context_tag      (context_tag),
    .context_push     (context_push),
    .store_ready      (store_ready),
    .store_push       (store_push),
    .stall            (split_stall),
    .row_valid        (row_valid),
    .row_store        (row_store),
    .row_tag          (row_tag),
    .row_group        (row_group),
    .row_dword        (row_dword),
    .row_size         (row_size),
    .row_first_op     (row_first_op),
    .row_first_group  (row_first_group),
    .row_last_op      (row_last_op),
    .row_active       (row_active),
    .row_oob          (row_oob),
    .row_sector       (row_sector),
    .row_sector1      (row_sector1),
    .row_offset       (row_offset),
    .row_straddle     (row_straddle),
    .idle             (addrgen_idle)
  );

  // ==========================================================================
  // Operation context
  // ==========================================================================
  logic [3:0]   extract_tag;
  logic [3:0]   extract_dfmt;
  logic [3:0]   merge_tag;
  logic [3:0]   merge_dfmt;
  logic [2:0]   merge_nfmt;
  logic [11:0]  merge_dst_sel;
  logic [7:0]   merge_dst;
  logic [7:0]   merge_mask;
  logic         context_pop;
  logic         context_idle;

  lsu_part_context u_context (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (context_push),
    .push_dfmt    (head_dfmt),
    .push_nfmt    (head_nfmt),
    .push_dst_sel (head_dst_sel),
    .push_dst     (head_dst),
    .push_mask    (head_mask),
    .push_ready   (context_ready),
    .push_tag     (context_tag),
    .extract_tag  (extract_tag),
    .extract_dfmt (extract_dfmt),
    .merge_tag     (merge_tag),
    .merge_dfmt    (merge_dfmt),
    .merge_nfmt    (merge_nfmt),
    .merge_dst_sel (merge_dst_sel),
    .merge_dst     (merge_dst),
    .merge_mask    (merge_mask),
    .pop          (context_pop),
    .idle         (context_idle)
  );

  // ==========================================================================
  // Split and allocation
  // ==========================================================================
  logic         pend_wr_en;
  logic [5:0]   pend_wr_addr;
  logic [63:0]  pend_wr_data;
  logic [6:0]   pend_wr_ptr;
  logic [6:0]   pend_rd_ptr;
  logic [6:0]   alloc_ptr;
  logic [6:0]   free_ptr;
  logic         read_push;
  logic [42:0]  read_sector [NS];
  logic [42:0]  read_sector1 [NS];
  logic [5:0]   read_entry  [NS];
  logic         read_first  [NS];
  logic         read_second [NS];
  logic         read_space;
  logic         pack_push;
  logic         pack_space;
  logic         pack_busy;
  logic         split_idle;

  lsu_part_split #(
    .NUM_SLOTS (NS)
  ) u_split (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .row_valid       (row_valid),
    .row_store       (row_store),
    .row_tag         (row_tag),
    .row_first_op    (row_first_op),
    .row_first_group (row_first_group),
    .row_active      (row_active),
    .row_oob         (row_oob),
    .row_sector      (row_sector),
    .row_sector1     (row_sector1),
    .row_offset      (row_offset),
    .row_straddle    (row_straddle),
    .stall           (split_stall),
    .pend_wr_en      (pend_wr_en),
    .pend_wr_addr    (pend_wr_addr),
    .pend_wr_data    (pend_wr_data),
    .pend_wr_ptr     (pend_wr_ptr),
    .pend_rd_ptr     (pend_rd_ptr),
    .alloc_ptr       (alloc_ptr),
    .free_ptr        (free_ptr),
    .read_push       (read_push),
    .read_sector     (read_sector),
    .read_sector1    (read_sector1),
    .read_entry      (read_entry),
    .read_first      (read_first),
    .read_second     (read_second),
    .request_space   (read_space),
    .pack_push       (pack_push),
    .pack_space      (pack_space),
    .pack_busy       (pack_busy),
    .oob_count       (err_oob),
    .idle            (split_idle)
  );

  // ==========================================================================
  // Pack
  // ==========================================================================
  logic         write_valid;
  logic [42:0]  write_sector;
  logic [255:0] write_data;
  logic [31:0]  write_mask;
  logic         write_take;
  logic         pack_idle;

  lsu_part_pack #(
    .NUM_SLOTS (NS)
  ) u_pack (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .store_push   (store_push),
    .store_dfmt   (head_dfmt),
    .store_nfmt   (head_nfmt),
    .store_sbase  (head_sbase),
    .store_ready  (store_ready),
    .sdq_valid    (sdq_valid),
    .sdq_ready    (sdq_ready),
    .sdq_sbase    (sdq_sbase),
    .sdq_comp     (sdq_comp),
    .beat_valid   (store_beat_valid),
    .beat_data    (store_beat_data),
    .row_push     (pack_push),
    .row_group    (row_group),
    .row_dword    (row_dword),
    .row_size     (row_size),
    .row_last_op  (row_last_op),
    .row_active   (row_active),
    .row_oob      (row_oob),
    .row_sector   (row_sector),
    .row_sector1  (row_sector1),
    .row_offset   (row_offset),
    .row_straddle (row_straddle),
    .row_space    (pack_space),
    .busy         (pack_busy),
    .write_valid  (write_valid),
    .write_sector (write_sector),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .write_take   (write_take),
    .idle         (pack_idle)
  );

  // ==========================================================================
  // Request queue
  // ==========================================================================
  logic request_idle;

  lsu_part_request #(
    .NUM_SLOTS (NS)
  ) u_request (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_push    (read_push),
    .read_sector  (read_sector),
    .read_sector1 (read_sector1),
    .read_entry   (read_entry),
    .read_first   (read_first),
    .read_second  (read_second),
    .read_space   (read_space),
    .write_valid  (write_valid),
    .write_sector (write_sector),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .write_take   (write_take),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_entry    (req_entry),
    .req_wdata    (req_wdata),
    .req_wmask    (req_wmask),
    .idle         (request_idle)
  );

  // ==========================================================================
  // Extract
  // ==========================================================================
  logic         pend_rd_en;
  logic [5:0]   pend_rd_addr;
  logic [63:0]  pend_rd_data;
  logic         stage_rd_en   [4];
  logic [5:0]   stage_rd_addr [4];
  logic [63:0]  stage_rd_data [4];
  logic         stage_wr_en;
  logic [5:0]   stage_wr_addr;
  logic [255:0] stage_wr_data;
  logic         x_valid;
  logic         x_ready;
  logic [3:0]   x_dfmt;
  logic [2:0]   x_nfmt;
  logic [11:0]  x_dst_sel;
  logic [7:0]   x_dst;
  logic [7:0]   x_mask;
  logic [2:0]   x_group;
  logic [1:0]   x_dword;
  logic         x_first_op;
  logic         x_first_pass;
  logic         x_row_done;
  logic         x_write      [NS];
  logic         x_data_valid [NS];
  logic         x_error      [NS];
  logic [31:0]  x_data       [NS];
  logic         extract_idle;

  lsu_part_extract #(
    .NUM_SLOTS (NS)
  ) u_extract (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_entry     (ret_entry),
    .ret_error     (ret_error),
    .ret_data      (ret_data),
    .err_l1        (err_l1),
    .pend_rd_en    (pend_rd_en),
    .pend_rd_addr  (pend_rd_addr),
    .pend_rd_data  (pend_rd_data),
    .pend_wr_ptr   (pend_wr_ptr),
    .pend_rd_ptr   (pend_rd_ptr),
    .stage_rd_en   (stage_rd_en),
    .stage_rd_addr (stage_rd_addr),
    .stage_rd_data (stage_rd_data),
    .stage_wr_en   (stage_wr_en),
    .stage_wr_addr (stage_wr_addr),
    .stage_wr_data (stage_wr_data),
    .free_ptr      (free_ptr),
    .context_tag   (extract_tag),
    .context_dfmt  (extract_dfmt),
    .merge_tag     (merge_tag),
    .merge_dfmt    (merge_dfmt),
    .merge_nfmt    (merge_nfmt),
    .merge_dst_sel (merge_dst_sel),
    .merge_dst     (merge_dst),
    .merge_mask    (merge_mask),
    .x_valid       (x_valid),
    .x_ready       (x_ready),
    .x_dfmt        (x_dfmt),
    .x_nfmt        (x_nfmt),
    .x_dst_sel     (x_dst_sel),
    .x_dst         (x_dst),
    .x_mask        (x_mask),
    .x_group       (x_group),
    .x_dword       (x_dword),
    .x_first_op    (x_first_op),
    .x_first_pass  (x_first_pass),
    .x_row_done    (x_row_done),
    .context_pop   (context_pop),
    .x_write       (x_write),
    .x_data_valid  (x_data_valid),
    .x_error       (x_error),
    .x_data        (x_data),
    .idle          (extract_idle)
  );

  // ==========================================================================
  // Unpack and beat assembly
  // ==========================================================================
  logic         u_valid;
  logic         u_accept;
  logic [2:0]   u_group;
  logic         u_first_op;
  logic         u_first_pass;
  logic         u_row_done;
  logic [2:0]   u_ncomp;
  logic [7:0]   u_dst;
  logic [7:0]   u_mask;
  logic [3:0]   u_beat_write;
  logic [3:0]   u_beat_done;
  logic         u_write [NS];
  logic         u_error [NS];
  logic [127:0] u_value [NS];
  logic         unpack_idle;
  logic         beats_idle;

  lsu_part_unpack #(
    .NUM_SLOTS (NS)
  ) u_unpack_stage (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .x_valid         (x_valid),
    .x_ready         (x_ready),
    .x_dfmt          (x_dfmt),
    .x_nfmt          (x_nfmt),
    .x_dst_sel       (x_dst_sel),
    .x_dst           (x_dst),
    .x_mask          (x_mask),
    .x_group         (x_group),
    .x_dword         (x_dword),
    .x_first_op      (x_first_op),
    .x_first_pass    (x_first_pass),
    .x_row_done      (x_row_done),
    .x_write         (x_write),
    .x_data_valid    (x_data_valid),
    .x_error         (x_error),
    .x_data          (x_data),
    .u_valid         (u_valid),
    .u_accept        (u_accept),
    .u_group         (u_group),
    .u_first_op      (u_first_op),
    .u_first_pass    (u_first_pass),
    .u_row_done      (u_row_done),
    .u_ncomp         (u_ncomp),
    .u_dst           (u_dst),
    .u_mask          (u_mask),
    .u_beat_write    (u_beat_write),
    .u_beat_done     (u_beat_done),
    .u_write         (u_write),
    .u_error         (u_error),
    .u_value         (u_value),
    .idle            (unpack_idle)
  );

  lsu_part_beats #(
    .NUM_SLOTS (NS)
  ) u_beats (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .u_valid      (u_valid),
    .u_accept     (u_accept),
    .u_group      (u_group),
    .u_first_op   (u_first_op),
    .u_first_pass (u_first_pass),
    .u_row_done   (u_row_done),
    .u_ncomp      (u_ncomp),
    .u_dst        (u_dst),
    .u_mask       (u_mask),
    .u_beat_write (u_beat_write),
    .u_beat_done  (u_beat_done),
    .u_write      (u_write),
    .u_error      (u_error),
    .u_value      (u_value),
    .wb_valid     (wb_valid),
    .wb_ready     (wb_ready),
    .wb_reg       (wb_reg),
    .wb_mask      (wb_mask),
    .wb_error     (wb_error),
    .wb_data      (wb_data),
    .idle         (beats_idle)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  logic       run_q;
  logic       run_last;
  logic       bist_start;
  logic       bist_busy;
  logic       bist_active;
  logic       bist_rd;
  logic       bist_wr;
  logic [7:0] bist_addr;
  logic [7:0] bist_wpat;
  logic [7:0] bist_rpat;
  logic       bist_clear;
  logic       bist_end;
  logic [1:0] bist_end_q;
  logic [4:0] macro_done;
  logic [4:0] macro_pass;
  logic [5:0] macro_fail [5];

  // The previous level resets high, so a run level held across a reset
  // does not start a second march.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      run_q    <= 1'b0;
      run_last <= 1'b1;
    end else begin
      run_q    <= bist_run;
      run_last <= run_q;
    end
  end

  assign bist_start = run_q & ~run_last;

  lsu_bist_engine #(
    .LAST_ADDR (63)
  ) u_bist_engine (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .bist_active (bist_active),
    .bist_rd     (bist_rd),
    .bist_wr     (bist_wr),
    .bist_addr   (bist_addr),
    .bist_wpat   (bist_wpat),
    .bist_rpat   (bist_rpat),
    .bist_clear  (bist_clear),
    .bist_end    (bist_end)
  );

  // Done rises with the first status sample that holds every collar's
  // result. The wrappers register the bundle, so the collars see the end of
  // the march one cycle after the engine.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_end_q  <= '0;
      bist_done   <= 1'b0;
      bist_status <= '0;
    end else begin
      bist_end_q <= {bist_end_q[0], bist_end};
      if (bist_start) begin
        bist_done <= 1'b0;
      end else if (bist_end_q[1]) begin
        bist_done <= 1'b1;
      end
      for (int m = 0; m < 5; m++) begin
        bist_status[8*m +: 8] <= {macro_done[m], macro_pass[m], macro_fail[m]};
      end
    end
  end

  // ==========================================================================
  // Staging buffer and pending-element table
  // ==========================================================================
  for (genvar m = 0; m < 4; m++) begin : g_staging
    lsu_mem_rf64x64 u_staging (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .rd_en          (stage_rd_en[m]),
      .rd_addr        (stage_rd_addr[m]),
      .rd_data        (stage_rd_data[m]),
      .wr_en          (stage_wr_en),
      .wr_addr        (stage_wr_addr),
      .wr_data        (stage_wr_data[64*m +: 64]),
      .bist_active    (bist_active),
      .bist_rd        (bist_rd),
      .bist_wr        (bist_wr),
      .bist_addr      (bist_addr),
      .bist_wpat      (bist_wpat),
      .bist_rpat      (bist_rpat),
      .bist_clear     (bist_clear),
      .bist_end       (bist_end),
      .bist_done      (macro_done[m]),
      .bist_pass      (macro_pass[m]),
      .bist_fail_addr (macro_fail[m])
    );
  end

  lsu_mem_rf64x64 u_pending (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rd_en          (pend_rd_en),
    .rd_addr        (pend_rd_addr),
    .rd_data        (pend_rd_data),
    .wr_en          (pend_wr_en),
    .wr_addr        (pend_wr_addr),
    .wr_data        (pend_wr_data),
    .bist_active    (bist_active),
    .bist_rd        (bist_rd),
    .bist_wr        (bist_wr),
    .bist_addr      (bist_addr),
    .bist_wpat      (bist_wpat),
    .bist_rpat      (bist_rpat),
    .bist_clear     (bist_clear),
    .bist_end       (bist_end),
    .bist_done      (macro_done[4]),
    .bist_pass      (macro_pass[4]),
    .bist_fail_addr (macro_fail[4])
  );

  // ==========================================================================
  // Idle and scan
  // ==========================================================================
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= intake_idle & addrgen_idle & split_idle & context_idle & pack_idle &
                   request_idle & extract_idle & unpack_idle & beats_idle &
                   (alloc_ptr == free_ptr) & ~bist_busy;
    end
  end

  // scan insertion connects the chains
  assign scan_out = '0;

endmodule
