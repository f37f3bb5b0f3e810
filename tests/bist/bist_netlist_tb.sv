// ----------------------------------------------------------------------------
// bist_netlist_tb.sv : full BIST run of lsu_top through the TAP
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module bist_netlist_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  localparam int CORE_HALF   = 446;
  localparam int FABRIC_HALF = 833;
  localparam int TCK_HALF    = 10000;

  // a full run is about 8,200 core cycles (7.3 us) plus the engine pipelines
  localparam int RUN_LIMIT_US = 60;

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck        = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #300;
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end

  always #(TCK_HALF) tck = ~tck;

  // --------------------------------------------------------------------------
  // Inputs held idle
  // --------------------------------------------------------------------------
  logic         rst_core_n   = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         trst_n       = 1'b0;

  logic         opi_valid    = 1'b0;
  logic         opi_first    = 1'b0;
  logic         opi_last     = 1'b0;
  logic         opi_store    = 1'b0;
  logic [7:0]   opi_desc     = '0;
  logic [7:0]   opi_dst      = '0;
  logic [31:0]  opi_mask     = '0;
  logic         opi_idxen    = 1'b0;
  logic [11:0]  opi_offset   = '0;
  logic [255:0] opi_data     = '0;
  logic         l1q_ready    = 1'b1;
  logic         l1r_valid    = 1'b0;
  logic [8:0]   l1r_tag      = '0;
  logic         l1r_error    = 1'b0;
  logic [255:0] l1r_data     = '0;
  logic         wb_ready     = 1'b1;
  logic         ahb_hsel     = 1'b0;
  logic [11:0]  ahb_haddr    = '0;
  logic [1:0]   ahb_htrans   = '0;
  logic         ahb_hwrite   = 1'b0;
  logic [2:0]   ahb_hsize    = 3'd2;
  logic [31:0]  ahb_hwdata   = '0;
  logic         tms          = 1'b1;
  logic         tdi          = 1'b0;
  logic [31:0]  scan_in      = '0;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  wire          opi_ready;
  wire          l1q_valid;
  wire          l1q_write;
  wire  [42:0]  l1q_addr;
  wire  [8:0]   l1q_tag;
  wire  [255:0] l1q_wdata;
  wire  [31:0]  l1q_wmask;
  wire          l1r_ready;
  wire          wb_valid;
  wire  [7:0]   wb_reg;
  wire  [1:0]   wb_group;
  wire  [7:0]   wb_mask;
  wire          wb_error;
  wire  [255:0] wb_data;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          tdo;
  wire  [31:0]  scan_out;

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
    .ahb_hready    (ahb_hreadyout),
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

  // macro_path(group, macro), written by scripts/bist_netlist.py
  `include "bist_macros.svh"

  // --------------------------------------------------------------------------
  // TAP access
  // --------------------------------------------------------------------------
  localparam logic [3:0] IR_IDCODE      = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;

  // tms and tdi change after the falling edge, tdo is read at the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #1000;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (6) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle through one scan back to Run-Test/Idle
  task automatic tap_scan(input bit ir, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    if (ir) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int b = 0; b < length; b++) begin
      tap_step(b == length - 1, data_in[b], out);
      data_out[b] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(input logic [3:0] ir);
    logic [63:0] out;
    tap_scan(1'b1, 4, {60'd0, ir}, out);
    $display("BIST CAPTURE-IR %b", out[3:0]);
  endtask

  task automatic bist_control(input logic [4:0] mask, input bit start, input int group_select);
    logic [63:0] out;
    tap_instruction(IR_BIST_CTRL);
    tap_scan(1'b0, 9, {55'd0, 3'(group_select), start, mask}, out);
  endtask

  task automatic bist_poll(output logic [51:0] status);
    logic [63:0] out;
    tap_instruction(IR_BIST_STATUS);
    tap_scan(1'b0, 52, 64'd0, out);
    status = out[51:0];
  endtask

  // mask and select are taken only at a rising start
  task automatic bist_start(input logic [4:0] mask, input int first_group);
    bist_control(mask, 1'b0, first_group);
    bist_control(mask, 1'b1, first_group);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  string       fault_text;
  int          fault_group;
  int          fault_macro;
  int          fault_address;
  int          fault_bit;
  int          fault_value;
  int          extra [4][5];
  int          extra_count;
  logic [51:0] status;
  logic [63:0] out;
  int          waited;
  realtime     stop;

  initial begin
    // reset released clear of every clock edge
    #(82700);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    trst_n       = 1'b1;

    // the core accepts work once the first register snapshot is applied
    waited = 0;
    while (opi_ready !== 1'b1 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    $display("BIST READY %b after %0d core cycles", opi_ready, waited);

    tap_reset();
    tap_instruction(IR_IDCODE);
    tap_scan(1'b0, 32, 64'd0, out);
    $display("BIST IDCODE %h", out[31:0]);

    // one stuck bit in one macro model, aimed by plusarg
    if ($value$plusargs("fault=%s", fault_text)) begin
      void'($sscanf(fault_text, "%d,%d,%d,%d,%d", fault_group, fault_macro, fault_address, fault_bit, fault_value));
      lsu_fault_pkg::fault_path   = macro_path(fault_group, fault_macro);
      lsu_fault_pkg::fault_addr   = fault_address;
      lsu_fault_pkg::fault_bit    = fault_bit;
      lsu_fault_pkg::fault_value  = 1'(fault_value);
      lsu_fault_pkg::fault_enable = 1'b1;
      $display("BIST FAULT group %0d macro %0d address %0d bit %0d stuck at %0d in %s", fault_group, fault_macro,
               fault_address, fault_bit, fault_value, lsu_fault_pkg::fault_path);
    end

    // up to four more, each in a macro of its own
    if ($value$plusargs("extra=%s", fault_text)) begin
      extra_count = $sscanf(fault_text, "%d,%d,%d,%d,%d;%d,%d,%d,%d,%d;%d,%d,%d,%d,%d;%d,%d,%d,%d,%d",
                            extra[0][0], extra[0][1], extra[0][2], extra[0][3], extra[0][4],
                            extra[1][0], extra[1][1], extra[1][2], extra[1][3], extra[1][4],
                            extra[2][0], extra[2][1], extra[2][2], extra[2][3], extra[2][4],
                            extra[3][0], extra[3][1], extra[3][2], extra[3][3], extra[3][4]) / 5;
      for (int k = 0; k < extra_count; k++) begin
        lsu_fault_pkg::extra_path[k]   = macro_path(extra[k][0], extra[k][1]);
        lsu_fault_pkg::extra_addr[k]   = extra[k][2];
        lsu_fault_pkg::extra_bit[k]    = extra[k][3];
        lsu_fault_pkg::extra_value[k]  = 1'(extra[k][4]);
        lsu_fault_pkg::extra_enable[k] = 1'b1;
        $display("BIST FAULT group %0d macro %0d address %0d bit %0d stuck at %0d in %s", extra[k][0], extra[k][1],
                 extra[k][2], extra[k][3], extra[k][4], lsu_fault_pkg::extra_path[k]);
      end
    end

    // every group, then poll until the run ends
    bist_start(5'b11111, 0);
    $display("BIST STARTED at %0t ps", $time);
    stop = $realtime + RUN_LIMIT_US * 1000000.0;
    do begin
      bist_poll(status);
      $display("BIST POLL %b at %0t ps", status[51], $time);
    end while (status[51] !== 1'b0 && $realtime < stop);
    if (status[51] !== 1'b0) begin
      $display("BIST TIMEOUT after %0d us", RUN_LIMIT_US);
      $finish;
    end
    $display("BIST ENDED at %0t ps", $time);

    // status of every group, one empty-mask start each to take the select
    for (int group = 0; group < 5; group++) begin
      bist_start(5'b00000, group);
      bist_poll(status);
      $display("BIST STATUS group %0d %b", group, status);
    end
    $display("BIST END");
    $finish;
  end

endmodule
