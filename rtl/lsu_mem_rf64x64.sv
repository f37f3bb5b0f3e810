// ----------------------------------------------------------------------------
// lsu_mem_rf64x64.sv : fakeregfile_64x64 wrapper with clock gates and collar
// ----------------------------------------------------------------------------
module lsu_mem_rf64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // functional read port
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,

  // functional write port
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,

  // BIST engine
  input  logic        bist_active,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [7:0]  bist_addr,
  input  logic [7:0]  bist_wpat,
  input  logic [7:0]  bist_rpat,
  input  logic        bist_clear,
  input  logic        bist_end,
  output logic        bist_done,
  output logic        bist_pass,
  output logic [5:0]  bist_fail_addr
);

  logic        mem_rd;
  logic        mem_wr;
  logic [5:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        ren;
  logic        wen;
  logic [5:0]  raddr;
  logic [5:0]  waddr;
  logic [63:0] wdata;
  logic        rclk;
  logic        wclk;

  // BIST bundle
  // The engine's bundle is registered once more at the macro, so the wide
  // broadcast gets a cycle of its own and the access multiplexers below are
  // selected by a local flip-flop. Every bundle signal is delayed alike, so
  // the collar sees the same sequence one cycle later.
  logic        test_active;
  logic        test_rd;
  logic        test_wr;
  logic [7:0]  test_addr;
  logic [7:0]  test_wpat;
  logic [7:0]  test_rpat;
  logic        test_clear;
  logic        test_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      test_rd     <= 1'b0;
      test_wr     <= 1'b0;
      test_clear  <= 1'b0;
      test_end    <= 1'b0;
    end else begin
      test_active <= bist_active;
      test_rd     <= bist_rd;
      test_wr     <= bist_wr;
      test_clear  <= bist_clear;
      test_end    <= bist_end;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= bist_addr;
    test_wpat <= bist_wpat;
    test_rpat <= bist_rpat;
  end

  // collar
  lsu_bist_collar #(
    .DEPTH  (64),
    .ADDR_W (6),
    .DATA_W (64)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_active    (test_active),
    .bist_rd        (test_rd),
    .bist_wr        (test_wr),
    .bist_addr      (test_addr),
    .bist_wpat      (test_wpat),
    .bist_rpat      (test_rpat),
    .bist_clear     (test_clear),
    .bist_end       (test_end),
    .mem_rd         (mem_rd),
    .mem_wr         (mem_wr),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_rdata      (rd_data),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail_addr (bist_fail_addr)
  );

  // functional or BIST access
  assign ren   = test_active ? mem_rd    : rd_en;
  assign wen   = test_active ? mem_wr    : wr_en;
  assign raddr = test_active ? mem_addr  : rd_addr;
  assign waddr = test_active ? mem_addr  : wr_addr;
  assign wdata = test_active ? mem_wdata : wr_data;

  // macro clocks run only for an access
  lsu_clock_gate u_rclk_gate (
    .clk     (clk),
    .enable  (ren),
    .scan_en (scan_en),
    .gclk    (rclk)
  );

  lsu_clock_gate u_wclk_gate (
    .clk     (clk),
    .enable  (wen),
    .scan_en (scan_en),
    .gclk    (wclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rd_data),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
