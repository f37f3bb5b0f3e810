// ----------------------------------------------------------------------------
// lsu_mem_rf128x64.sv : fakeregfile_128x64 wrapper with clock gates and collar
// ----------------------------------------------------------------------------
module lsu_mem_rf128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // functional read port
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  // functional write port
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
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
  output logic [6:0]  bist_fail_addr
);

  logic        mem_rd;
  logic        mem_wr;
  logic [6:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        ren;
  logic        wen;
  logic [6:0]  raddr;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic        rclk;
  logic        wclk;

  // collar
  lsu_bist_collar #(
    .DEPTH          (128),
    .ADDR_W         (7),
    .DATA_W         (64),
    .COMPARE_STAGES (2)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_active    (bist_active),
    .bist_rd        (bist_rd),
    .bist_wr        (bist_wr),
    .bist_addr      (bist_addr),
    .bist_wpat      (bist_wpat),
    .bist_rpat      (bist_rpat),
    .bist_clear     (bist_clear),
    .bist_end       (bist_end),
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
  assign ren   = bist_active ? mem_rd    : rd_en;
  assign wen   = bist_active ? mem_wr    : wr_en;
  assign raddr = bist_active ? mem_addr  : rd_addr;
  assign waddr = bist_active ? mem_addr  : wr_addr;
  assign wdata = bist_active ? mem_wdata : wr_data;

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

  fakeregfile_128x64 u_macro (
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
