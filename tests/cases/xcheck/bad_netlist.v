// ----------------------------------------------------------------------------
// bad_netlist.v : lsu_top netlist with a state bit not reset
// ----------------------------------------------------------------------------
module lsu_top (clk_core,
    clk_fabric,
    tck,
    rst_core_n,
    rst_fabric_n,
    trst_n,
    opi_valid,
    opi_ready,
    opi_first,
    opi_last,
    opi_store,
    opi_desc,
    opi_dst,
    opi_mask,
    opi_idxen,
    opi_offset,
    opi_data,
    l1q_valid,
    l1q_ready,
    l1q_write,
    l1q_addr,
    l1q_tag,
    l1q_wdata,
    l1q_wmask,
    l1r_valid,
    l1r_ready,
    l1r_tag,
    l1r_error,
    l1r_data,
    wb_valid,
    wb_ready,
    wb_reg,
    wb_group,
    wb_mask,
    wb_error,
    wb_data,
    ahb_hsel,
    ahb_haddr,
    ahb_htrans,
    ahb_hwrite,
    ahb_hsize,
    ahb_hwdata,
    ahb_hready,
    ahb_hreadyout,
    ahb_hresp,
    ahb_hrdata,
    tms,
    tdi,
    tdo,
    scan_in,
    scan_out,
    scan_en,
    test_mode);
  input clk_core;
  input clk_fabric;
  input tck;
  input rst_core_n;
  input rst_fabric_n;
  input trst_n;
  input opi_valid;
  output opi_ready;
  input opi_first;
  input opi_last;
  input opi_store;
  input [7:0] opi_desc;
  input [7:0] opi_dst;
  input [31:0] opi_mask;
  input opi_idxen;
  input [11:0] opi_offset;
  input [255:0] opi_data;
  output l1q_valid;
  input l1q_ready;
  output l1q_write;
  output [42:0] l1q_addr;
  output [8:0] l1q_tag;
  output [255:0] l1q_wdata;
  output [31:0] l1q_wmask;
  input l1r_valid;
  output l1r_ready;
  input [8:0] l1r_tag;
  input l1r_error;
  input [255:0] l1r_data;
  output wb_valid;
  input wb_ready;
  output [7:0] wb_reg;
  output [1:0] wb_group;
  output [7:0] wb_mask;
  output wb_error;
  output [255:0] wb_data;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  input tms;
  input tdi;
  output tdo;
  input [31:0] scan_in;
  output [31:0] scan_out;
  input scan_en;
  input test_mode;

  wire core_sync0_qn;
  wire core_rst_n;
  wire fabric_sync0_qn;
  wire fabric_rst_n;
  wire part_ready;
  wire ready_qn;
  wire gclk;
  wire data_qn;
  wire lockup_q;
  wire tck_n;
  wire tdo_qn;
  wire one;
  wire zero;

  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
  DECAPx4_ASAP7_75t_R DECAP_0 ();
  TIEHIx1_ASAP7_75t_R tie_one (.H(one));
  TIELOx1_ASAP7_75t_R tie_zero (.L(zero));

  SDFHx1_ASAP7_75t_R core_sync0 (.QN(core_sync0_qn),
    .D(rst_core_n),
    .SE(scan_en),
    .SI(scan_in[0]),
    .CLK(clk_core));
  SDFHx1_ASAP7_75t_R core_sync1 (.QN(core_rst_n),
    .D(core_sync0_qn),
    .SE(scan_en),
    .SI(core_sync0_qn),
    .CLK(clk_core));
  DLLx1_ASAP7_75t_R lockup (.Q(lockup_q),
    .D(core_rst_n),
    .CLK(clk_core));
  DFFHQNx1_ASAP7_75t_R fabric_sync0 (.QN(fabric_sync0_qn),
    .D(rst_fabric_n),
    .CLK(clk_fabric));
  DFFHQNx1_ASAP7_75t_R fabric_sync1 (.QN(fabric_rst_n),
    .D(fabric_sync0_qn),
    .CLK(clk_fabric));

  lsu_part u_part0 (.clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .ready(part_ready));

  DFFHQNx1_ASAP7_75t_R ready_stuck (.QN(ready_qn),
    .D(ready_qn),
    .CLK(clk_core));
  assign opi_ready = ready_qn;
  AND2x2_ASAP7_75t_R valid_and (.Y(l1q_valid),
    .A(core_rst_n),
    .B(opi_valid));
  AND2x2_ASAP7_75t_R write_and (.Y(l1q_write),
    .A(core_rst_n),
    .B(opi_store));
  AND2x2_ASAP7_75t_R wb_and (.Y(wb_valid),
    .A(core_rst_n),
    .B(l1r_valid));
  AND2x2_ASAP7_75t_R error_and (.Y(wb_error),
    .A(core_rst_n),
    .B(l1r_error));
  BUFx2_ASAP7_75t_R l1r_buf (.Y(l1r_ready),
    .A(core_rst_n));
  BUFx2_ASAP7_75t_R hready_buf (.Y(ahb_hreadyout),
    .A(fabric_rst_n));
  BUFx2_ASAP7_75t_R hresp_buf (.Y(ahb_hresp),
    .A(zero));

  ICGx2_ASAP7_75t_R data_gate (.GCLK(gclk),
    .ENA(opi_valid),
    .SE(scan_en),
    .CLK(clk_core));
  DFFHQNx1_ASAP7_75t_R data_reg (.QN(data_qn),
    .D(opi_data[0]),
    .CLK(gclk));
  INVx1_ASAP7_75t_R data_inv (.Y(wb_data[0]),
    .A(data_qn));

  INVx1_ASAP7_75t_R tck_inv (.Y(tck_n),
    .A(tck));
  DFFASRHQNx1_ASAP7_75t_R tdo_reg (.QN(tdo_qn),
    .D(tdi),
    .RESETN(trst_n),
    .SETN(one),
    .CLK(tck_n));
  INVx1_ASAP7_75t_R tdo_inv (.Y(tdo),
    .A(tdo_qn));

  assign scan_out = 32'b0;

endmodule
