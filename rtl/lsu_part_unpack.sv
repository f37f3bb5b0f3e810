// ----------------------------------------------------------------------------
// lsu_part_unpack.sv : per-slot unpack and component select
// ----------------------------------------------------------------------------
module lsu_part_unpack #(
  parameter int NUM_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // extracted dwords
  input  logic         x_valid,
  output logic         x_ready,
  input  logic [3:0]   x_dfmt,
  input  logic [2:0]   x_nfmt,
  input  logic [11:0]  x_dst_sel,
  input  logic [7:0]   x_dst,
  input  logic [7:0]   x_mask,
  input  logic [2:0]   x_group,
  input  logic [1:0]   x_dword,
  input  logic         x_first_op,
  input  logic         x_first_pass,
  input  logic         x_row_done,
  input  logic         x_write      [NUM_SLOTS],
  input  logic         x_data_valid [NUM_SLOTS],
  input  logic         x_error      [NUM_SLOTS],
  input  logic [31:0]  x_data       [NUM_SLOTS],

  // to beat assembly
  output logic         u_valid,
  input  logic         u_accept,
  output logic [2:0]   u_group,
  output logic         u_first_op,
  output logic         u_first_pass,
  output logic         u_row_done,
  output logic [2:0]   u_ncomp,
  output logic [7:0]   u_dst,
  output logic [7:0]   u_mask,
  output logic [3:0]   u_beat_write,
  output logic [3:0]   u_beat_done,
  output logic         u_write [NUM_SLOTS],
  output logic         u_error [NUM_SLOTS],
  output logic [127:0] u_value [NUM_SLOTS],

  output logic         idle
);

  localparam int NS     = NUM_SLOTS;
  localparam int GROUPS = (8 + NUM_SLOTS - 1) / NUM_SLOTS;

  assign x_ready     = ~u_valid | u_accept;

  // ==========================================================================
  // Component placement
  // ==========================================================================
  // A beat is written by the row of the dword that holds its source
  // component. Constant and missing components take the dword of the
  // component with the beat's own number.
  logic [2:0]  ncomp;
  logic [1:0]  cwidth;
  logic [31:0] one_value;
  logic [3:0]  beat_write;
  logic [3:0]  from_source;
  logic [1:0]  source     [4];
  logic [31:0] constant   [4];

  function automatic logic [1:0] dword_of(input logic [1:0] component, input logic [1:0] width);
    case (width)
      2'd0:    dword_of = 2'd0;
      2'd1:    dword_of = {1'b0, component[1]};
      default: dword_of = component;
    endcase
  endfunction

  assign ncomp     = lsu_pkg::dfmt_ncomp(x_dfmt);
  assign cwidth    = lsu_pkg::dfmt_cwidth(x_dfmt);
  assign one_value = ((x_nfmt == lsu_pkg::NFMT_UNORM) ||
                      (x_nfmt == lsu_pkg::NFMT_SNORM) ||
                      (x_nfmt == lsu_pkg::NFMT_FLOAT)) ? 32'h3F80_0000 : 32'd1;

  always_comb begin
    logic [2:0] select;
    logic [1:0] owner;
    for (int j = 0; j < 4; j++) begin
      select         = x_dst_sel[3*j +: 3];
      source[j]      = select[1:0];
      from_source[j] = select[2] & ({1'b0, select[1:0]} < ncomp);
      constant[j]    = (select == lsu_pkg::SEL_ONE) ? one_value : 32'd0;
      owner          = from_source[j] ? dword_of(select[1:0], cwidth) : dword_of(2'(j), cwidth);
      beat_write[j]  = (3'(j) < ncomp) & (owner == x_dword);
    end
  end

  // ==========================================================================
  // Unpack per slot
  // ==========================================================================
  logic [127:0] lane_value [NS];
  logic         first_valid [NS];
  logic         constant_valid [NS];

  // A constant select stays ONE while the lane's dword 0 is in bounds, even
  // when the later dword that owns the beat is out of bounds, so dword 0's
  // verdict is kept through the lane group.
  always_ff @(posedge clk) begin
    for (int k = 0; k < NS; k++) begin
      if (!rst_n) begin
        first_valid[k] <= 1'b0;
      end else if (x_valid && x_ready && (x_dword == 2'd0) && x_write[k]) begin
        first_valid[k] <= x_data_valid[k];
      end
    end
  end

  for (genvar k = 0; k < NS; k++) begin : g_slot
    logic [127:0] components;

    lsu_unpack u_unpack (
      .dword       (x_data[k]),
      .dfmt        (x_dfmt),
      .nfmt        (x_nfmt),
      .dword_index (x_dword),
      .comp        (components),
      .comp_valid  ()
    );

    assign constant_valid[k] = (x_dword == 2'd0) ? x_data_valid[k] : first_valid[k];

    always_comb begin
      for (int j = 0; j < 4; j++) begin
        if (from_source[j]) begin
          lane_value[k][32*j +: 32] = x_data_valid[k] ? components[32*source[j] +: 32] : 32'd0;
        end else begin
          lane_value[k][32*j +: 32] = constant_valid[k] ? constant[j] : 32'd0;
        end
      end
    end
  end

  // ==========================================================================
  // Unpack register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else if (x_ready) begin
      u_valid <= x_valid;
    end
  end

  logic unpack_clk;

  lsu_clock_gate u_unpack_gate (
    .clk     (clk),
    .enable  (x_ready & x_valid),
    .scan_en (scan_en),
    .gclk    (unpack_clk)
  );

  always_ff @(posedge unpack_clk) begin
    u_group      <= x_group;
    u_first_op   <= x_first_op;
    u_first_pass <= x_first_pass;
    u_row_done   <= x_row_done;
    u_ncomp      <= ncomp;
    u_dst        <= x_dst;
    u_mask       <= x_mask;
    u_beat_write <= beat_write;
    u_beat_done  <= beat_write & {4{x_row_done & (x_group == 3'(GROUPS - 1))}};
    for (int k = 0; k < NS; k++) begin
      u_write[k] <= x_write[k];
      u_error[k] <= x_error[k] & x_data_valid[k];
      u_value[k] <= lane_value[k];
    end
  end

  assign idle = ~u_valid;

endmodule
