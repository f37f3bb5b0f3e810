// ----------------------------------------------------------------------------
// lsu_tb.sv : self-checking testbench of lsu_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module lsu_tb;
  import lsu_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real FABRIC_PERIOD = 1.666;
  localparam real TCK_PERIOD    = 20.0;

  // L1 model latency from request acceptance to the first cycle of the return
  localparam int  L1_LATENCY    = 45;

  string test_name;
  string cases_dir;
  int    seed;
  real   core_period;
  real   watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
  end

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         clk_core;
  logic         clk_fabric;
  logic         tck;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         trst_n;

  logic         opi_valid;
  logic         opi_ready;
  logic         opi_first;
  logic         opi_last;
  logic         opi_store;
  logic [7:0]   opi_desc;
  logic [7:0]   opi_dst;
  logic [31:0]  opi_mask;
  logic         opi_idxen;
  logic [11:0]  opi_offset;
  logic [255:0] opi_data;

  logic         l1q_valid;
  logic         l1q_ready;
  logic         l1q_write;
  logic [42:0]  l1q_addr;
  logic [8:0]   l1q_tag;
  logic [255:0] l1q_wdata;
  logic [31:0]  l1q_wmask;

  logic         l1r_valid;
  logic         l1r_ready;
  logic [8:0]   l1r_tag;
  logic         l1r_error;
  logic [255:0] l1r_data;

  logic         wb_valid;
  logic         wb_ready;
  logic [7:0]   wb_reg;
  logic [1:0]   wb_group;
  logic [7:0]   wb_mask;
  logic         wb_error;
  logic [255:0] wb_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         tms;
  logic         tdi;
  logic         tdo;

  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  // single slave, so HREADY is the slave's own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  lsu_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .tck           (tck),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .trst_n        (trst_n),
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
    .l1q_valid     (l1q_valid),
    .l1q_ready     (l1q_ready),
    .l1q_write     (l1q_write),
    .l1q_addr      (l1q_addr),
    .l1q_tag       (l1q_tag),
    .l1q_wdata     (l1q_wdata),
    .l1q_wmask     (l1q_wmask),
    .l1r_valid     (l1r_valid),
    .l1r_ready     (l1r_ready),
    .l1r_tag       (l1r_tag),
    .l1r_error     (l1r_error),
    .l1r_data      (l1r_data),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_reg        (wb_reg),
    .wb_group      (wb_group),
    .wb_mask       (wb_mask),
    .wb_error      (wb_error),
    .wb_data       (wb_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit tck_run = 1'b1;

  // core_skew stretches the next half period once, to set the phase
  // against clk_fabric
  real core_skew = 0.0;

  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.892;
    clk_core = 1'b0;
    forever begin
      half      = core_period / 2.0 + core_skew;
      core_skew = 0.0;
      #(half);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    #0.3;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // a stopped TCK always rests low
  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tck_run || tck) tck = ~tck;
    end
  end

  // core edge count, read by every process at the same edge before it moves
  longint cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  realtime fabric_edge_time = 0;
  always @(posedge clk_fabric) fabric_edge_time = $realtime;

  // ==========================================================================
  // Result reporting
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 400.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.1f us in test %s", watchdog_us, test_name));
    dump_state();
    finish_run();
  end

  // ==========================================================================
  // Memory images
  // ==========================================================================

  // The L1 model keeps the image the design reads and writes. The bench
  // image holds every byte in program order and predicts loads from it.
  logic [7:0] l1_image    [logic [47:0]];
  logic [7:0] bench_image [logic [47:0]];
  bit         ambiguous   [logic [47:0]];

  function automatic logic [7:0] fill_byte(input logic [47:0] address);
    /* verilator no_inline_task */
    logic [63:0] mixed;
    mixed = {16'd0, address} * 64'h9e37_79b9_7f4a_7c15;
    return mixed[63:56] ^ mixed[36:29];
  endfunction

  function automatic logic [7:0] l1_byte(input logic [47:0] address);
    if (l1_image.exists(address)) return l1_image[address];
    return fill_byte(address);
  endfunction

  function automatic logic [7:0] bench_byte(input logic [47:0] address);
    if (bench_image.exists(address)) return bench_image[address];
    return fill_byte(address);
  endfunction

  function automatic void preload_byte(input logic [47:0] address, input logic [7:0] value);
    l1_image[address]    = value;
    bench_image[address] = value;
    ambiguous.delete(address);
  endfunction

  function automatic void preload_bytes(input logic [47:0] address, input logic [127:0] value,
                                        input int count);
    for (int b = 0; b < count; b++) preload_byte(address + 48'(b), value[8*b +: 8]);
  endfunction

  function automatic logic [255:0] l1_sector(input logic [42:0] sector);
    logic [255:0] data;
    for (int b = 0; b < 32; b++) data[8*b +: 8] = l1_byte({sector, 5'd0} + 48'(b));
    return data;
  endfunction

  // ==========================================================================
  // Descriptor tables and core-visible register state
  // ==========================================================================

  localparam logic [47:0] TABLE_A    = 48'h0012_3456_7800;
  localparam logic [47:0] TABLE_B    = 48'h0000_8765_4320;
  localparam logic [47:0] TABLE_ZERO = 48'h0000_0000_0000;

  logic [47:0] desc_base_bench = TABLE_ZERO;
  logic [47:0] fill_bases [$];
  bit          bound_en_bench  = 1'b1;

  function automatic void put_desc(input logic [47:0] table_base, input int index, input desc_t desc);
    preload_bytes(table_base + 48'(16 * index), desc, 16);
  endfunction

  function automatic desc_t table_desc(input logic [47:0] table_base, input int index);
    logic [127:0] bits;
    for (int b = 0; b < 16; b++) bits[8*b +: 8] = bench_byte(table_base + 48'(16 * index + b));
    return desc_t'(bits);
  endfunction

  // ==========================================================================
  // Operations and scoreboard
  // ==========================================================================

  class lsu_op;
    int          id;
    bit          store;
    logic [7:0]  desc_index;
    logic [7:0]  dst;
    logic [31:0] mask;
    bit          idxen;
    logic [11:0] offset;
    logic [31:0] value [32];
    logic [31:0] data  [4][32];
    bit          use_desc;
    desc_t       desc;
    bit          invalid_desc;
  endclass

  // expected writeback beats of one load in one partition
  class wb_item;
    int          id;
    int          count;
    int          taken_count;
    logic [7:0]  regs   [4];
    logic [7:0]  mask;
    bit          error  [4];
    logic [31:0] data   [4][8];
    bit          loose  [4][8];
    bit          taken  [4];
    longint      last_cycle;
  endclass

  // expected L1 traffic of one operation in one partition
  class req_item;
    int          id;
    int          seq;
    bit          store;
    logic [42:0] parts [$];
    bit          required [$];
    int          last_required;
    logic [255:0] allowed [logic [47:0]];
    bit          written [logic [47:0]];
    int          unwritten;
  endclass

  wb_item  wb_queue  [4][$];
  req_item req_queue [4][$];

  // Reads can often be credited to either of two loads, so every alignment
  // of the reads seen so far is kept. In each one, every operation before
  // align_seq has had its reads and load align_seq has used its parts before
  // align_pos. queue_base is the seq of the oldest item still queued.
  int      next_seq   [4];
  int      queue_base [4];
  int      align_seq  [4][$] = '{'{0}, '{0}, '{0}, '{0}};
  int      align_pos  [4][$] = '{'{0}, '{0}, '{0}, '{0}};
  bit      entry_busy [4][64];

  int      next_op_id = 0;
  int      op_items_left   [int];
  longint  op_done_cycle   [int];
  longint  op_accept_cycle [int];
  longint  expected_oob = 0;
  bit      oob_count_exact = 1'b1;

  // sectors and descriptor fills that the L1 model answers with l1r_error
  bit      error_sectors [logic [42:0]];
  bit      error_fills   [int];

  function automatic lsu_op op_defaults(input int id, input bit store, input int desc_index);
    /* verilator no_inline_task */
    lsu_op op;
    op            = new();
    op.id         = id;
    op.store      = store;
    op.desc_index = 8'(desc_index);
    op.dst        = 8'($urandom);
    op.mask       = '1;
    op.idxen      = 1'b1;
    op.offset     = '0;
    for (int l = 0; l < 32; l++) begin
      op.value[l] = 32'(l);
      for (int c = 0; c < 4; c++) op.data[c][l] = $urandom;
    end
    return op;
  endfunction

  function automatic lsu_op new_op(input bit store, input int desc_index);
    return op_defaults(next_op_id++, store, desc_index);
  endfunction

  function automatic desc_t op_desc(input lsu_op op);
    return op.use_desc ? op.desc : table_desc(desc_base_bench, op.desc_index);
  endfunction

  // expected beats, requests and writes of one operation, in program order
  function automatic void predict(input lsu_op op);
    desc_t        desc;
    wb_item       beat;
    req_item      item;
    int           count;
    int           size;
    int           lane;
    int           dword_bytes;
    bit           invalid;
    bit           lane_error;
    bit           lane_loose;
    bit           full_oob;
    logic [47:0]  address;
    logic [47:0]  byte_address;
    logic [3:0]   oob;
    logic [127:0] element;
    logic [127:0] components;
    logic [2:0]   select;
    logic [31:0]  values [8];

    desc    = op_desc(op);
    count   = component_count(desc.dfmt);
    size    = element_bytes(desc.dfmt);
    invalid = (size == 0) || op.invalid_desc;
    op_items_left[op.id] = 0;

    for (int p = 0; p < 4; p++) begin
      item       = new();
      item.id    = op.id;
      item.store = op.store;
      beat       = null;
      if (!op.store && !invalid) begin
        for (int i = 0; i < 8; i++) values[i] = op.value[8 * p + i];
        read_parts(desc, op.idxen, op.offset, values, op.mask[8*p +: 8], bound_en_bench, item.parts,
                   item.required);
        item.last_required = -1;
        foreach (item.required[j]) if (item.required[j]) item.last_required = j;
        beat       = new();
        beat.id    = op.id;
        beat.count = count;
        beat.mask  = op.mask[8*p +: 8];
        for (int j = 0; j < 4; j++) begin
          beat.regs[j]  = op.dst + 8'(j);
          beat.error[j] = 1'b0;
          for (int i = 0; i < 8; i++) begin
            beat.data[j][i]  = '0;
            beat.loose[j][i] = 1'b0;
          end
        end
      end

      for (int i = 0; i < 8; i++) begin
        lane = 8 * p + i;
        if (!op.mask[lane]) continue;
        if (invalid) begin
          expected_oob++;
          continue;
        end
        lane_address(desc, op.idxen, op.offset, op.value[lane], bound_en_bench, address, oob);
        for (int d = 0; d < dword_count(desc.dfmt); d++) if (oob[d]) expected_oob++;
        full_oob = oob[0];

        if (!op.store) begin
          element    = '0;
          lane_error = 1'b0;
          lane_loose = 1'b0;
          for (int d = 0; d < dword_count(desc.dfmt); d++) begin
            if (oob[d]) continue;
            dword_bytes = (size - 4 * d > 4) ? 4 : size - 4 * d;
            for (int b = 4 * d; b < 4 * d + dword_bytes; b++) begin
              byte_address       = address + 48'(b);
              element[8*b +: 8]  = bench_byte(byte_address);
              if (error_sectors.exists(byte_address[47:5])) lane_error = 1'b1;
              if (ambiguous.exists(byte_address)) lane_loose = 1'b1;
            end
          end
          for (int j = 0; j < count; j++) begin
            select = desc.dst_sel[3*j +: 3];
            if (full_oob) beat.data[j][i] = '0;
            else beat.data[j][i] = select_component(element, desc.dfmt, desc.nfmt, select);
            beat.loose[j][i] = lane_error || lane_loose;
            if (lane_error) beat.error[j] = 1'b1;
          end
        end else begin
          for (int c = 0; c < 4; c++) components[32*c +: 32] = op.data[c][lane];
          element = pack_element(components, desc.dfmt, desc.nfmt);
          for (int d = 0; d < dword_count(desc.dfmt); d++) begin
            if (oob[d]) continue;
            dword_bytes = (size - 4 * d > 4) ? 4 : size - 4 * d;
            for (int b = 4 * d; b < 4 * d + dword_bytes; b++) begin
              byte_address = address + 48'(b);
              if (!item.allowed.exists(byte_address)) begin
                item.allowed[byte_address] = '0;
                item.unwritten++;
              end
              item.allowed[byte_address][element[8*b +: 8]] = 1'b1;
            end
          end
        end
      end

      // two lanes that leave different bytes make the byte's value either one
      if (op.store) begin
        foreach (item.allowed[a]) begin
          for (int v = 0; v < 256; v++) begin
            if (item.allowed[a][v]) bench_image[a] = 8'(v);
          end
          if ($countones(item.allowed[a]) > 1) ambiguous[a] = 1'b1;
          else ambiguous.delete(a);
          // one lane of another partition may hit the same byte too
          for (int q = 0; q < p; q++) begin
            if (req_queue[q].size() > 0 && req_queue[q][$].id == op.id &&
                req_queue[q][$].allowed.exists(a)) ambiguous[a] = 1'b1;
          end
        end
      end

      if (!invalid) begin
        item.seq = next_seq[p]++;
        req_queue[p].push_back(item);
        if (beat != null) begin
          wb_queue[p].push_back(beat);
          op_items_left[op.id]++;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Operand issue driver
  // ==========================================================================

  lsu_op        issue_queue [$];
  lsu_op        current_op;
  logic [255:0] beat_data   [$];
  int           beat_index  = 0;
  bit           issuing     = 1'b0;
  int           opi_bubble_pct = 0;
  int           opi_hold_beat  = -1;
  longint       opi_wait_run   = 0;
  longint       opi_wait_max   = 0;

  function automatic void build_beats(input lsu_op op);
    desc_t desc;
    logic [255:0] beat;
    beat_data.delete();
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) beat[32*j +: 32] = op.value[8*k + j];
      beat_data.push_back(beat);
    end
    if (op.store) begin
      desc = op_desc(op);
      for (int c = 0; c < component_count(desc.dfmt); c++) begin
        for (int p = 0; p < 4; p++) begin
          for (int j = 0; j < 8; j++) beat[32*j +: 32] = op.data[c][8*p + j];
          beat_data.push_back(beat);
        end
      end
    end
  endfunction

  // header fields carry noise outside the first beat
  task automatic drive_beat();
    opi_valid = 1'b1;
    opi_first = (beat_index == 0);
    opi_last  = (beat_index == beat_data.size() - 1);
    opi_data  = beat_data[beat_index];
    if (beat_index == 0) begin
      opi_store  = current_op.store;
      opi_desc   = current_op.desc_index;
      opi_dst    = current_op.dst;
      opi_mask   = current_op.mask;
      opi_idxen  = current_op.idxen;
      opi_offset = current_op.offset;
    end else begin
      opi_store  = 1'($urandom);
      opi_desc   = 8'($urandom);
      opi_dst    = 8'($urandom);
      opi_mask   = $urandom;
      opi_idxen  = 1'($urandom);
      opi_offset = 12'($urandom);
    end
  endtask

  initial begin
    bit accepted;
    opi_valid  = 1'b0;
    opi_first  = 1'b0;
    opi_last   = 1'b0;
    opi_store  = 1'b0;
    opi_desc   = '0;
    opi_dst    = '0;
    opi_mask   = '0;
    opi_idxen  = 1'b0;
    opi_offset = '0;
    opi_data   = '0;
    forever begin
      @(posedge clk_core);
      if (opi_valid && !opi_ready) opi_wait_run++;
      else opi_wait_run = 0;
      if (opi_wait_run > opi_wait_max) opi_wait_max = opi_wait_run;
      accepted = opi_valid && opi_ready;
      if (issuing && accepted) begin
        beat_index++;
        if (beat_index == beat_data.size()) begin
          op_accept_cycle[current_op.id] = cycle;
          issuing = 1'b0;
        end
      end
      #0.02;
      if (!rst_core_n) begin
        issue_queue.delete();
        issuing   = 1'b0;
        opi_valid = 1'b0;
        continue;
      end
      if (!issuing && issue_queue.size() > 0) begin
        if (opi_bubble_pct == 0 || $urandom_range(99) >= opi_bubble_pct) begin
          current_op = issue_queue.pop_front();
          predict(current_op);
          build_beats(current_op);
          beat_index = 0;
          issuing    = 1'b1;
        end
      end
      // a beat may pause only once the previous one has been taken
      if (issuing && beat_index == opi_hold_beat) begin
        opi_valid = 1'b0;
      end else if (issuing && (!opi_valid || accepted) && beat_index != 0 && opi_bubble_pct != 0 &&
          $urandom_range(99) < opi_bubble_pct) begin
        opi_valid = 1'b0;
      end else if (issuing) begin
        drive_beat();
      end else begin
        opi_valid = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Writeback monitor
  // ==========================================================================

  int     wb_ready_pct = 100;
  bit     wb_block     = 1'b0;
  bit     latency_mode = 1'b0;
  longint last_capture [4];
  int     latency_worst = -1;
  int     latency_count = 0;
  longint wb_beat_count = 0;

  task automatic check_beat();
    wb_item head;
    int     group;
    int     slot;
    int     latency;
    group = int'(wb_group);
    wb_beat_count++;
    if (wb_queue[group].size() == 0) begin
      fail($sformatf("unexpected writeback beat: group %0d register %0d mask %h", group, wb_reg, wb_mask));
      return;
    end
    head = wb_queue[group][0];
    slot = -1;
    for (int j = 0; j < head.count; j++) begin
      if (!head.taken[j] && head.regs[j] == wb_reg && slot < 0) slot = j;
    end
    if (slot < 0) begin
      fail($sformatf("writeback group %0d register %0d out of program order, operation %0d expects register %0d",
                     group, wb_reg, head.id, head.regs[0]));
      return;
    end
    if (wb_mask != head.mask)
      fail($sformatf("writeback group %0d register %0d mask %h, expected %h", group, wb_reg, wb_mask, head.mask));
    if (wb_error != head.error[slot])
      fail($sformatf("writeback group %0d register %0d error %0d, expected %0d", group, wb_reg, wb_error,
                     head.error[slot]));
    for (int i = 0; i < 8; i++) begin
      if (head.loose[slot][i]) continue;
      if (wb_data[32*i +: 32] !== head.data[slot][i])
        fail($sformatf("operation %0d lane %0d component %0d: data %h, expected %h", head.id, 8 * group + i,
                       slot, wb_data[32*i +: 32], head.data[slot][i]));
    end

    // latency and gap checks of the contention-free run
    if (latency_mode) begin
      if (head.taken_count == 0) begin
        latency = int'(cycle - 1 - last_capture[group]);
        latency_count++;
        if (latency > latency_worst) latency_worst = latency;
      end else if (cycle != head.last_cycle + 1) begin
        fail($sformatf("operation %0d group %0d: beat %0d left %0d cycles after the previous one", head.id,
                       group, head.taken_count, cycle - head.last_cycle));
      end
    end

    head.taken[slot] = 1'b1;
    head.taken_count++;
    head.last_cycle = cycle;
    if (head.taken_count == head.count) begin
      void'(wb_queue[group].pop_front());
      op_items_left[head.id]--;
      if (op_items_left[head.id] == 0) op_done_cycle[head.id] = cycle;
    end
  endtask

  // while wb_block is set, wb_allow beats may still be taken
  int wb_allow = 0;

  initial begin
    wb_ready = 1'b0;
    forever begin
      @(posedge clk_core);
      // Beats in a core reset are not checked: the first edges belong to
      // the reset synchronizer, with the core's registers as they were (at
      // power-up, anything), and a valid after them fails in the reset
      // monitor.
      if (wb_valid && wb_ready && rst_core_n) begin
        check_beat();
        if (wb_allow > 0) wb_allow--;
      end
      #0.02;
      wb_ready = (!wb_block || wb_allow > 0) && ($urandom_range(99) < wb_ready_pct);
    end
  end

  // ==========================================================================
  // L1 model
  // ==========================================================================

  typedef struct {
    logic [8:0]   tag;
    logic [42:0]  sector;
    logic [255:0] data;
    bit           error;
    longint       due;
  } l1_return_t;

  l1_return_t l1_pending [$];
  int     l1q_ready_pct   = 100;
  bit     l1q_block       = 1'b0;
  int     l1_jitter       = 0;
  int     l1_return_gap   = 0;
  bit     hold_fills [int];
  longint l1_read_count   = 0;
  longint l1_write_count  = 0;
  longint l1_fill_count   = 0;
  longint l1_error_count  = 0;
  int     fill_count [256];
  bit     return_busy     = 1'b0;
  longint last_return     = 0;

  function automatic req_item item_at(input int part, input int seq);
    if (seq < queue_base[part] || seq >= queue_base[part] + req_queue[part].size()) return null;
    return req_queue[part][seq - queue_base[part]];
  endfunction

  // Alignment a has finished every operation before seq: each load has read
  // all its required parts and each store has written all its bytes.
  function automatic bit aligned_past(input int part, input int a, input int seq);
    req_item item;
    int      pos;
    for (int s = align_seq[part][a]; s < seq; s++) begin
      item = item_at(part, s);
      if (item == null) continue;
      pos = (s == align_seq[part][a]) ? align_pos[part][a] : 0;
      if (item.store ? (item.unwritten != 0) : (pos <= item.last_required)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit item_done(input int part, input req_item item);
    if (item.store) return item.unwritten == 0;
    foreach (align_seq[part][a]) if (aligned_past(part, a, item.seq + 1)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_alignment(input int part, input int seq, input int pos);
    foreach (align_seq[part][a]) if (align_seq[part][a] == seq && align_pos[part][a] == pos) return;
    align_seq[part].push_back(seq);
    align_pos[part].push_back(pos);
  endfunction

  function automatic void reset_alignment(input int part, input int seq);
    align_seq[part] = {seq};
    align_pos[part] = {0};
  endfunction

  // Keeps the alignments that have finished every operation before seq and
  // moves them to it. A write of store seq also drops the alignments that
  // credited a read to a later load.
  function automatic bit settle(input int part, input int seq, input bit write);
    int kept_seq [$];
    int kept_pos [$];
    foreach (align_seq[part][a]) begin
      if (align_seq[part][a] > seq) begin
        if (write) continue;
        kept_seq.push_back(align_seq[part][a]);
        kept_pos.push_back(align_pos[part][a]);
      end else if (align_seq[part][a] == seq) begin
        kept_seq.push_back(seq);
        kept_pos.push_back(align_pos[part][a]);
      end else if (aligned_past(part, a, seq)) begin
        kept_seq.push_back(seq);
        kept_pos.push_back(0);
      end
    end
    if (kept_seq.size() == 0) begin
      reset_alignment(part, seq);
      return 1'b0;
    end
    align_seq[part].delete();
    align_pos[part].delete();
    foreach (kept_seq[k]) add_alignment(part, kept_seq[k], kept_pos[k]);
    return 1'b1;
  endfunction

  function automatic void pop_items(input int part, input int count);
    int seq;
    seq = queue_base[part] + count;
    if (!settle(part, seq, 1'b0)) begin
      fail($sformatf("partition %0d: operation %0d retired with reads missing", part, req_queue[part][0].id));
    end
    repeat (count) void'(req_queue[part].pop_front());
    queue_base[part] = seq;
  endfunction

  // required reads still owed in the first alignment, for messages
  function automatic string next_reads(input int part);
    req_item item;
    string   text;
    int      shown;
    text  = "";
    shown = 0;
    for (int s = align_seq[part][0]; s < next_seq[part] && shown < 4; s++) begin
      item = item_at(part, s);
      if (item == null || item.store) continue;
      for (int j = (s == align_seq[part][0]) ? align_pos[part][0] : 0; j < item.parts.size() && shown < 4; j++) begin
        if (!item.required[j]) continue;
        text = {text, $sformatf(" %h (operation %0d)", item.parts[j], item.id)};
        shown++;
      end
    end
    return (shown == 0) ? " none" : text;
  endfunction

  function automatic bit write_fits(input req_item item, input logic [42:0] sector, input logic [31:0] mask);
    /* verilator no_inline_task */
    if (!item.store) return 1'b0;
    for (int b = 0; b < 32; b++) begin
      if (mask[b] && !item.allowed.exists({sector, 5'd0} + 48'(b))) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit values_fit(input req_item item, input logic [42:0] sector, input logic [255:0] data,
                                   input logic [31:0] mask);
    /* verilator no_inline_task */
    if (!write_fits(item, sector, mask)) return 1'b0;
    for (int b = 0; b < 32; b++) begin
      if (mask[b] && !item.allowed[{sector, 5'd0} + 48'(b)][data[8*b +: 8]]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void record_write(input req_item item, input logic [42:0] sector, input logic [31:0] mask);
    /* verilator no_inline_task */
    logic [47:0] address;
    for (int b = 0; b < 32; b++) begin
      if (!mask[b]) continue;
      address = {sector, 5'd0} + 48'(b);
      if (!item.written.exists(address)) begin
        item.written[address] = 1'b1;
        item.unwritten--;
      end
    end
  endfunction

  // A finished store may repeat a write, so a write that it could take goes
  // to it unless a later store still needs that write. Finished operations in
  // between, such as one with every lane masked, are skipped.
  function automatic int later_writer(input int part, input logic [42:0] sector, input logic [31:0] mask);
    req_item item;
    for (int k = 1; k < req_queue[part].size(); k++) begin
      item = req_queue[part][k];
      if (!item_done(part, item)) return write_fits(item, sector, mask) ? k : 0;
    end
    return 0;
  endfunction

  // Each load reads its parts in walk order, every required part and any of
  // the optional ones, and no read of a later operation comes before it. A
  // read that could belong to either of two loads is kept in both alignments
  // until a later read or write decides, so a repeated or early read fails
  // once no load can take it in order.
  task automatic check_read(input int part, input logic [42:0] sector);
    req_item item;
    int      new_seq [$];
    int      new_pos [$];
    int      seq;
    int      pos;
    int      j;
    foreach (align_seq[part][a]) begin
      seq = align_seq[part][a];
      pos = align_pos[part][a];
      forever begin
        item = item_at(part, seq);
        if (item == null) break;
        if (!item.store) begin
          j = pos;
          while (j < item.parts.size() && item.parts[j] != sector && !item.required[j]) j++;
          if (j < item.parts.size() && item.parts[j] == sector) begin
            new_seq.push_back(seq);
            new_pos.push_back(j + 1);
          end
          if (pos <= item.last_required) break;
        end else if (item.unwritten != 0) begin
          break;
        end
        seq++;
        pos = 0;
      end
    end
    if (new_seq.size() == 0) begin
      fail($sformatf("partition %0d reads sector %h out of program order, next required reads%s", part, sector,
                     next_reads(part)));
      return;
    end
    align_seq[part].delete();
    align_pos[part].delete();
    foreach (new_seq[k]) add_alignment(part, new_seq[k], new_pos[k]);
    if (align_seq[part].size() > 16)
      fail($sformatf("partition %0d: reads fit %0d alignments, more than the check follows", part,
                     align_seq[part].size()));
  endtask

  task automatic check_write(input int part, input logic [42:0] sector, input logic [255:0] data,
                             input logic [31:0] mask);
    req_item     head;
    int          taker;
    logic [47:0] address;
    if (mask == 0) fail($sformatf("partition %0d writes sector %h with an empty byte mask", part, sector));
    forever begin
      if (req_queue[part].size() == 0) begin
        fail($sformatf("partition %0d writes sector %h with no store outstanding", part, sector));
        return;
      end
      head = req_queue[part][0];
      if (item_done(part, head)) begin
        taker = later_writer(part, sector, mask);

        // Two stores that may leave the same bytes cannot be told apart, so
        // the write counts for both. A write that the later store skips can
        // then go unseen.
        if (taker > 0 && values_fit(head, sector, data, mask)) begin
          if (values_fit(req_queue[part][taker], sector, data, mask))
            record_write(req_queue[part][taker], sector, mask);
          return;
        end
        if (taker > 0) begin
          pop_items(part, taker);
          continue;
        end
      end
      if (write_fits(head, sector, mask)) begin
        for (int b = 0; b < 32; b++) begin
          if (!mask[b]) continue;
          address = {sector, 5'd0} + 48'(b);
          if (!head.allowed[address][data[8*b +: 8]])
            fail($sformatf("operation %0d byte %h written %h, not a value of the store", head.id, address,
                           data[8*b +: 8]));
        end
        record_write(head, sector, mask);
        if (!settle(part, head.seq, 1'b1))
          fail($sformatf("partition %0d writes sector %h for operation %0d after a read of a later load", part,
                         sector, head.id));
        return;
      end
      if (item_done(part, head)) begin
        pop_items(part, 1);
        continue;
      end
      fail($sformatf("partition %0d writes sector %h mask %h out of program order or outside its store (operation %0d waits)",
                     part, sector, mask, head.id));
      return;
    end
  endtask

  task automatic accept_request();
    l1_return_t entry;
    int         part;
    int         index;
    bit         base_ok;
    if (l1q_write) begin
      l1_write_count++;
      part = int'(l1q_tag[7:6]);
      if (l1q_tag[8] || l1q_tag[5:0] != 0) fail($sformatf("write with tag %h", l1q_tag));
      for (int b = 0; b < 32; b++) begin
        if (l1q_wmask[b]) l1_image[{l1q_addr, 5'd0} + 48'(b)] = l1q_wdata[8*b +: 8];
        else if (l1q_wdata[8*b +: 8] !== 8'd0)
          fail($sformatf("write to sector %h carries %h in byte %0d outside its mask", l1q_addr,
                         l1q_wdata[8*b +: 8], b));
      end
      check_write(part, l1q_addr, l1q_wdata, l1q_wmask);
      return;
    end
    entry.tag    = l1q_tag;
    entry.sector = l1q_addr;
    entry.data   = l1_sector(l1q_addr);
    entry.due    = cycle + L1_LATENCY + ((l1_jitter > 0) ? $urandom_range(l1_jitter) : 0);
    if (l1q_tag[8]) begin
      l1_fill_count++;
      index = int'(l1q_tag[7:0]);
      fill_count[index]++;
      base_ok = (fill_bases.size() == 0);
      foreach (fill_bases[k]) if (l1q_addr == fill_bases[k][47:5] + 43'(index / 2)) base_ok = 1'b1;
      if (!base_ok)
        fail($sformatf("descriptor %0d fetched from sector %h, not from the programmed table", index, l1q_addr));
      entry.error = error_fills.exists(index);
    end else begin
      l1_read_count++;
      part = int'(l1q_tag[7:6]);
      if (entry_busy[part][l1q_tag[5:0]])
        fail($sformatf("partition %0d reads sector %h with staging entry %0d, which a read in flight carries", part,
                       l1q_addr, l1q_tag[5:0]));
      entry_busy[part][l1q_tag[5:0]] = 1'b1;
      check_read(part, l1q_addr);
      entry.error = error_sectors.exists(l1q_addr);
    end
    if (entry.error) entry.data = {8{32'hdead_beef}};
    l1_pending.push_back(entry);
  endtask

  // request side, with the valid/ready hold rule
  logic         hold_l1q_valid = 1'b0;
  logic [42:0]  hold_l1q_addr;
  logic [8:0]   hold_l1q_tag;
  logic         hold_l1q_write;

  initial begin
    l1q_ready = 1'b0;
    forever begin
      @(posedge clk_core);
      if (hold_l1q_valid && rst_core_n &&
          (!l1q_valid || l1q_addr != hold_l1q_addr || l1q_tag != hold_l1q_tag || l1q_write != hold_l1q_write))
        fail("l1q request changed before it was accepted");
      hold_l1q_valid = l1q_valid && !l1q_ready;
      hold_l1q_addr  = l1q_addr;
      hold_l1q_tag   = l1q_tag;
      hold_l1q_write = l1q_write;
      // as on the writeback port, requests in a core reset are not taken
      if (l1q_valid && l1q_ready && rst_core_n) accept_request();
      #0.02;
      l1q_ready = !l1q_block && ($urandom_range(99) < l1q_ready_pct);
    end
  end

  // return side, one sector per cycle at most
  initial begin
    int pick;
    l1r_valid = 1'b0;
    l1r_tag   = '0;
    l1r_error = 1'b0;
    l1r_data  = '0;
    forever begin
      @(posedge clk_core);
      if (l1r_valid && l1r_ready) begin
        if (l1r_error) l1_error_count++;
        if (!l1r_tag[8]) begin
          last_capture[l1r_tag[7:6]] = cycle;
          entry_busy[l1r_tag[7:6]][l1r_tag[5:0]] = 1'b0;
        end
        last_return = cycle;
        return_busy = 1'b0;
      end
      #0.02;
      if (!rst_core_n) begin
        l1_pending.delete();
        return_busy = 1'b0;
        l1r_valid   = 1'b0;
        continue;
      end
      if (!return_busy) l1r_valid = 1'b0;
      if (!return_busy && (cycle - last_return >= longint'(l1_return_gap))) begin
        pick = -1;
        foreach (l1_pending[k]) begin
          if (l1_pending[k].due > cycle) continue;
          if (l1_pending[k].tag[8] && hold_fills.exists(int'(l1_pending[k].tag[7:0]))) continue;
          if (pick < 0 || (l1_jitter == 0 && l1_pending[k].due < l1_pending[pick].due)) pick = k;
        end
        if (pick >= 0) begin
          l1r_valid   = 1'b1;
          l1r_tag     = l1_pending[pick].tag;
          l1r_error   = l1_pending[pick].error;
          l1r_data    = l1_pending[pick].data;
          return_busy = 1'b1;
          l1_pending.delete(pick);
        end else begin
          l1r_valid = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  int core_reset_edges = 0;

  // Every transfer in flight at a core reset is dropped. Bytes of a store
  // that was cut short hold whatever reached the L1, so the bench image
  // takes them from the L1 image.
  function automatic void flush_core();
    foreach (req_queue[p]) begin
      foreach (req_queue[p][k]) begin
        if (req_queue[p][k].store) begin
          foreach (req_queue[p][k].allowed[a]) begin
            bench_image[a] = l1_byte(a);
            ambiguous.delete(a);
          end
        end
      end
      req_queue[p].delete();
      wb_queue[p].delete();
      queue_base[p] = next_seq[p];
      reset_alignment(p, next_seq[p]);
      for (int e = 0; e < 64; e++) entry_busy[p][e] = 1'b0;
    end
    op_items_left.delete();
    expected_oob    = 0;
    oob_count_exact = 1'b1;
    l1_error_count  = 0;
  endfunction

  // no port takes a transfer while the logic behind it is in reset; the
  // first edges after the pin falls belong to the reset synchronizer
  initial begin
    forever begin
      @(posedge clk_core);
      if (rst_core_n) core_reset_edges = 0;
      else core_reset_edges++;
      if (core_reset_edges == 5) flush_core();
      if (core_reset_edges > 5) begin
        if (opi_ready) fail("opi_ready high during core reset");
        if (l1r_ready) fail("l1r_ready high during core reset");
        if (l1q_valid) fail("l1q_valid high during core reset");
        if (wb_valid)  fail("wb_valid high during core reset");
      end
    end
  end

  // TDO moves on the falling edge of TCK only
  always @(tdo) begin
    if (tck && trst_n) fail("tdo changed while tck was high");
  end

  // ==========================================================================
  // Idle and state dump
  // ==========================================================================

  function automatic bit traffic_done(input int part);
    foreach (align_seq[part][a]) if (aligned_past(part, a, next_seq[part])) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit traffic_idle();
    if (issuing || issue_queue.size() != 0) return 1'b0;
    if (l1_pending.size() != 0 || l1r_valid || l1q_valid || wb_valid) return 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (wb_queue[p].size() != 0) return 1'b0;
      if (!traffic_done(p)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void dump_state();
    $display("state: issue queue %0d, issuing %0d beat %0d, L1 pending %0d, opi_valid %0d opi_ready %0d",
             issue_queue.size(), issuing, beat_index, l1_pending.size(), opi_valid, opi_ready);
    for (int p = 0; p < 4; p++) begin
      $display("state: partition %0d: %0d writeback items, %0d request items", p, wb_queue[p].size(),
               req_queue[p].size());
      if (wb_queue[p].size() != 0)
        $display("state:   writeback head operation %0d, %0d of %0d beats", wb_queue[p][0].id,
                 wb_queue[p][0].taken_count, wb_queue[p][0].count);
      $display("state:   %0d read alignments, next required reads%s", align_seq[p].size(), next_reads(p));
      foreach (req_queue[p][k]) begin
        if (!req_queue[p][k].store || req_queue[p][k].unwritten == 0) continue;
        $display("state:   store operation %0d: %0d bytes unwritten", req_queue[p][k].id, req_queue[p][k].unwritten);
        break;
      end
    end
  endfunction

  // drain wait, one server process
  int idle_call_limit;
  int idle_asked    = 0;
  int idle_answered = 0;

  task automatic wait_idle(input int limit = 20000);
    idle_call_limit = limit;
    idle_asked++;
    wait (idle_answered == idle_asked);
  endtask

  initial begin
    int     quiet;
    longint start;
    forever begin
      wait (idle_answered != idle_asked);
      quiet = 0;
      start = cycle;
      while (quiet < 8) begin
        @(posedge clk_core);
        if (traffic_idle()) quiet++;
        else quiet = 0;
        if (cycle - start > longint'(idle_call_limit)) begin
          fail($sformatf("traffic did not drain within %0d cycles", idle_call_limit));
          dump_state();
          finish_run();
        end
      end
      for (int p = 0; p < 4; p++) begin
        while (req_queue[p].size() != 0 && item_done(p, req_queue[p][0])) pop_items(p, 1);
      end
      idle_answered++;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic push_op(input lsu_op op);
    issue_queue.push_back(op);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_MODE         = 12'h004;
  localparam logic [11:0] REG_DESC_BASE_LO = 12'h008;
  localparam logic [11:0] REG_DESC_BASE_HI = 12'h00c;
  localparam logic [11:0] REG_INVAL        = 12'h010;
  localparam logic [11:0] REG_STATUS       = 12'h014;
  localparam logic [11:0] REG_ERR_OOB      = 12'h020;
  localparam logic [11:0] REG_ERR_L1       = 12'h024;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;
  end

  // One transfer, run by a single server process so that its timed body
  // is compiled once rather than at every call site.
  bit          ahb_call_write;
  logic [11:0] ahb_call_address;
  logic [31:0] ahb_call_wdata;
  logic [2:0]  ahb_call_size;
  bit          ahb_call_aligned;
  logic [31:0] ahb_call_rdata;
  bit          ahb_call_error;
  int          ahb_call_waits;
  int          ahb_asked    = 0;
  int          ahb_answered = 0;

  // when aligned is 0 the address phase starts at once
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit aligned, output logic [31:0] rdata,
                              output bit error, output int waits);
    ahb_call_write   = write;
    ahb_call_address = address;
    ahb_call_wdata   = wdata;
    ahb_call_size    = size;
    ahb_call_aligned = aligned;
    ahb_asked++;
    wait (ahb_answered == ahb_asked);
    rdata = ahb_call_rdata;
    error = ahb_call_error;
    waits = ahb_call_waits;
  endtask

  initial begin
    bit first_error_cycle;
    forever begin
      wait (ahb_answered != ahb_asked);
      if (ahb_call_aligned) begin
        @(posedge clk_fabric);
        #0.02;
      end
      ahb_hsel       = 1'b1;
      ahb_haddr      = ahb_call_address;
      ahb_htrans     = 2'b10;
      ahb_hwrite     = ahb_call_write;
      ahb_hsize      = ahb_call_size;
      ahb_call_waits = 0;
      do begin
        @(posedge clk_fabric);
        if (!ahb_hreadyout) ahb_call_waits++;
      end while (!ahb_hreadyout);
      #0.02;
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = ahb_call_wdata;
      first_error_cycle = 1'b0;
      forever begin
        @(posedge clk_fabric);
        if (ahb_hreadyout) break;
        ahb_call_waits++;
        first_error_cycle = ahb_hresp;
      end
      ahb_call_rdata = ahb_hrdata;
      ahb_call_error = ahb_hresp;
      if (ahb_call_error && !first_error_cycle)
        fail($sformatf("AHB ERROR at %h without its first cycle", ahb_call_address));
      ahb_answered++;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    ahb_transfer(1'b1, address, value, 3'd2, 1'b1, rdata, error, waits);
    if (error) fail($sformatf("AHB write of %h to %h got ERROR", value, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, 1'b1, value, error, waits);
    if (error) fail($sformatf("AHB read of %h got ERROR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // the core side has taken every register write and invalidation
  task automatic wait_handshakes();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail($sformatf("STATUS busy bits stay set: %h", status));
        return;
      end
    end while (status[2:1] != 2'b00);
    core_cycles(16);
  endtask

  task automatic set_desc_base(input logic [47:0] base);
    reg_write(REG_DESC_BASE_LO, base[31:0]);
    reg_write(REG_DESC_BASE_HI, {16'd0, base[47:32]});
    wait_handshakes();
    desc_base_bench = base;
    fill_bases      = {base};
  endtask

  task automatic set_mode(input bit bound_en, input bit cache_en);
    reg_write(REG_MODE, {30'd0, cache_en, bound_en});
    wait_handshakes();
    bound_en_bench = bound_en;
  endtask

  task automatic invalidate(input bit all, input int index);
    reg_write(REG_INVAL, {all, 23'd0, 8'(index)});
    wait_handshakes();
  endtask

  // error counters against the bench's own counts
  task automatic check_counters();
    logic [31:0] value;
    wait_idle();
    reg_read(REG_ERR_OOB, value);
    if (oob_count_exact && value != 32'(expected_oob))
      fail($sformatf("ERR_OOB reads %0d, expected %0d", value, expected_oob));
    if (!oob_count_exact && value < 32'(expected_oob))
      fail($sformatf("ERR_OOB reads %0d, expected at least %0d", value, expected_oob));
    reg_read(REG_ERR_L1, value);
    if (value != 32'(l1_error_count))
      fail($sformatf("ERR_L1 reads %0d, expected %0d", value, l1_error_count));
  endtask

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  localparam logic [3:0]  IR_IDCODE      = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_BYPASS      = 4'hf;
  localparam logic [31:0] IDCODE_VALUE   = 32'h14c5_31e3;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // one TCK cycle, one server process
  bit tap_call_tms;
  bit tap_call_tdi;
  bit tap_call_tdo;
  int tap_asked    = 0;
  int tap_answered = 0;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tap_call_tms = tms_value;
    tap_call_tdi = tdi_value;
    tap_asked++;
    wait (tap_answered == tap_asked);
    tdo_value = tap_call_tdo;
  endtask

  initial begin
    forever begin
      wait (tap_answered != tap_asked);
      @(negedge tck);
      #1;
      tms = tap_call_tms;
      tdi = tap_call_tdi;
      @(posedge tck);
      tap_call_tdo = tdo;
      tap_answered++;
    end
  end

  task automatic tap_idle(input int count);
    bit unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // IR and DR scans from Run-Test/Idle to Run-Test/Idle, served by one process
  bit          scan_call_ir;
  int          scan_call_length;
  logic [63:0] scan_call_in;
  logic [63:0] scan_call_out;
  int          scan_asked    = 0;
  int          scan_answered = 0;

  task automatic tap_scan(input bit ir, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    scan_call_ir     = ir;
    scan_call_length = length;
    scan_call_in     = data_in;
    scan_asked++;
    wait (scan_answered == scan_asked);
    data_out = scan_call_out;
  endtask

  initial begin
    bit out;
    forever begin
      wait (scan_answered != scan_asked);
      scan_call_out = '0;
      tap_step(1'b1, 1'b0, out);
      if (scan_call_ir) tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      for (int b = 0; b < scan_call_length; b++) begin
        tap_step(b == scan_call_length - 1, scan_call_in[b], out);
        scan_call_out[b] = out;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      scan_answered++;
    end
  end

  task automatic tap_ir_scan(input logic [3:0] ir, output logic [3:0] captured);
    logic [63:0] out;
    tap_scan(1'b1, 4, {60'd0, ir}, out);
    captured = out[3:0];
  endtask

  task automatic tap_dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic tap_instruction(input logic [3:0] ir);
    logic [3:0] captured;
    tap_ir_scan(ir, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [63:0] out;
    tap_dr_scan(32, 64'd0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %s reads %h", when, out[31:0]));
  endtask

  // A scan that leaves Shift through Pause after pause_at bits and comes
  // back through Exit2. With pause_at = 0 it goes from Capture straight to
  // Exit1 and shifts nothing. With end_paused it pauses again after the last
  // bit and reaches Update from Exit2.
  task automatic tap_paused_scan(input bit ir, input int length, input logic [63:0] data_in, input int pause_at,
                                 input bit end_paused, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    if (ir) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (pause_at == 0) begin
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      return;
    end
    tap_step(1'b0, 1'b0, out);
    for (int b = 0; b < length; b++) begin
      tap_step(b == pause_at - 1 || b == length - 1, data_in[b], out);
      data_out[b] = out;
      if (b == pause_at - 1 && b != length - 1) begin
        repeat (3) tap_step(1'b0, 1'b1, out);
        tap_step(1'b1, 1'b1, out);
        tap_step(1'b0, 1'b1, out);
      end
    end
    if (end_paused) begin
      repeat (2) tap_step(1'b0, 1'b1, out);
      tap_step(1'b1, 1'b1, out);
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_expect_bypass(input string when);
    logic [63:0] pattern;
    logic [63:0] out;
    pattern = {$urandom, $urandom};
    tap_dr_scan(33, {31'd0, pattern[32:0]}, out);
    if (out[0] !== 1'b0 || out[32:1] !== pattern[31:0])
      fail($sformatf("BYPASS %s shifted %h for %h", when, out[32:0], pattern[31:0]));
  endtask

  // ==========================================================================
  // BIST access
  // ==========================================================================

  // Macro instances in BIST_STATUS order. This table is the one place that
  // names the design's hierarchy; it only aims the macro models' fault.
  function automatic string macro_instance(input int group, input int macro);
    if (group == 0) begin
      if (macro == 0) return "lsu_tb.dut.u_desc.u_ram.u_macro";
      return $sformatf("lsu_tb.dut.u_sbuf.g_macro[%0d].u_mem.u_macro", macro - 1);
    end
    if (macro == 4) return $sformatf("lsu_tb.dut.u_part%0d.u_pending.u_macro", group - 1);
    return $sformatf("lsu_tb.dut.u_part%0d.g_staging[%0d].u_staging.u_macro", group - 1, macro);
  endfunction

  function automatic void inject_fault(input int group, input int macro, input int address,
                                       input int bit_index, input bit value);
    lsu_fault_pkg::fault_path   = macro_instance(group, macro);
    lsu_fault_pkg::fault_addr   = address;
    lsu_fault_pkg::fault_bit    = bit_index;
    lsu_fault_pkg::fault_value  = value;
    lsu_fault_pkg::fault_enable = 1'b1;
  endfunction

  function automatic void clear_fault();
    lsu_fault_pkg::fault_enable = 1'b0;
  endfunction

  task automatic bist_control(input logic [4:0] mask, input bit start, input int group_select);
    logic [63:0] out;
    tap_instruction(IR_BIST_CTRL);
    tap_dr_scan(9, {55'd0, 3'(group_select), start, mask}, out);
  endtask

  task automatic bist_poll(output logic [51:0] status);
    logic [63:0] out;
    tap_instruction(IR_BIST_STATUS);
    tap_dr_scan(52, 64'd0, out);
    status = out[51:0];
  endtask

  // The core takes mask and select only at a rising start, so a run and a
  // status read each shift start 0 and then start 1.
  task automatic bist_start(input logic [4:0] mask, input int first_group);
    bist_control(mask, 1'b0, first_group);
    bist_control(mask, 1'b1, first_group);
  endtask

  task automatic bist_read(input int group, output logic [51:0] status);
    bist_start(5'b00000, group);
    bist_poll(status);
  endtask

  // every macro of the group done; the faulty one, if any, failed at its address
  function automatic void group_findings(input int group, input logic [51:0] status, input int bad_macro,
                                         input int bad_address, input string when, input bit running,
                                         output string findings[$]);
    /* verilator no_inline_task */
    findings.delete();
    for (int m = 0; m < 5; m++) begin
      if (!status[10*m+9]) findings.push_back($sformatf("BIST %s: group %0d macro %0d not done", when, group, m));
      if (m == bad_macro) begin
        if (status[10*m+8])
          findings.push_back($sformatf("BIST %s: group %0d macro %0d passed over its fault", when, group, m));
        if (int'(status[10*m +: 8]) != bad_address)
          findings.push_back($sformatf("BIST %s: group %0d macro %0d reports address %0d, expected %0d", when,
                                       group, m, status[10*m +: 8], bad_address));
      end else if (!status[10*m+8]) begin
        findings.push_back($sformatf("BIST %s: group %0d macro %0d failed at %0d", when, group, m,
                                     status[10*m +: 8]));
      end
    end
    if (!status[50]) findings.push_back($sformatf("BIST %s: group %0d not marked done", when, group));
    if (status[51] != running)
      findings.push_back($sformatf("BIST %s: running bit %0d, expected %0d", when, status[51], running));
  endfunction

  function automatic void check_group(input int group, input logic [51:0] status, input int bad_macro,
                                      input int bad_address, input string when, input bit running = 1'b0);
    string findings[$];
    group_findings(group, status, bad_macro, bad_address, when, running, findings);
    foreach (findings[k]) fail(findings[k]);
  endfunction

  // length of the last stretch with opi_ready low outside a core reset,
  // which on an idle unit is the BIST run
  longint blocked_from   = -1;
  longint blocked_cycles = 0;

  initial begin
    forever begin
      @(posedge clk_core);
      if (!rst_core_n || opi_ready) begin
        if (rst_core_n && blocked_from >= 0) blocked_cycles = cycle - blocked_from;
        blocked_from = -1;
      end else if (blocked_from < 0) begin
        blocked_from = cycle;
      end
    end
  end

  task automatic bist_wait(input int limit_us);
    logic [51:0] status;
    realtime     stop;
    stop = $realtime + real'(limit_us) * 1000.0;
    do begin
      bist_poll(status);
      if ($realtime > stop) begin
        fail($sformatf("BIST still running after %0d us", limit_us));
        return;
      end
    end while (status[51]);
  endtask

  // ==========================================================================
  // Run start
  // ==========================================================================

  task automatic start_run();
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n       = 1'b0;
    scan_in      = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    tck_run      = 1'b1;
    for (int p = 0; p < 4; p++) last_capture[p] = 0;
    for (int i = 0; i < 256; i++) fill_count[i] = 0;
    core_cycles(40);
    #0.02;
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    trst_n       = 1'b1;
    wait_opi_ready(2000);
    set_desc_base(TABLE_A);
    tap_reset();
  endtask

  task automatic wait_opi_ready(input int limit);
    int waited;
    waited = 0;
    while (!opi_ready) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("opi_ready stays low for %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  localparam logic [47:0] BUFFER_LOAD  = 48'h0000_4000_0000;
  localparam logic [47:0] BUFFER_STORE = 48'h0000_5000_0000;
  localparam logic [47:0] BUFFER_MIXED = 48'h0000_6000_0000;
  localparam logic [47:0] BUFFER_CASES = 48'h0000_7000_0000;
  localparam logic [47:0] BUFFER_SECTORS = 48'h0000_5004_0000;
  localparam int          REGION       = 8192;

  function automatic logic [31:0] random_float();
    /* verilator no_inline_task */
    case ($urandom_range(11))
      0:       return 32'h0000_0000;
      1:       return 32'h8000_0000;
      2:       return 32'h3f80_0000;
      3:       return 32'h3f00_0000;
      4:       return 32'hbf80_0000;
      5:       return 32'h7fc0_0001;
      6:       return 32'h7f80_0000;
      7:       return 32'hff80_0000;
      8:       return 32'(23'($urandom));
      9:       return $urandom;
      default: return {1'($urandom_range(3) == 0), 8'($urandom_range(130, 110)), 23'($urandom)};
    endcase
  endfunction

  function automatic int valid_dfmt();
    /* verilator no_inline_task */
    return $urandom_range(10, 1);
  endfunction

  function automatic logic [11:0] random_select();
    /* verilator no_inline_task */
    logic [11:0] select;
    for (int j = 0; j < 4; j++) select[3*j +: 3] = 3'($urandom);
    return select;
  endfunction

  // Lane value that keeps an element of partition part inside bytes
  // part x REGION to (part + 1) x REGION - 16 of its buffer, so that no two
  // partitions ever touch one byte.
  function automatic logic [31:0] region_value(input int part, input int stride, input bit idxen);
    /* verilator no_inline_task */
    int first;
    int span;
    if (!idxen) return 32'(part * REGION + $urandom_range(REGION - 64));
    first = (part * REGION + stride - 1) / stride;
    span  = (REGION - 64) / stride;
    return 32'(first + $urandom_range(span - 1));
  endfunction

  function automatic lsu_op region_op(input bit store, input int desc_index, input logic [47:0] buffer,
                                      input int dfmt);
    lsu_op op;
    op = new_op(store, desc_index);
    region_shape(op, buffer, dfmt);
    return op;
  endfunction

  function automatic void region_shape(input lsu_op op, input logic [47:0] buffer, input int dfmt);
    /* verilator no_inline_task */
    int    stride;
    case ($urandom_range(3))
      0:       stride = element_bytes(4'(dfmt));
      1:       stride = 32;
      2:       stride = 36;
      default: stride = $urandom_range(64, 1);
    endcase
    op.use_desc = 1'b1;
    op.desc     = make_desc(buffer, stride, 32'(3 * REGION / stride + $urandom_range(REGION / stride)), dfmt,
                            $urandom_range(7), random_select());
    op.idxen    = 1'($urandom);
    op.offset   = 12'($urandom_range(31));
    op.mask     = ($urandom_range(3) == 0) ? $urandom : 32'hffff_ffff;
    if (!op.idxen) op.desc.num_records = 32'(3 * REGION + $urandom_range(REGION));
    for (int l = 0; l < 32; l++) begin
      op.value[l] = region_value(l / 8, stride, op.idxen);
      for (int c = 0; c < 4; c++) op.data[c][l] = random_float();
    end
  endfunction

  // the table entry that a region operation names, written before it issues
  function automatic void install_op_desc(input lsu_op op);
    put_desc(desc_base_bench, op.desc_index, op.desc);
  endfunction

  function automatic lsu_op unit_load(input int desc_index, input int wave, input int dst);
    lsu_op op;
    op = new_op(1'b0, desc_index);
    unit_shape(op, wave, dst);
    return op;
  endfunction

  function automatic void unit_shape(input lsu_op op, input int wave, input int dst);
    /* verilator no_inline_task */
    op.dst = 8'(dst);
    for (int l = 0; l < 32; l++) op.value[l] = 32'(32 * wave + l);
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic load_stream(input int desc_index, input int waves, input int beats, input string figure);
    longint reads_before;
    longint first_done;
    longint last_done;
    int     first_id;
    int     warm;
    real    rate;
    lsu_op  op;
    reads_before = l1_read_count;
    first_id     = next_op_id;
    for (int w = 0; w < waves; w++) begin
      op = unit_load(desc_index, w, (w * beats) % 256);
      push_op(op);
    end
    wait_idle();
    warm       = waves / 4;
    first_done = op_done_cycle[first_id + warm];
    last_done  = op_done_cycle[first_id + waves - 1];
    rate       = real'(last_done - first_done) / real'(waves - 1 - warm);
    $display("FIGURE %s %0.2f", figure, rate);
    if (l1_read_count - reads_before != longint'(waves * beats))
      fail($sformatf("%s: %0d L1 reads for %0d waves, expected %0d", figure, l1_read_count - reads_before,
                     waves, waves * beats));
  endtask

  task automatic test_workload();
    lsu_op  op;
    longint writes_before;
    int     first_id;
    longint start_cycle;

    put_desc(TABLE_A, 1, make_desc(BUFFER_LOAD, 4, 32'h0010_0000, 4, 2, SEL_XYZW));
    put_desc(TABLE_A, 2, make_desc(BUFFER_LOAD, 8, 32'h0010_0000, 7, 2, SEL_XYZW));
    put_desc(TABLE_A, 3, make_desc(BUFFER_LOAD, 16, 32'h0010_0000, 10, 4, SEL_XYZW));
    put_desc(TABLE_A, 4, make_desc(BUFFER_STORE, 4, 32'h0010_0000, 6, 0, SEL_XYZW));

    // warm the descriptor cache
    for (int d = 1; d <= 4; d++) push_op(unit_load(d, 4000, 0));
    wait_idle();

    // sustained unit-stride loads; every aligned wave reads each sector once
    load_stream(1, 64, 4, "load_b32_cycles_per_wave");
    load_stream(2, 48, 8, "load_b64_cycles_per_wave");
    load_stream(3, 32, 16, "load_b128_cycles_per_wave");

    // 17 loads to distinct registers issue back to back without a stall
    first_id = next_op_id;
    for (int k = 0; k < 17; k++) push_op(unit_load(1, 200 + k, 15 * k));
    wait_idle();
    if (op_accept_cycle[first_id + 16] - op_accept_cycle[first_id] > 16 * 4 + 4)
      fail($sformatf("17 back-to-back loads took %0d cycles to issue",
                     op_accept_cycle[first_id + 16] - op_accept_cycle[first_id]));

    // FP32 to RGBA8 store stream, the power window
    writes_before = l1_write_count;
    start_cycle   = cycle;
    $display("FIGURE store_window_start_ns %0.1f", $realtime);
    for (int w = 0; w < 48; w++) begin
      op = new_op(1'b1, 4);
      for (int l = 0; l < 32; l++) begin
        op.value[l] = 32'(32 * w + l);
        for (int c = 0; c < 4; c++) op.data[c][l] = {2'b00, 6'($urandom_range(62, 56)), 24'($urandom)};
      end
      push_op(op);
    end
    wait_idle();
    $display("FIGURE store_window_end_ns %0.1f", $realtime);
    $display("FIGURE store_cycles_per_wave %0.2f", real'(cycle - start_cycle) / 48.0);
    if (l1_write_count - writes_before != 48 * 4)
      fail($sformatf("store stream made %0d writes for 48 waves, expected 192", l1_write_count - writes_before));
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic test_latency();
    int latency_descs [4] = '{1, 2, 3, 5};
    put_desc(TABLE_A, 1, make_desc(BUFFER_LOAD, 4, 32'h0010_0000, 4, 2, SEL_XYZW));
    put_desc(TABLE_A, 2, make_desc(BUFFER_LOAD, 8, 32'h0010_0000, 7, 2, SEL_XYZW));
    put_desc(TABLE_A, 3, make_desc(BUFFER_LOAD, 16, 32'h0010_0000, 10, 4, SEL_XYZW));
    put_desc(TABLE_A, 5, make_desc(BUFFER_LOAD, 4, 32'h0010_0000, 6, 0, {3'd7, 3'd6, 3'd5, 3'd4}));
    for (int d = 1; d <= 5; d++) push_op(unit_load(d, 100, 0));
    wait_idle();

    // returns spaced so that no two sectors meet in a partition
    l1_return_gap = 30;
    latency_mode  = 1'b1;
    for (int r = 0; r < 2; r++) begin
      foreach (latency_descs[k]) begin
        push_op(unit_load(latency_descs[k], 10 + r, 40 + 4 * k));
        wait_idle();
      end
    end
    latency_mode  = 1'b0;
    l1_return_gap = 0;
    if (latency_count == 0) fail("no latency measured");
    $display("FIGURE load_latency_cycles %0d", latency_worst);
  endtask

  // ==========================================================================
  // Test: formats (reference vectors)
  // ==========================================================================

  function automatic string next_case_line(input int file, output bit done);
    /* verilator no_inline_task */
    string line;
    done = 1'b0;
    forever begin
      if ($feof(file)) begin
        done = 1'b1;
        return "";
      end
      line = "";
      void'($fgets(line, file));
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r" ||
                                line[line.len()-1] == " "))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      return line;
    end
  endfunction

  task automatic test_formats();
    int           file;
    int           fields;
    int           lines;
    int           slot;
    bit           done;
    string        line;
    logic [3:0]   dfmt;
    logic [2:0]   nfmt;
    logic [11:0]  select;
    logic [127:0] element;
    logic [31:0]  out [4];
    logic [31:0]  in  [4];
    logic [31:0]  value;
    logic [127:0] components;
    logic [127:0] packed_element;
    logic [19:0]  key;
    logic [127:0] elements [logic [19:0]][$];
    logic [127:0] store_in [logic [19:0]][$];
    lsu_op        op;
    int           fills_before;
    int           ops_before;

    // every operation fetches its descriptor, so tables can change freely
    set_mode(1'b1, 1'b0);

    // load vectors
    file = $fopen({cases_dir, "/load_convert.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", cases_dir, "/load_convert.txt"});
      return;
    end
    lines = 0;
    forever begin
      line = next_case_line(file, done);
      if (done) break;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", dfmt, nfmt, select, element, out[0], out[1], out[2],
                       out[3]);
      if (fields != 8) begin
        fail({"unparsed line in load_convert.txt: ", line});
        continue;
      end
      lines++;
      for (int j = 0; j < 4; j++) begin
        value = (j < component_count(dfmt)) ? select_component(element, dfmt, nfmt, select[3*j +: 3]) : 32'd0;
        if (value !== out[j])
          fail($sformatf("bench and model disagree on load case %s: component %0d %h", line, j, value));
      end
      key = {dfmt, 1'b0, nfmt, select};
      elements[key].push_back(element);
    end
    $fclose(file);
    if (lines == 0) fail("load_convert.txt holds no case");
    $display("formats: %0d load cases", lines);

    fills_before = l1_fill_count;
    ops_before   = next_op_id;
    slot = 0;
    foreach (elements[k]) begin
      while (elements[k].size() > 0) begin
        dfmt = k[19:16];
        op   = new_op(1'b0, 16 + slot);
        op.mask = '0;
        for (int l = 0; l < 32 && elements[k].size() > 0; l++) begin
          element = elements[k].pop_front();
          preload_bytes(BUFFER_CASES + 48'(512 * slot + 16 * l), element, element_bytes(dfmt));
          op.mask[l] = 1'b1;
        end
        put_desc(TABLE_A, 16 + slot, make_desc(BUFFER_CASES + 48'(512 * slot), 16, 32, dfmt, k[14:12], k[11:0]));
        push_op(op);
        slot++;
        if (slot == 200) begin
          wait_idle();
          slot = 0;
        end
      end
    end
    wait_idle();
    if (l1_fill_count - fills_before != next_op_id - ops_before)
      fail($sformatf("%0d descriptor fetches for %0d operations with the cache off", l1_fill_count - fills_before,
                     next_op_id - ops_before));

    // store vectors
    file = $fopen({cases_dir, "/store_convert.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", cases_dir, "/store_convert.txt"});
      return;
    end
    lines = 0;
    forever begin
      line = next_case_line(file, done);
      if (done) break;
      fields = $sscanf(line, "%h %h %h %h %h %h %h", dfmt, nfmt, in[0], in[1], in[2], in[3], element);
      if (fields != 7) begin
        fail({"unparsed line in store_convert.txt: ", line});
        continue;
      end
      lines++;
      components = {in[3], in[2], in[1], in[0]};
      packed_element = pack_element(components, dfmt, nfmt);
      for (int b = 0; b < element_bytes(dfmt); b++) begin
        if (packed_element[8*b +: 8] !== element[8*b +: 8]) begin
          fail($sformatf("bench and model disagree on store case %s: element %h", line, packed_element));
          break;
        end
      end
      key = {dfmt, 1'b0, nfmt, 12'd0};
      store_in[key].push_back(components);
    end
    $fclose(file);
    if (lines == 0) fail("store_convert.txt holds no case");
    $display("formats: %0d store cases", lines);

    slot = 0;
    foreach (store_in[k]) begin
      while (store_in[k].size() > 0) begin
        dfmt = k[19:16];
        op   = new_op(1'b1, 16 + slot);
        op.mask = '0;
        for (int l = 0; l < 32 && store_in[k].size() > 0; l++) begin
          components = store_in[k].pop_front();
          for (int c = 0; c < 4; c++) op.data[c][l] = components[32*c +: 32];
          op.mask[l] = 1'b1;
        end
        put_desc(TABLE_A, 16 + slot, make_desc(BUFFER_CASES + 48'(512 * slot), 16, 32, dfmt, k[14:12], SEL_XYZW));
        push_op(op);
        slot++;
        if (slot == 200) begin
          wait_idle();
          slot = 0;
        end
      end
    end
    wait_idle();
    check_counters();
  endtask

  // ==========================================================================
  // Test: gather (addressing, bounds, straddles, strides)
  // ==========================================================================

  task automatic test_gather();
    int           file;
    int           fields;
    int           lines;
    int           slot;
    bit           done;
    string        line;
    logic [47:0]  base;
    logic [13:0]  stride;
    logic [31:0]  records;
    logic         idxen;
    logic [11:0]  offset;
    logic         bound_en;
    logic [3:0]   dfmt;
    logic [31:0]  value;
    logic [47:0]  address;
    logic [3:0]   oob;
    logic [47:0]  got_address;
    logic [3:0]   got_oob;
    desc_t        desc;
    lsu_op        op;
    lsu_op        cases [2][$];
    int           dfmts [6] = '{2, 4, 5, 7, 9, 10};
    int           strides [2] = '{32, 36};
    longint       reads_before;
    int           first_id;
    real          rate;

    // address vectors, one lane each, bound checking off and on
    file = $fopen({cases_dir, "/address.txt"}, "r");
    if (file == 0) fail({"cannot open ", cases_dir, "/address.txt"});
    lines = 0;
    while (file != 0) begin
      line = next_case_line(file, done);
      if (done) break;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h", base, stride, records, idxen, offset, bound_en, dfmt,
                       value, address, oob);
      if (fields != 10) begin
        fail({"unparsed line in address.txt: ", line});
        continue;
      end
      desc = make_desc(base, int'(stride), records, int'(dfmt), 2, SEL_XYZW);
      lane_address(desc, idxen, offset, value, bound_en, got_address, got_oob);
      if (got_address !== address || got_oob !== oob)
        fail($sformatf("bench and model disagree on address case %s: %h %h", line, got_address, got_oob));
      op = new_op(1'b0, 0);
      op.mask     = 32'd1 << (lines % 32);
      op.idxen    = idxen;
      op.offset   = offset;
      op.value[lines % 32] = value;
      op.use_desc = 1'b1;
      op.desc     = desc;
      cases[bound_en].push_back(op);
      lines++;
    end
    if (file != 0) $fclose(file);
    $display("gather: %0d address cases", lines);

    set_mode(1'b0, 1'b0);
    for (int b = 0; b < 2; b++) begin
      if (b == 1) set_mode(1'b1, 1'b0);
      slot = 0;
      foreach (cases[b][k]) begin
        cases[b][k].desc_index = 8'(16 + slot);
        install_op_desc(cases[b][k]);
        push_op(cases[b][k]);
        slot++;
        if (slot == 200) begin
          wait_idle();
          slot = 0;
        end
      end
      wait_idle();
    end

    // elements that straddle at sector offsets 28 to 31
    set_mode(1'b1, 1'b1);
    foreach (dfmts[f]) begin
      op = new_op(1'b0, 32 + f);
      op.idxen = 1'b0;
      for (int l = 0; l < 32; l++) op.value[l] = 32'(64 * l + 28 + (l % 4));
      put_desc(TABLE_A, 32 + f, make_desc(BUFFER_LOAD, 4, 32'h0001_0000, dfmts[f], $urandom_range(4),
                                          random_select()));
      push_op(op);
    end
    wait_idle();

    // elements that cross the record end after dword 0
    put_desc(TABLE_A, 38, make_desc(BUFFER_LOAD, 8, 32'd4096, 8, 2, {3'd7, 3'd1, 3'd1, 3'd4}));
    op = new_op(1'b0, 38);
    op.idxen = 1'b0;
    for (int l = 0; l < 32; l++) op.value[l] = 32'(4088 + l % 8);
    push_op(op);
    wait_idle();

    // strides of 32 and 36 bytes, 32-bit and 128-bit elements
    foreach (strides[s]) begin
      put_desc(TABLE_A, 40 + s, make_desc(BUFFER_LOAD, strides[s], 32'h0001_0000, 4, 2, SEL_XYZW));
      put_desc(TABLE_A, 42 + s, make_desc(BUFFER_LOAD, strides[s], 32'h0001_0000, 10, 2, SEL_XYZW));
      for (int w = 0; w < 4; w++) begin
        push_op(unit_load(40 + s, w, 8 * w));
        push_op(unit_load(42 + s, w, 8 * w + 4));
      end
    end
    wait_idle();

    // dword 1 in the second sector of its slot's straddle: two reads per lane
    put_desc(TABLE_A, 39, make_desc(BUFFER_LOAD, 4, 32'h0001_0000, 7, 2, SEL_XYZW));
    push_op(unit_load(39, 0, 0));
    wait_idle();
    reads_before = l1_read_count;
    for (int w = 0; w < 2; w++) begin
      op = new_op(1'b0, 39);
      op.idxen = 1'b0;
      for (int l = 0; l < 32; l++) op.value[l] = 32'(2048 * w + 64 * l + 30);
      push_op(op);
    end
    wait_idle();
    if (l1_read_count - reads_before != 128)
      fail($sformatf("straddling 64-bit lanes made %0d L1 reads, expected 128", l1_read_count - reads_before));

    // 128-bit at a stride of 32 bytes: every row has a macro conflict and takes
    // two extraction cycles, so 16 rows and 32 returns make 32 cycles per wave;
    // offsets 0 and 16 put the conflicts in macros 0 and 1, then 2 and 3
    reads_before = l1_read_count;
    first_id     = next_op_id;
    for (int w = 0; w < 24; w++) begin
      op = unit_load(42, 8 + w, (8 * w) % 256);
      op.offset = 12'(16 * (w % 2));
      push_op(op);
    end
    wait_idle();
    rate = real'(op_done_cycle[first_id + 23] - op_done_cycle[first_id + 7]) / 16.0;
    $display("gather: conflict stream %0.2f cycles per wave", rate);
    if (l1_read_count - reads_before != 24 * 32)
      fail($sformatf("conflict stream made %0d L1 reads, expected %0d", l1_read_count - reads_before, 24 * 32));
    if (rate > 33.0) fail($sformatf("conflict stream took %0.2f cycles per wave, expected 32", rate));

    // random gathers with out-of-bounds and masked lanes, both index modes
    for (int b = 0; b < 2; b++) begin
      set_mode(b == 0, 1'b0);
      for (int k = 0; k < 120; k++) begin
        op = region_op(1'b0, 64 + (k % 64), BUFFER_MIXED, valid_dfmt());
        if (k % 16 == 0) op.mask = '0;
        op.offset = 12'($urandom);
        if (k % 64 == 0) wait_idle();
        install_op_desc(op);
        push_op(op);
      end
      wait_idle();
    end
    set_mode(1'b1, 1'b1);

    // invalid data formats make every dword out of bounds and write nothing back
    put_desc(TABLE_A, 50, make_desc(BUFFER_LOAD, 4, 32'h0001_0000, 0, 2, SEL_XYZW));
    put_desc(TABLE_A, 51, make_desc(BUFFER_LOAD, 4, 32'h0001_0000, 13, 2, SEL_XYZW));
    push_op(unit_load(50, 0, 0));
    push_op(unit_load(51, 0, 0));
    push_op(unit_load(40, 0, 0));
    wait_idle();
    check_counters();
  endtask

  // ==========================================================================
  // Test: stores
  // ==========================================================================

  // distinct sectors that the active dwords of each partition touch, summed
  function automatic int store_sectors(input lsu_op op);
    desc_t       desc;
    logic [47:0] address;
    logic [47:0] first;
    logic [47:0] last;
    logic [3:0]  oob;
    bit          seen [logic [42:0]];
    int          size;
    int          lane;
    int          count;
    desc  = op_desc(op);
    size  = element_bytes(desc.dfmt);
    count = 0;
    for (int p = 0; p < 4; p++) begin
      seen.delete();
      for (int i = 0; i < 8; i++) begin
        lane = 8 * p + i;
        if (!op.mask[lane]) continue;
        lane_address(desc, op.idxen, op.offset, op.value[lane], bound_en_bench, address, oob);
        for (int d = 0; d < dword_count(desc.dfmt); d++) begin
          if (oob[d]) continue;
          first = address + 48'(4 * d);
          last  = first + 48'(((size - 4 * d > 4) ? 4 : size - 4 * d) - 1);
          seen[first[47:5]] = 1'b1;
          seen[last[47:5]]  = 1'b1;
        end
      end
      count += seen.size();
    end
    return count;
  endfunction

  // A store of 32 lanes at a constant byte stride, UINT, in offset mode,
  // must make exactly one write per sector that each partition touches.
  task automatic store_stride(input int index, input int dfmt, input int stride, input int start);
    lsu_op  op;
    longint writes_before;
    int     expected;
    op = new_op(1'b1, index);
    op.use_desc = 1'b1;
    op.desc     = make_desc(BUFFER_SECTORS, 4, 32'h0100_0000, dfmt, 2, SEL_XYZW);
    op.idxen    = 1'b0;
    for (int l = 0; l < 32; l++) op.value[l] = 32'(start + stride * l);
    install_op_desc(op);
    expected      = store_sectors(op);
    writes_before = l1_write_count;
    push_op(op);
    wait_idle();
    if (l1_write_count - writes_before != longint'(expected))
      fail($sformatf("store of format %0d at stride %0d from byte %0d: %0d writes, expected %0d", dfmt, stride, start,
                     l1_write_count - writes_before, expected));
  endtask

  task automatic test_stores();
    lsu_op op;
    int    first_id;

    put_desc(TABLE_A, 1, make_desc(BUFFER_STORE, 4, 32'h0010_0000, 4, 2, SEL_XYZW));
    put_desc(TABLE_A, 2, make_desc(BUFFER_STORE, 16, 32'h0010_0000, 10, 4, SEL_XYZW));
    put_desc(TABLE_A, 3, make_desc(BUFFER_STORE + 48'h10_0000, 4, 32'h0010_0000, 6, 0, SEL_XYZW));

    // load, store, load on one address, back to back
    for (int r = 0; r < 4; r++) begin
      push_op(unit_load(1 + r % 3, r, 8 * r));
      op = new_op(1'b1, 1 + r % 3);
      for (int l = 0; l < 32; l++) op.value[l] = 32'(32 * r + l);
      push_op(op);
      push_op(unit_load(1 + r % 3, r, 8 * r + 4));
    end
    wait_idle();

    // two lanes of one store on one byte, within and across partitions
    op = new_op(1'b1, 1);
    op.value[1]  = op.value[0];
    op.value[20] = op.value[3];
    push_op(op);
    wait_idle();

    // every format, straddles, strides, out-of-bounds and masked lanes
    for (int b = 0; b < 2; b++) begin
      set_mode(b == 0, 1'b1);
      for (int k = 0; k < 100; k++) begin
        if (k % 50 == 0) wait_idle();
        op = region_op(1'b1, 64 + (k % 50), BUFFER_MIXED, valid_dfmt());
        install_op_desc(op);
        invalidate(1'b0, op.desc_index);
        push_op(op);
      end
      wait_idle();
      // read the buffer back through the cache-off path
      for (int k = 0; k < 16; k++) begin
        op = new_op(1'b0, 120);
        op.idxen = 1'b0;
        for (int l = 0; l < 32; l++) op.value[l] = 32'((l / 8) * REGION + 16 * $urandom_range(REGION / 16 - 4));
        op.use_desc = 1'b1;
        op.desc = make_desc(BUFFER_MIXED, 4, 32'h0100_0000, 10, 2, SEL_XYZW);
        install_op_desc(op);
        invalidate(1'b0, 120);
        push_op(op);
        wait_idle();
      end
    end

    // the L1 stalls with stores in flight and loads queued behind them
    set_mode(1'b1, 1'b1);
    l1q_block = 1'b1;
    first_id  = next_op_id;
    for (int s = 0; s < 2; s++) begin
      op = new_op(1'b1, 2);
      for (int l = 0; l < 32; l++) op.value[l] = 32'(64 * s + l);
      push_op(op);
    end
    for (int k = 0; k < 12; k++) push_op(unit_load(2, k, 4 * k));
    for (int s = 0; s < 2; s++) begin
      op = new_op(1'b1, 3);
      for (int l = 0; l < 32; l++) op.value[l] = 32'(128 + 32 * s + l);
      push_op(op);
    end
    core_cycles(400);
    l1q_block = 1'b0;
    wait_idle(4000);

    // one write per sector: each element in a sector of its own, then unit
    // stride, then other strides with straddles, overlaps and descending lanes
    store_stride(130, 7, 32, 4096);
    store_stride(131, 9, 32, 4096);
    store_stride(132, 10, 32, 4096);
    store_stride(133, 9, 12, 0);
    store_stride(134, 10, 0, 8200);
    store_stride(135, 9, 8, 20);
    store_stride(136, 7, 24, 4);
    store_stride(137, 10, 36, 12);
    store_stride(138, 7, 64, 28);
    store_stride(139, 9, -12, 8192);
    store_stride(140, 10, -36, 8212);
    check_counters();
  endtask

  // ==========================================================================
  // Test: races (returns out of order, L1 errors, descriptor races)
  // ==========================================================================

  // snapshot against a busy descriptor unit
  bit stall_timer   = 1'b0;
  bit stall_expired = 1'b0;

  function automatic void release_stalls();
    hold_fills.delete();
    wb_block  = 1'b0;
    l1q_block = 1'b0;
  endfunction

  task automatic snapshot_clears(input string when);
    logic [31:0] status;
    for (int polls = 0; polls < 16; polls++) begin
      reg_read(REG_STATUS, status);
      if (!status[1]) return;
    end
    fail($sformatf("%s: SNAPSHOT_BUSY still set after 16 STATUS reads", when));
  endtask

  // Write, poll STATUS and write MODE again while the descriptor unit is held
  // up. A second write still waiting after 300 cycles releases the stall, so
  // that the run goes on.
  task automatic snapshot_in_stall(input logic [11:0] address, input logic [31:0] first, input logic [31:0] mode,
                                   input string when);
    logic [31:0] value;
    bit          error;
    int          waits;

    reg_write(address, first);
    snapshot_clears(when);
    stall_timer   = 1'b1;
    stall_expired = 1'b0;
    fork
      begin
        for (int c = 0; c < 300 && stall_timer; c++) @(posedge clk_core);
        if (stall_timer) begin
          stall_expired = 1'b1;
          release_stalls();
        end
      end
    join_none
    ahb_transfer(1'b1, REG_MODE, mode, 3'd2, 1'b1, value, error, waits);
    stall_timer = 1'b0;
    if (error || waits > 8 || stall_expired)
      fail($sformatf("%s: second MODE write took %0d wait states, error %0d, expected at most 8", when, waits, error));
    snapshot_clears(when);
    release_stalls();
    wait_idle();
  endtask

  // lane 31 out of bounds under BOUND_EN
  function automatic lsu_op bound_load(input int index);
    lsu_op op;
    op = new_op(1'b0, index);
    op.idxen = 1'b0;
    for (int l = 0; l < 32; l++) op.value[l] = 32'(4 * l);
    return op;
  endfunction

  // the load must fetch its descriptor once, because no valid entry holds it
  task automatic expect_fetch(input lsu_op op, input string message);
    int fills;
    fills = fill_count[op.desc_index];
    push_op(op);
    wait_idle();
    if (fill_count[op.desc_index] != fills + 1) fail(message);
  endtask

  task automatic wait_fill(input int index, input int fills);
    for (int c = 0; c < 400 && fill_count[index] == fills; c++) @(posedge clk_core);
    if (fill_count[index] == fills) fail($sformatf("descriptor %0d not fetched", index));
  endtask

  // Lookup with MODE 3, then MODE 0 and MODE 2 while the miss is held up.
  // The load keeps BOUND_EN 1 of its lookup, and its fill, outstanding while
  // DCACHE_EN was 0, must not be installed.
  task automatic held_miss(input int index, input bit at_port);
    int    fills;
    string when;
    if (at_port) when = $sformatf("descriptor %0d fill request held at the L1 port", index);
    else when = $sformatf("descriptor %0d fill answer held by the L1", index);
    put_desc(TABLE_A, index, make_desc(BUFFER_LOAD, 4, 32'd124, 4, 2, SEL_XYZW));
    fills = fill_count[index];
    if (at_port) l1q_block = 1'b1;
    else hold_fills[index] = 1'b1;
    push_op(bound_load(index));
    if (at_port) core_cycles(60);
    else wait_fill(index, fills);
    snapshot_in_stall(REG_MODE, 32'd0, 32'd2, when);
    bound_en_bench = 1'b0;
    expect_fetch(bound_load(index), $sformatf("%s: the fill was installed although DCACHE_EN was 0 before it returned",
                                              when));
    set_mode(1'b1, 1'b1);
  endtask

  task automatic snapshot_while_busy();
    logic [47:0] table_new;
    int          fills;
    int          low_run;

    held_miss(11, 1'b0);
    held_miss(13, 1'b1);

    // a changed DESC_BASE keeps the held fill from being installed
    table_new = TABLE_A + 48'h2000;
    put_desc(TABLE_A, 12, make_desc(BUFFER_LOAD, 4, 32'h0010_0000, 4, 2, SEL_XYZW));
    put_desc(table_new, 12, make_desc(BUFFER_LOAD + 48'h4000, 8, 32'h0010_0000, 7, 2, SEL_XYZW));
    fills = fill_count[12];
    hold_fills[12] = 1'b1;
    push_op(unit_load(12, 1, 0));
    wait_fill(12, fills);
    snapshot_in_stall(REG_DESC_BASE_LO, table_new[31:0], 32'd3, "descriptor 12 fill held across a DESC_BASE write");
    desc_base_bench = table_new;
    fill_bases      = {table_new};
    expect_fetch(unit_load(12, 2, 8), "descriptor 12 installed from the table before a DESC_BASE write");
    set_desc_base(TABLE_A);

    // forty loads behind a held writeback port, MODE toggling DCACHE_EN
    wb_block = 1'b1;
    for (int k = 0; k < 40; k++) push_op(unit_load(1, 100 + k, 4 * k));
    low_run = 0;
    for (int c = 0; c < 3000 && low_run < 200; c++) begin
      @(posedge clk_core);
      low_run = opi_ready ? 0 : low_run + 1;
    end
    if (low_run < 200) fail("forty loads behind a held writeback port did not stall issue");
    snapshot_in_stall(REG_MODE, 32'd1, 32'd3, "writeback port held");
  endtask

  task automatic test_races();
    lsu_op op;
    desc_t old_desc;
    desc_t new_desc;
    int    fills;

    put_desc(TABLE_A, 1, make_desc(BUFFER_LOAD, 4, 32'h0010_0000, 4, 2, SEL_XYZW));
    put_desc(TABLE_A, 2, make_desc(BUFFER_LOAD, 16, 32'h0010_0000, 10, 3, SEL_XYZW));

    // returns in any order
    l1_jitter = 60;
    for (int k = 0; k < 60; k++) begin
      op = region_op(1'b0, 64 + (k % 32), BUFFER_MIXED, valid_dfmt());
      if (k % 32 == 0) wait_idle();
      install_op_desc(op);
      invalidate(1'b0, op.desc_index);
      push_op(op);
    end
    for (int k = 0; k < 20; k++) push_op(unit_load(2, k, 4 * k));
    wait_idle();

    // L1 errors on data sectors: wb_error and ERR_L1
    for (int s = 0; s < 8; s++) error_sectors[(BUFFER_LOAD >> 5) + 43'(4 * 300 + 5 * s)] = 1'b1;
    for (int w = 296; w < 304; w++) push_op(unit_load(1, w, w % 256));
    wait_idle();
    error_sectors.delete();
    l1_jitter = 0;
    check_counters();

    // an errored descriptor fill is not installed and its operation writes nothing
    invalidate(1'b0, 1);
    error_fills[1] = 1'b1;
    op = unit_load(1, 20, 0);
    op.invalid_desc = 1'b1;
    push_op(op);
    wait_idle();
    error_fills.delete();
    fills = fill_count[1];
    push_op(unit_load(1, 21, 0));
    wait_idle();
    if (fill_count[1] != fills + 1) fail("descriptor with an errored fill was installed");
    check_counters();

    // a fill requested before an invalidation serves its operation but is not installed
    for (int all = 0; all < 2; all++) begin
      old_desc = make_desc(BUFFER_LOAD, 4, 32'h0010_0000, 4, 2, SEL_XYZW);
      new_desc = make_desc(BUFFER_LOAD + 48'h1_0000, 8, 32'h0010_0000, 7, 2, SEL_XYZW);
      put_desc(TABLE_A, 9, old_desc);
      invalidate(1'b1, 0);
      hold_fills[9] = 1'b1;
      fills = fill_count[9];
      op = unit_load(9, 7, 0);
      op.use_desc = 1'b1;
      op.desc     = old_desc;
      push_op(op);
      core_cycles(100);
      put_desc(TABLE_A, 9, new_desc);
      invalidate(all == 1, 9);
      push_op(unit_load(9, 8, 16));
      core_cycles(20);
      hold_fills.delete();
      wait_idle();
      if (fill_count[9] != fills + 2)
        fail($sformatf("descriptor 9: %0d fetches around an invalidation, expected 2", fill_count[9] - fills));
    end

    // a mode write, a new DESC_BASE and invalidate-all back to back
    put_desc(TABLE_A, 7, make_desc(BUFFER_LOAD, 4, 32'h0010_0000, 4, 2, SEL_XYZW));
    put_desc(TABLE_B, 7, make_desc(BUFFER_LOAD + 48'h2_0000, 4, 32'h0010_0000, 5, 0, SEL_XYZW));
    push_op(unit_load(7, 1, 0));
    wait_idle();
    reg_write(REG_MODE, 32'd3);
    reg_write(REG_DESC_BASE_LO, TABLE_B[31:0]);
    reg_write(REG_DESC_BASE_HI, {16'd0, TABLE_B[47:32]});
    reg_write(REG_INVAL, 32'h8000_0000);
    wait_handshakes();
    desc_base_bench = TABLE_B;
    fill_bases      = {TABLE_B};
    fills = fill_count[7];
    push_op(unit_load(7, 2, 0));
    wait_idle();
    if (fill_count[7] != fills + 1) fail("descriptor 7 hit an entry from the old table");

    // a new DESC_BASE alone clears every valid bit
    set_desc_base(TABLE_A);
    fills = fill_count[7];
    push_op(unit_load(7, 3, 0));
    wait_idle();
    if (fill_count[7] != fills + 1) fail("descriptor 7 hit across a DESC_BASE change");

    // with the cache on, a valid descriptor is fetched once
    fills = fill_count[7];
    push_op(unit_load(7, 4, 0));
    push_op(unit_load(7, 5, 0));
    wait_idle();
    if (fill_count[7] != fills) fail("descriptor 7 fetched again while valid");

    snapshot_while_busy();
    check_counters();
  endtask

  // ==========================================================================
  // Test: stall (back-pressure on every link)
  // ==========================================================================

  task automatic test_stall();
    lsu_op op;
    opi_bubble_pct = 30;
    wb_ready_pct   = 60;
    l1q_ready_pct  = 70;
    l1_jitter      = 20;
    for (int k = 0; k < 160; k++) begin
      if (k % 40 == 0) begin
        wait_idle();
        for (int d = 0; d < 40; d++) begin
          op = region_op(1'b0, 64 + d, BUFFER_MIXED, valid_dfmt());
          install_op_desc(op);
        end
        invalidate(1'b1, 0);
      end
      op = region_op($urandom_range(2) == 0, 64 + $urandom_range(39), BUFFER_MIXED, 4);
      op.use_desc = 1'b1;
      op.desc     = table_desc(desc_base_bench, op.desc_index);
      // region lanes depend on the table's stride, so recompute them
      for (int l = 0; l < 32; l++) op.value[l] = region_value(l / 8, int'(op.desc.stride), op.idxen);
      push_op(op);
      if (k % 25 == 10) begin
        fork
          begin
            core_cycles(20);
            wb_block = 1'b1;
            core_cycles(60);
            wb_block = 1'b0;
            l1q_block = 1'b1;
            core_cycles(60);
            l1q_block = 1'b0;
          end
        join_none
      end
    end
    wait_idle(40000);
    opi_bubble_pct = 0;
    wb_ready_pct   = 100;
    l1q_ready_pct  = 100;
    l1_jitter      = 0;
    check_counters();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic background_loads(input int count);
    for (int k = 0; k < count; k++) push_op(unit_load(1 + k % 3, k, 4 * k));
  endtask

  // a core reset pulse in mid-traffic, then a load in the first cycle after it
  task automatic core_reset_pulse(input string when);
    lsu_op       op;
    logic [31:0] status;
    bit          error;
    int          waits;
    int          fills;
    background_loads(40);
    core_cycles(60);
    #0.02;
    rst_core_n = 1'b0;
    core_cycles(12);

    // core-domain registers answer ERROR while the core is in reset
    reg_read(REG_STATUS, status);
    if (!status[0]) fail($sformatf("STATUS.CORE_RESET clear during a core reset (%s)", when));
    ahb_transfer(1'b0, REG_ERR_OOB, 32'd0, 3'd2, 1'b1, status, error, waits);
    if (!error) fail($sformatf("ERR_OOB read during a core reset got OKAY (%s)", when));
    core_cycles(8);

    // release just ahead of the issue driver, which presents the load at once
    @(posedge clk_core);
    #0.01;
    rst_core_n = 1'b1;
    fills = fill_count[5];
    op = unit_load(5, 0, 0);
    issue_queue.push_back(op);
    wait_idle();
    if (fill_count[5] != fills + 1) fail($sformatf("descriptor 5 not fetched after a core reset (%s)", when));
  endtask

  // a fabric reset pulse in mid-traffic, then a write and a read in its first cycle
  task automatic fabric_reset_pulse(input string when);
    logic [31:0] value;
    bit          error;
    int          waits;
    fill_bases = {TABLE_A, TABLE_ZERO};
    background_loads(60);
    core_cycles(50);
    @(posedge clk_fabric);
    #0.02;
    rst_fabric_n = 1'b0;
    repeat (6) @(posedge clk_fabric);
    #0.02;
    rst_fabric_n = 1'b1;
    ahb_transfer(1'b1, REG_MODE, 32'd1, 3'd2, 1'b0, value, error, waits);
    if (error) fail($sformatf("MODE write in the first cycle after a fabric reset got ERROR (%s)", when));
    ahb_transfer(1'b0, REG_MODE, 32'd0, 3'd2, 1'b1, value, error, waits);
    if (error || value != 32'd1)
      fail($sformatf("MODE after a first-cycle write reads %h (%s)", value, when));
    reg_expect(REG_DESC_BASE_LO, 32'd0, "DESC_BASE_LO after a fabric reset");
    wait_handshakes();
    wait_idle();
    bound_en_bench  = 1'b1;
    desc_base_bench = TABLE_ZERO;
    fill_bases      = {TABLE_ZERO};
  endtask

  // INVAL write in a core reset: kind 0 ALL, kind 1 one index, kind 2 ALL
  // after a MODE write that turns the cache off
  task automatic core_reset_inval(input int kind);
    logic [31:0] value;
    bit          error;
    int          waits;
    int          fills;
    string       what;

    if (kind == 1) what = "index 5";
    else if (kind == 2) what = "ALL after a MODE write";
    else what = "ALL";
    @(posedge clk_core);
    #0.02;
    rst_core_n = 1'b0;
    for (int polls = 0; polls < 20; polls++) begin
      reg_read(REG_STATUS, value);
      if (value[0]) break;
    end
    if (!value[0]) fail("STATUS.CORE_RESET still 0 twenty reads into a core reset");
    if (kind == 2) begin
      ahb_transfer(1'b1, REG_MODE, 32'd1, 3'd2, 1'b1, value, error, waits);
      if (error || waits > 4)
        fail($sformatf("MODE write during a core reset: %0d wait states, error %0d", waits, error));
    end

    // the core reset lasts 400 cycles from here, whatever the write does
    fork
      begin
        core_cycles(400);
        #0.02;
        rst_core_n = 1'b1;
      end
    join_none
    ahb_transfer(1'b1, REG_INVAL, (kind == 1) ? 32'd5 : 32'h8000_0000, 3'd2, 1'b1, value, error, waits);
    if (error || waits > 4)
      fail($sformatf("INVAL write (%s) during a core reset: %0d wait states, error %0d, expected at most 4 and OKAY",
                     what, waits, error));
    reg_read(REG_STATUS, value);
    if (value[0] && value[2]) fail($sformatf("INVAL write (%s) still busy in a core reset, not dropped", what));
    wait (rst_core_n);
    wait_opi_ready(2000);

    // the unit works after the release, with the cache off after kind 2
    fills = fill_count[1];
    push_op(unit_load(1, 60 + 2 * kind, 0));
    push_op(unit_load(1, 61 + 2 * kind, 8));
    wait_idle();
    if (fill_count[1] != fills + ((kind == 2) ? 2 : 1))
      fail($sformatf("descriptor 1 fetched %0d times by two loads after a core reset with an INVAL write (%s)",
                     fill_count[1] - fills, what));
    if (kind == 2) set_mode(1'b1, 1'b1);
  endtask

  // The next core rising edge after the one awaited here comes delay ns
  // after a fabric rising edge.
  task automatic align_core(input real delay);
    real shift;
    @(posedge clk_core);
    shift     = delay - ($realtime - fabric_edge_time) - core_period;
    core_skew = shift - FABRIC_PERIOD * $floor(shift / FABRIC_PERIOD);
  endtask

  // One point of the sweep. rst_fabric_n falls delay ns after the edge that
  // completes a DESC_BASE_LO write, and a load accepted in the reset must
  // use either table with MODE 0. MODE 0 makes the load fetch its
  // descriptor, which shows the table, and read lane 31, which shows
  // BOUND_EN.
  task automatic fabric_reset_point(input real phase, input real delay, input logic [47:0] table_new);
    logic [31:0] value;
    bit          error;
    int          waits;
    int          fills;
    int          errors;

    set_desc_base(TABLE_A);
    set_mode(1'b0, 1'b0);
    errors = error_count;
    fills  = fill_count[20];
    align_core(phase);
    ahb_transfer(1'b1, REG_DESC_BASE_LO, table_new[31:0], 3'd2, 1'b1, value, error, waits);
    #(delay);
    rst_fabric_n = 1'b0;
    fill_bases = {TABLE_A, table_new};
    push_op(bound_load(20));
    for (int c = 0; c < 400 && fill_count[20] == fills; c++) @(posedge clk_core);
    if (fill_count[20] == fills) fail("descriptor 20 not fetched during a fabric reset");
    @(posedge clk_fabric);
    #0.02;
    rst_fabric_n = 1'b1;
    wait_idle();
    desc_base_bench = TABLE_ZERO;
    bound_en_bench  = 1'b1;
    fill_bases      = {TABLE_ZERO};
    if (error_count != errors)
      fail($sformatf("fabric reset %0.2f ns after a DESC_BASE write, core period %0.3f ns, phase %0.2f ns: a load in the reset did not use the last snapshot",
                     delay, core_period, phase));
  endtask

  // The core keeps its last snapshot through a fabric reset. The sweep moves
  // rst_fabric_n against the write and both clocks, with the core clock at
  // the fabric clock's period, then slower.
  task automatic fabric_reset_sweep();
    logic [47:0] table_new;
    desc_t       desc;
    real         plusarg_period;

    table_new = TABLE_A + 48'h1000;
    desc      = make_desc(BUFFER_LOAD, 4, 32'd124, 4, 2, SEL_XYZW);
    put_desc(TABLE_A, 20, desc);
    put_desc(table_new, 20, desc);
    put_desc(TABLE_ZERO, 20, desc);
    plusarg_period = core_period;

    // The phases give wide windows: 0.2 ns at equal periods, and 0.96 ns
    // with the core slower, where an apply at the first core edge of the
    // reset can already see the reset values.
    core_period = FABRIC_PERIOD;
    for (int k = 0; k < 9; k++) fabric_reset_point(0.2, 1.55 + 0.25 * k, table_new);
    core_period = 2.5;
    for (int k = 0; k < 16; k++) fabric_reset_point(0.96, 1.55 + 0.25 * k, table_new);

    core_period = plusarg_period;
    core_cycles(4);
    set_desc_base(TABLE_A);
    set_mode(1'b1, 1'b1);
  endtask

  task automatic test_resets();
    int          fills;
    logic [63:0] out;
    logic [3:0]  captured;
    bit          unused;

    // identical descriptors in both tables keep traffic exact across a base change
    for (int t = 0; t < 2; t++) begin
      put_desc(t == 0 ? TABLE_A : TABLE_ZERO, 1, make_desc(BUFFER_LOAD, 4, 32'h0010_0000, 4, 2, SEL_XYZW));
      put_desc(t == 0 ? TABLE_A : TABLE_ZERO, 2, make_desc(BUFFER_LOAD, 8, 32'h0010_0000, 7, 2, SEL_XYZW));
      put_desc(t == 0 ? TABLE_A : TABLE_ZERO, 3, make_desc(BUFFER_LOAD, 16, 32'h0010_0000, 10, 3, SEL_XYZW));
    end
    put_desc(TABLE_A, 5, make_desc(BUFFER_LOAD + 48'h1000, 4, 32'h0010_0000, 4, 2, SEL_XYZW));
    put_desc(TABLE_ZERO, 5, make_desc(BUFFER_LOAD + 48'h3000, 8, 32'h0010_0000, 7, 2, SEL_XYZW));

    // fabric reset against a snapshot in flight
    fabric_reset_sweep();

    // core reset after an odd and an even number of register writes
    reg_write(REG_MODE, 32'd3);
    core_reset_pulse("odd");
    reg_expect(REG_MODE, 32'd3, "MODE after a core reset");
    reg_write(REG_MODE, 32'd1);
    reg_write(REG_MODE, 32'd3);
    core_reset_pulse("even");
    reg_expect(REG_MODE, 32'd3, "MODE after a core reset");
    check_counters();

    // fabric reset after an odd and an even number of register writes
    set_desc_base(TABLE_A);
    fabric_reset_pulse("odd");
    fills = fill_count[5];
    push_op(unit_load(5, 1, 0));
    wait_idle();
    if (fill_count[5] != fills + 1) fail("descriptor 5 not fetched from the reset table base");
    set_desc_base(TABLE_A);
    reg_write(REG_MODE, 32'd3);
    fabric_reset_pulse("even");
    fills = fill_count[5];
    push_op(unit_load(5, 2, 0));
    wait_idle();
    if (fill_count[5] != fills + 1) fail("descriptor 5 not fetched from the reset table base");

    // restoring DESC_BASE drops entries installed from the reset base
    set_mode(1'b1, 1'b1);
    push_op(unit_load(5, 4, 0));
    wait_idle();
    set_desc_base(TABLE_A);
    fills = fill_count[5];
    push_op(unit_load(5, 3, 0));
    wait_idle();
    if (fill_count[5] != fills + 1) fail("descriptor 5 from the reset base stayed valid");

    // TAP reset in mid-traffic leaves traffic alone
    background_loads(40);
    core_cycles(30);
    #0.02;
    trst_n = 1'b0;
    core_cycles(50);
    trst_n = 1'b1;
    wait_idle();
    tap_idle(2);
    tap_expect_idcode("after trst_n with traffic");

    // trst_n with TCK stopped, then an IR scan from the first TCK edge
    tap_idle(1);
    @(negedge tck);
    tck_run = 1'b0;
    #(TCK_PERIOD * 2);
    trst_n = 1'b0;
    #(TCK_PERIOD * 2);
    trst_n = 1'b1;
    #(TCK_PERIOD);
    tms = 1'b0;
    tdi = 1'b0;
    tck_run = 1'b1;
    @(posedge tck);
    tap_ir_scan(IR_BYPASS, captured);
    if (captured !== 4'b0001) fail($sformatf("first IR scan after trst_n captured %b", captured));
    tap_expect_bypass("from the first TCK edge after trst_n");
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("after trst_n with TCK stopped");

    // INVAL writes during a core reset
    for (int kind = 0; kind < 3; kind++) core_reset_inval(kind);
    check_counters();
  endtask

  // ==========================================================================
  // Test: regs (AHB registers and TAP)
  // ==========================================================================

  task automatic test_regs();
    logic [11:0] unmapped [5] = '{12'h018, 12'h01c, 12'h028, 12'h100, 12'hffc};
    logic [2:0]  sizes [3] = '{3'd0, 3'd1, 3'd3};
    logic [31:0] value;
    bit          error;
    int          waits;
    logic [3:0]  captured;
    logic [63:0] out;

    // reset values
    reg_expect(REG_ID, 32'h4c53_5501, "ID");
    reg_expect(REG_MODE, 32'h0000_0003, "MODE");
    reg_expect(REG_DESC_BASE_LO, TABLE_A[31:0], "DESC_BASE_LO");
    reg_expect(REG_DESC_BASE_HI, {16'd0, TABLE_A[47:32]}, "DESC_BASE_HI");
    reg_expect(REG_INVAL, 32'd0, "INVAL");
    reg_expect(REG_ERR_OOB, 32'd0, "ERR_OOB");
    reg_expect(REG_ERR_L1, 32'd0, "ERR_L1");
    reg_expect(REG_STATUS, 32'd0, "STATUS");

    // read-write fields
    reg_write(REG_MODE, 32'hffff_ffff);
    reg_expect(REG_MODE, 32'h0000_0003, "MODE after all ones");
    reg_write(REG_MODE, 32'h0000_0000);
    reg_expect(REG_MODE, 32'h0000_0000, "MODE after zero");
    reg_write(REG_MODE, 32'h0000_0002);
    reg_expect(REG_MODE, 32'h0000_0002, "MODE after 2");
    reg_write(REG_DESC_BASE_LO, 32'hffff_ffff);
    reg_expect(REG_DESC_BASE_LO, 32'hffff_ffe0, "DESC_BASE_LO after all ones");
    reg_write(REG_DESC_BASE_HI, 32'hffff_ffff);
    reg_expect(REG_DESC_BASE_HI, 32'h0000_ffff, "DESC_BASE_HI after all ones");
    reg_write(REG_DESC_BASE_LO, 32'h5555_5540);
    reg_expect(REG_DESC_BASE_LO, 32'h5555_5540, "DESC_BASE_LO after 55555540");
    reg_write(REG_DESC_BASE_HI, 32'h0000_aaaa);
    reg_expect(REG_DESC_BASE_HI, 32'h0000_aaaa, "DESC_BASE_HI after aaaa");

    // read-only, write-only and unmapped words
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, 32'h4c53_5501, "ID after a write");
    reg_write(REG_INVAL, 32'h8000_0000);
    reg_expect(REG_INVAL, 32'd0, "INVAL");
    reg_write(REG_ERR_OOB, 32'h1234_5678);
    reg_expect(REG_ERR_OOB, 32'd0, "ERR_OOB after a write");
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hffff_ffff);
      reg_expect(unmapped[k], 32'd0, $sformatf("unmapped word %h", unmapped[k]));
    end

    // sizes other than a word get ERROR
    foreach (sizes[k]) begin
      ahb_transfer(1'b0, REG_ID, 32'd0, sizes[k], 1'b1, value, error, waits);
      if (!error) fail($sformatf("read of size code %0d got OKAY", sizes[k]));
      ahb_transfer(1'b1, REG_MODE, 32'd1, sizes[k], 1'b1, value, error, waits);
      if (!error) fail($sformatf("write of size code %0d got OKAY", sizes[k]));
    end
    reg_expect(REG_MODE, 32'h0000_0002, "MODE after refused writes");

    // counter reads wait for the core
    ahb_transfer(1'b0, REG_ERR_L1, 32'd0, 3'd2, 1'b1, value, error, waits);
    if (error || waits == 0) fail($sformatf("ERR_L1 read with %0d wait states, error %0d", waits, error));

    // writes held behind the other handshake
    // The held write must wait until the earlier handshake is back at idle,
    // acknowledge included. The STATUS read right after it then shows that
    // handshake's busy bit clear, where a release on the dropped request
    // alone would still read it set.
    reg_write(REG_INVAL, 32'h8000_0000);
    ahb_transfer(1'b1, REG_MODE, 32'd2, 3'd2, 1'b1, value, error, waits);
    reg_read(REG_STATUS, value);
    if (error || waits == 0 || value[2])
      fail($sformatf("MODE write after INVAL: %0d wait states, error %0d, then STATUS %h", waits, error, value));
    wait_handshakes();

    reg_write(REG_DESC_BASE_LO, 32'h5555_5540);
    ahb_transfer(1'b1, REG_INVAL, 32'h8000_0000, 3'd2, 1'b1, value, error, waits);
    reg_read(REG_STATUS, value);
    if (error || waits == 0 || value[1])
      fail($sformatf("INVAL write after DESC_BASE_LO: %0d wait states, error %0d, then STATUS %h", waits, error,
                     value));
    wait_handshakes();

    // an IDLE transfer needs no wait state
    @(posedge clk_fabric);
    #0.02;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b00;
    @(posedge clk_fabric);
    #0.02;
    ahb_hsel = 1'b0;
    @(posedge clk_fabric);
    if (!ahb_hreadyout || ahb_hresp) fail("IDLE transfer not answered OKAY at once");

    // the first access after a fabric reset waits for the synchronized reset
    @(posedge clk_fabric);
    #0.02;
    rst_fabric_n = 1'b0;
    repeat (4) @(posedge clk_fabric);
    #0.02;
    rst_fabric_n = 1'b1;
    ahb_transfer(1'b1, REG_DESC_BASE_LO, 32'h0000_1240, 3'd2, 1'b0, value, error, waits);
    if (error) fail("first-cycle write after a fabric reset got ERROR");
    if (waits == 0) fail("first-cycle write after a fabric reset had no wait state");
    reg_expect(REG_DESC_BASE_LO, 32'h0000_1240, "DESC_BASE_LO written in the first cycle after reset");
    reg_expect(REG_MODE, 32'h0000_0003, "MODE after a fabric reset");
    reg_expect(REG_DESC_BASE_HI, 32'd0, "DESC_BASE_HI after a fabric reset");

    // TAP: IDCODE after reset, capture value, BYPASS and unused codes
    tap_reset();
    tap_expect_idcode("in Test-Logic-Reset");
    tap_instruction(IR_BYPASS);
    tap_expect_bypass("with BYPASS");
    tap_instruction(4'h5);
    tap_expect_bypass("with an unused code");
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("selected by IR");
    trst_n = 1'b0;
    #(TCK_PERIOD * 1.5);
    trst_n = 1'b1;
    tap_idle(1);
    tap_expect_idcode("after trst_n with TCK running");

    // Pause states, and an empty IR scan, which updates the captured 0001b (IDCODE)
    tap_instruction(IR_BYPASS);
    tap_paused_scan(1'b1, 4, 64'd0, 0, 1'b0, out);
    tap_expect_idcode("after an IR scan with no shift");
    tap_paused_scan(1'b1, 4, {60'd0, IR_BIST_CTRL}, 2, 1'b0, out);
    if (out[3:0] !== 4'b0001) fail($sformatf("IR scan through Pause-IR captured %b", out[3:0]));
    tap_paused_scan(1'b0, 9, {55'd0, 3'd3, 1'b0, 5'b10101}, 5, 1'b1, out);
    if (out[8:0] !== 9'd0) fail($sformatf("BIST_CTRL after trst_n captured %h", out[8:0]));
    tap_paused_scan(1'b0, 9, 64'd0, 0, 1'b0, out);
    tap_dr_scan(9, {55'd0, 3'd3, 1'b0, 5'b10101}, out);
    if (out[8:0] !== {3'd3, 1'b0, 5'b10101})
      fail($sformatf("BIST_CTRL written through Pause-DR reads %h", out[8:0]));
    tap_paused_scan(1'b1, 4, {60'd0, IR_IDCODE}, 3, 1'b1, out);
    if (out[3:0] !== 4'b0001) fail($sformatf("IR scan ending in Pause-IR captured %b", out[3:0]));
    tap_paused_scan(1'b0, 32, 64'd0, 16, 1'b0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE through Pause-DR reads %h", out[31:0]));
  endtask

  // ==========================================================================
  // Test: bist
  // ==========================================================================

  // One group alone on an idle unit. Issue stays blocked while a run lasts,
  // so the FIGURE lines bound a power window that holds the march and
  // little else. The start is taken when the block is first seen, which can
  // be a few cycles into the run.
  task automatic bist_power_window(input int group);
    logic [51:0] status;
    realtime     start_ns;
    int          waited;

    bist_start(5'(1 << group), group);
    waited = 0;
    while (opi_ready) begin
      @(posedge clk_core);
      waited++;
      if (waited > 200) begin
        fail($sformatf("BIST group %0d alone did not block issue", group));
        return;
      end
    end
    start_ns = $realtime;
    wait_opi_ready(20000);
    $display("FIGURE bist_group%0d_start_ns %0.1f", group, start_ns);
    $display("FIGURE bist_group%0d_end_ns %0.1f", group, $realtime);
    bist_read(group, status);
    check_group(group, status, -1, 0, "alone on an idle unit");
  endtask

  // power windows of the top's group and of partition 0's group, with no
  // fault injected, since the macro models of a netlist can't be aimed
  task automatic test_bist_power();
    bist_power_window(0);
    bist_power_window(1);
  endtask

  // The collector stops after taken beats of one operation, BIST_CTRL
  // starts group 1, and about 50 cycles later the rest of the train is
  // offered. The operation must take its whole train and finish before the
  // march, and issue must resume after it. A unit that hangs is brought
  // back by a core reset so that the next case still runs.
  task automatic bist_between_beats(input bit store, input int taken);
    lsu_op       op;
    logic [51:0] status;
    string       when;
    int          waited;
    int          quiet;

    if (store) when = $sformatf("a start after beat %0d of a 20-beat store", taken);
    else when = $sformatf("a start after beat %0d of a 4-beat load", taken);
    op = new_op(store, store ? 8 : 1);
    for (int l = 0; l < 32; l++) op.value[l] = 32'(32 * (60 + taken) + l);
    opi_hold_beat = taken;
    push_op(op);
    for (int c = 0; c < 400 && (!issuing || beat_index != taken); c++) @(posedge clk_core);
    if (!issuing || beat_index != taken)
      fail($sformatf("BIST with %s: the collector is at beat %0d, not at the pause", when, beat_index));

    bist_start(5'b00010, 1);
    core_cycles(50);
    opi_hold_beat = -1;

    // Rest of the train, writes and writeback. The bound is shorter than the
    // march of group 1, so an operation that finishes only after it fails.
    waited = 0;
    quiet  = 0;
    while (quiet < 8) begin
      @(posedge clk_core);
      quiet = traffic_idle() ? quiet + 1 : 0;
      waited++;
      if (waited > 800) begin
        fail($sformatf("BIST with %s: operation not finished %0d cycles after the rest of its train was offered (%0d beats taken, opi_ready %0d)",
                       when, waited, beat_index, opi_ready));
        bist_recover();
        return;
      end
    end

    // march
    waited = 0;
    while (!opi_ready) begin
      @(posedge clk_core);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("BIST with %s: issue still blocked %0d cycles after the operation finished", when, waited));
        bist_recover();
        return;
      end
    end
    bist_poll(status);
    check_group(1, status, -1, 0, {"after ", when});

    // issue resumes
    push_op(unit_load(1, 70 + taken, 16));
    wait_idle(2000);
  endtask

  task automatic bist_recover();
    @(posedge clk_core);
    #0.02;
    rst_core_n = 1'b0;
    opi_hold_beat = -1;
    core_cycles(20);
    rst_core_n = 1'b1;
    wait_opi_ready(2000);
  endtask

  task automatic test_bist();
    logic [51:0] status;
    int          fills;
    longint      beats;
    longint      group0_cycles;
    lsu_op       op;

    put_desc(TABLE_A, 1, make_desc(BUFFER_LOAD, 4, 32'h0010_0000, 4, 2, SEL_XYZW));
    put_desc(TABLE_A, 5, make_desc(BUFFER_LOAD, 16, 32'h0010_0000, 10, 3, SEL_XYZW));
    put_desc(TABLE_A, 6, make_desc(BUFFER_STORE, 4, 32'h0010_0000, 4, 4, SEL_XYZW));
    put_desc(TABLE_A, 8, make_desc(BUFFER_STORE, 16, 32'h0010_0000, 10, 2, SEL_XYZW));
    push_op(unit_load(5, 0, 0));
    push_op(unit_load(1, 0, 8));
    wait_idle();

    // every group with a stuck bit in partition 1's staging macro 1
    inject_fault(2, 1, 37, 3, 1'b0);
    bist_start(5'b11111, 0);
    bist_wait(200);
    for (int g = 0; g < 5; g++) begin
      bist_read(g, status);
      check_group(g, status, g == 2 ? 1 : -1, 37, "all groups");
    end
    clear_fault();

    // cached descriptors are fetched again after the march
    fills = fill_count[5];
    push_op(unit_load(5, 1, 0));
    wait_idle();
    if (fill_count[5] != fills + 1) fail("descriptor 5 survived a BIST run of the descriptor cache");

    // group 0 with a fault in the descriptor cache and trst_n in mid-run
    inject_fault(0, 0, 200, 100, 1'b1);
    bist_start(5'b00001, 0);
    bist_poll(status);
    if (!status[51]) fail("BIST_STATUS does not show the run");
    trst_n = 1'b0;
    #(TCK_PERIOD * 2);
    trst_n = 1'b1;
    tap_reset();
    #5000;
    bist_wait(100);
    wait_opi_ready(2000);
    group0_cycles = blocked_cycles;
    bist_read(0, status);
    check_group(0, status, 0, 200, "after trst_n in mid-run");
    clear_fault();

    // a run started under traffic waits for it to drain, then blocks issue
    opi_wait_max = 0;
    fork
      for (int k = 0; k < 40; k++) begin
        background_loads(10);
        core_cycles(300);
      end
    join_none
    core_cycles(100);
    bist_start(5'b00011, 0);
    bist_wait(200);
    wait_idle(60000);
    bist_read(0, status);
    check_group(0, status, -1, 0, "under traffic");
    bist_read(1, status);
    check_group(1, status, -1, 0, "under traffic");
    if (opi_wait_max < 2000) fail($sformatf("issue blocked for only %0d cycles during a BIST run", opi_wait_max));

    // partition 0 alone waits for spaced returns while the rest of the unit is idle
    put_desc(TABLE_A, 7, make_desc(BUFFER_LOAD, 64, 32'h0010_0000, 4, 2, SEL_XYZW));
    push_op(unit_load(7, 0, 0));
    wait_idle();
    l1_return_gap = 600;
    op = unit_load(7, 1, 16);
    op.mask = 32'h0000_00ff;
    push_op(op);
    core_cycles(200);
    bist_start(5'b00010, 1);
    bist_wait(200);
    wait_idle(60000);
    l1_return_gap = 0;
    bist_read(1, status);
    check_group(1, status, -1, 0, "behind a partition waiting for returns");

    // one writeback beat held at the port keeps the march from starting
    wb_block = 1'b1;
    beats    = wb_beat_count;
    push_op(unit_load(1, 2, 24));
    core_cycles(300);
    wb_allow = 3;
    for (int k = 0; k < 200 && wb_beat_count != beats + 3; k++) @(posedge clk_core);
    core_cycles(8);
    if (wb_beat_count != beats + 3 || !wb_valid)
      fail($sformatf("%0d writeback beats taken and wb_valid %0d before the held-beat run", wb_beat_count - beats,
                     wb_valid));
    // Group 1 marches in about 1,050 cycles, and its macros still show the
    // done bits of the last run until the march starts. After 3,000 cycles
    // with the beat still held, the group must still be running and not
    // marked finished.
    bist_start(5'b00010, 1);
    core_cycles(3000);
    bist_poll(status);
    if (wb_beat_count != beats + 3 || !wb_valid) fail("the held writeback beat left the port during the BIST run");
    if (!status[51] || status[50]) fail("BIST group 1 ran while a writeback beat waited at the port");
    wb_block = 1'b0;
    bist_wait(200);
    wait_idle();
    bist_read(1, status);
    check_group(1, status, -1, 0, "behind a held writeback beat");

    // A start that rises during a run of group 0 only takes the new select.
    // Group 4 reads as finished at once, and the run lasts as long as group 0
    // alone, where a run of group 4 would add about 1,050 cycles.
    bist_start(5'b10000, 4);
    bist_wait(200);
    bist_start(5'b00001, 0);
    bist_control(5'b10000, 1'b0, 4);
    bist_control(5'b10000, 1'b1, 4);
    bist_poll(status);
    check_group(4, status, -1, 0, "read by a start inside the run of group 0", 1'b1);
    bist_wait(200);
    wait_opi_ready(2000);
    if (blocked_cycles > group0_cycles + 500)
      fail($sformatf("a run of group 0 with a start inside it blocked issue for %0d cycles, group 0 alone for %0d",
                     blocked_cycles, group0_cycles));
    bist_read(4, status);
    check_group(4, status, -1, 0, "after a start inside the run of group 0");
    bist_read(0, status);
    check_group(0, status, -1, 0, "with a second start inside its run");

    // a start held high across a core reset does not run again
    bist_control(5'b00011, 1'b1, 1);
    @(posedge clk_core);
    #0.02;
    rst_core_n = 1'b0;
    core_cycles(20);
    rst_core_n = 1'b1;
    wait_opi_ready(2000);
    opi_wait_max = 0;
    background_loads(30);
    wait_idle();
    if (opi_wait_max > 200) fail($sformatf("issue blocked %0d cycles after a core reset with start held", opi_wait_max));
    bist_poll(status);
    if (status[51]) fail("BIST reran after a core reset with start held high");
    if (status[50] || status[9]) fail("BIST results survived a core reset");
    bist_control(5'b00000, 1'b0, 0);

    // starts between two beats of one operation
    bist_between_beats(1'b1, 1);
    bist_between_beats(1'b1, 4);
    bist_between_beats(1'b1, 10);
    bist_between_beats(1'b1, 19);
    bist_between_beats(1'b0, 3);
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Each run's body is its own process, so that no single coroutine holds
  // every test. The run named by +test starts once the design is out of reset.
  bit run_ready = 1'b0;

  initial begin
    #0.01;
    start_run();
    case (test_name)
      "workload", "latency", "formats", "gather", "stores",
      "races", "stall", "resets", "regs", "bist", "bist_power": run_ready = 1'b1;
      default: begin
        fail({"unknown test ", test_name});
        end_run();
      end
    endcase
  end

  initial begin
    wait (run_ready);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "latency") begin
      test_latency();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "formats") begin
      test_formats();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "gather") begin
      test_gather();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "stores") begin
      test_stores();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "races") begin
      test_races();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "stall") begin
      test_stall();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "resets") begin
      test_resets();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "regs") begin
      test_regs();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "bist") begin
      test_bist();
      end_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "bist_power") begin
      test_bist_power();
      end_run();
    end
  end

  task automatic end_run();
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      if (wb_queue[p].size() != 0) fail($sformatf("partition %0d owes writeback beats", p));
      if (!traffic_done(p)) fail($sformatf("partition %0d owes L1 traffic, next required reads%s", p, next_reads(p)));
    end
    finish_run();
  endtask

endmodule
