// ----------------------------------------------------------------------------
// lsu_bist_collar.sv : per-macro BIST compare and status
// ----------------------------------------------------------------------------
// COMPARE_STAGES = 1 compares the read data in the cycle it arrives.
// COMPARE_STAGES = 2 registers one mismatch bit a byte first and updates the
// status a cycle later, for a macro whose clock-to-output leaves no room for
// a wide compare and the status enable in one cycle (the descriptor cache
// and the store buffer, review findings L7 and L8). The end of the march is
// delayed with it, so done rises after the last compare in both cases.
module lsu_bist_collar #(
  parameter int DEPTH          = 64,
  parameter int ADDR_W         = 6,
  parameter int DATA_W         = 64,
  parameter int COMPARE_STAGES = 1
) (
  input  logic              clk,
  input  logic              rst_n,

  // engine
  input  logic              bist_active,
  input  logic              bist_rd,
  input  logic              bist_wr,
  input  logic [7:0]        bist_addr,
  input  logic [7:0]        bist_wpat,
  input  logic [7:0]        bist_rpat,
  input  logic              bist_clear,
  input  logic              bist_end,

  // macro side
  output logic              mem_rd,
  output logic              mem_wr,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [DATA_W-1:0] mem_rdata,

  // status
  output logic              bist_done,
  output logic              bist_pass,
  output logic [ADDR_W-1:0] bist_fail_addr
);

  logic              in_range;
  logic              check_q;
  logic [7:0]        expect_q;
  logic [ADDR_W-1:0] addr_q;
  logic              mismatch;

  assign in_range  = {1'b0, bist_addr} < 9'(DEPTH);
  assign mem_rd    = bist_active & bist_rd & in_range;
  assign mem_wr    = bist_active & bist_wr & in_range;
  assign mem_addr  = bist_addr[ADDR_W-1:0];
  assign mem_wdata = {(DATA_W/8){bist_wpat}};

  // compare one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q  <= 1'b0;
      expect_q <= 8'h00;
      addr_q   <= '0;
    end else begin
      check_q  <= mem_rd;
      expect_q <= bist_rpat;
      addr_q   <= mem_addr;
    end
  end

  localparam int LANES = DATA_W / 8;

  logic [ADDR_W-1:0] status_addr;
  logic              status_end;

  if (COMPARE_STAGES == 1) begin : g_one
    assign mismatch     = check_q & (mem_rdata != {LANES{expect_q}});
    assign status_addr  = addr_q;
    assign status_end   = bist_end & bist_active;
  end else begin : g_two
    logic [LANES-1:0]  lane_miss_q;
    logic [ADDR_W-1:0] addr2_q;
    logic              end_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_miss_q <= '0;
        addr2_q     <= '0;
        end_q       <= 1'b0;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          lane_miss_q[l] <= check_q & (mem_rdata[8*l +: 8] != expect_q);
        end
        addr2_q  <= addr_q;
        end_q    <= bist_end & bist_active;
      end
    end

    assign mismatch     = |lane_miss_q;
    assign status_addr  = addr2_q;
    assign status_end   = end_q;
  end

  // status: first failing address, march continues after a fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done      <= 1'b0;
      bist_pass      <= 1'b0;
      bist_fail_addr <= '0;
    end else if (bist_clear) begin
      bist_done      <= 1'b0;
      bist_pass      <= 1'b1;
      bist_fail_addr <= '0;
    end else begin
      if (mismatch && bist_pass) begin
        bist_pass      <= 1'b0;
        bist_fail_addr <= status_addr;
      end
      if (status_end) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
