// ----------------------------------------------------------------------------
// xcheck_tb.sv : unknown control outputs of lsu_top after reset
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module xcheck_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  localparam int CORE_HALF   = 446;
  localparam int FABRIC_HALF = 833;
  localparam int TCK_HALF    = 10000;
  localparam int RELEASE     = 82700;

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck        = 1'b0;

  always #(CORE_HALF)   clk_core   = ~clk_core;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  always #(TCK_HALF)    tck        = ~tck;

  // --------------------------------------------------------------------------
  // Inputs held at known values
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
  logic         ahb_hready   = 1'b1;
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

  // --------------------------------------------------------------------------
  // Control output check
  // --------------------------------------------------------------------------
  int unknown = 0;
  bit listed  = 1'b0;

  // only the first sample with unknown bits is listed
  task automatic expect_known(input string name, input logic [31:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        if (!listed) begin
          $display("XCHECK %s[%0d] is %b at %0t ps", name, i, value[i], $time);
        end
        unknown++;
      end
    end
  endtask

  task automatic check_outputs;
    expect_known("opi_ready",     opi_ready,     1);
    expect_known("l1q_valid",     l1q_valid,     1);
    expect_known("l1q_write",     l1q_write,     1);
    expect_known("l1r_ready",     l1r_ready,     1);
    expect_known("wb_valid",      wb_valid,      1);
    expect_known("wb_error",      wb_error,      1);
    expect_known("ahb_hreadyout", ahb_hreadyout, 1);
    expect_known("ahb_hresp",     ahb_hresp,     1);
    expect_known("tdo",           tdo,           1);
    expect_known("scan_out",      scan_out,      32);
  endtask

  // --------------------------------------------------------------------------
  // Reset, release and check
  // --------------------------------------------------------------------------
  // The resets are released clear of every clock edge, so that no release
  // races a capturing edge. Outputs are sampled a quarter core period after a
  // core edge and away from the falling TCK edge, on which tdo changes.
  initial begin
    #(RELEASE);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    trst_n       = 1'b1;

    #(8 * TCK_HALF);
    @(posedge clk_core);
    #(CORE_HALF / 2);
    for (int sample = 0; sample < 8; sample++) begin
      check_outputs();
      listed = listed || unknown > 0;
      #(2 * CORE_HALF);
    end

    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control output bits over 8 samples", unknown);
    end
    $finish;
  end

endmodule
