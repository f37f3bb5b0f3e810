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

endmodule
