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

endmodule
