// ----------------------------------------------------------------------------
// lsu_mem_ram256x128.sv : fakeram_256x128 wrapper with clock gate and collar
// ----------------------------------------------------------------------------
module lsu_mem_ram256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // functional port, a write wins over a read
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // BIST engine
  input  logic         bist_start,
  input  logic         bist_active,
  input  logic         bist_rd,
  input  logic         bist_wr,
  input  logic [7:0]   bist_addr,
  input  logic [7:0]   bist_wpat,
  input  logic [7:0]   bist_rpat,
  input  logic         bist_clear,
  input  logic         bist_end,
  output logic         bist_done,
  output logic         bist_pass,
  output logic [7:0]   bist_fail_addr
);

  logic         mem_rd;
  logic         mem_wr;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic         ce;
  logic         write;
  logic [7:0]   maddr;
  logic [127:0] mwdata;
  logic         gclk;
  logic         bist_sel;

  // collar
  lsu_bist_collar #(
    .DEPTH          (256),
    .ADDR_W         (8),
    .DATA_W         (128),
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
    .mem_rdata      (rdata),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail_addr (bist_fail_addr)
  );

  // The access multiplexers take their select from a copy of bist_active
  // beside the macro, since the engine's own flip-flop stands by the BIST
  // scheduler: from there its paths to the macro's write data missed setup
  // by 45 ps after the clock tree of run top-route-3b. The copy has the
  // engine's next-state function: set by start while clear, cleared by
  // bist_end while set (the engine sets busy and bist_active together,
  // starts only when not busy, and raises bist_end only while busy, after
  // its last access, with neither clear nor a march step pending). Both
  // reset with the same core reset copies, so the two are equal in every
  // cycle. The copy must not be merged.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
    end else begin
      bist_sel <= bist_sel ? ~bist_end : bist_start;
    end
  end

  // functional or BIST access
  assign ce     = bist_sel ? (mem_rd | mem_wr) : en;
  assign write  = bist_sel ? mem_wr            : we;
  assign maddr  = bist_sel ? mem_addr          : addr;
  assign mwdata = bist_sel ? mem_wdata         : wdata;

  // macro clock runs only for an access
  lsu_clock_gate u_clk_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  fakeram_256x128 u_macro (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (write),
    .addr_in (maddr),
    .wd_in   (mwdata),
    .rd_out  (rdata)
  );

endmodule
