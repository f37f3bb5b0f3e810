// ----------------------------------------------------------------------------
// bad_top.sv : lsu_top port shell with a state bit not reset
// ----------------------------------------------------------------------------
module lsu_top (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         tck,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         trst_n,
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
  output logic         l1q_valid,
  input  logic         l1q_ready,
  output logic         l1q_write,
  output logic [42:0]  l1q_addr,
  output logic [8:0]   l1q_tag,
  output logic [255:0] l1q_wdata,
  output logic [31:0]  l1q_wmask,
  input  logic         l1r_valid,
  output logic         l1r_ready,
  input  logic [8:0]   l1r_tag,
  input  logic         l1r_error,
  input  logic [255:0] l1r_data,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [7:0]   wb_reg,
  output logic [1:0]   wb_group,
  output logic [7:0]   wb_mask,
  output logic         wb_error,
  output logic [255:0] wb_data,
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
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // reset synchronizers
  logic [1:0] core_sync;
  logic [1:0] fabric_sync;
  always_ff @(posedge clk_core)   core_sync   <= {core_sync[0], rst_core_n};
  always_ff @(posedge clk_fabric) fabric_sync <= {fabric_sync[0], rst_fabric_n};
  wire core_rst_n   = test_mode ? rst_core_n   : core_sync[1];
  wire fabric_rst_n = test_mode ? rst_fabric_n : fabric_sync[1];

  // gated core clock
  wire gclk;
  ICGx1_ASAP7_75t_R u_icg (.GCLK(gclk), .ENA(opi_valid), .SE(scan_en), .CLK(clk_core));

  // core control
  logic pending;
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      opi_ready <= 1'b0;
      l1q_valid <= 1'b0;
      l1q_write <= 1'b0;
      l1r_ready <= 1'b0;
      wb_valid  <= 1'b0;
      wb_error  <= 1'b0;
    end else begin
      pending   <= pending ? ~l1r_valid : opi_valid;
      opi_ready <= ~pending;
      l1q_valid <= pending;
      l1q_write <= opi_valid & opi_store;
      l1r_ready <= 1'b1;
      wb_valid  <= l1r_valid;
      wb_error  <= l1r_valid & l1r_error;
    end
  end

  // datapath without reset
  always_ff @(posedge gclk) begin
    l1q_addr  <= {11'd0, opi_data[31:0]};
    l1q_tag   <= opi_desc;
    l1q_wdata <= opi_data;
    l1q_wmask <= opi_mask;
    wb_reg    <= opi_dst;
    wb_group  <= l1r_tag[7:6];
    wb_mask   <= opi_mask[7:0];
    wb_data   <= l1r_data;
  end

  // register port
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= ahb_hsel & ahb_htrans[1] & (ahb_hsize != 3'd2);
    end
  end
  always_ff @(posedge clk_fabric) ahb_hrdata <= {20'd0, ahb_haddr};

  // TAP
  logic tdi_reg;
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdi_reg <= 1'b0;
    end else begin
      tdi_reg <= tdi;
    end
  end
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdi_reg & ~tms;
    end
  end

  assign scan_out = '0;

endmodule
