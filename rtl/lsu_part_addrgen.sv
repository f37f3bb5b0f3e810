// ----------------------------------------------------------------------------
// lsu_part_addrgen.sv : lane walk, address generation, bound check
// ----------------------------------------------------------------------------
module lsu_part_addrgen #(
  parameter int NUM_SLOTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // command queue head
  input  logic         head_valid,
  output logic         head_pop,
  input  logic         head_store,
  input  logic [3:0]   head_dfmt,
  input  logic [47:0]  head_base,
  input  logic [13:0]  head_stride,
  input  logic [31:0]  head_num_records,
  input  logic         head_idxen,
  input  logic [11:0]  head_offset,
  input  logic [7:0]   head_mask,
  input  logic         head_bound_en,

  // address beat buffer head
  input  logic         lanes_valid,
  output logic         lanes_pop,
  input  logic [255:0] lanes_data,

  // operation context and store queue
  input  logic         context_ready,
  input  logic [3:0]   context_tag,
  output logic         context_push,
  input  logic         store_ready,
  output logic         store_push,

  // split stage row
  input  logic         stall,
  output logic         row_valid,
  output logic         row_store,
  output logic [3:0]   row_tag,
  output logic [2:0]   row_group,
  output logic [1:0]   row_dword,
  output logic [2:0]   row_size,
  output logic         row_first_op,
  output logic         row_first_group,
  output logic         row_last_op,
  output logic         row_active   [NUM_SLOTS],
  output logic         row_oob      [NUM_SLOTS],
  output logic [42:0]  row_sector   [NUM_SLOTS],
  output logic [42:0]  row_sector1  [NUM_SLOTS],
  output logic [4:0]   row_offset   [NUM_SLOTS],
  output logic         row_straddle [NUM_SLOTS],

  output logic         idle
);

  localparam int GROUPS = (8 + NUM_SLOTS - 1) / NUM_SLOTS;
  localparam int INFO_W = 16;

  // ==========================================================================
  // Operation register
  // ==========================================================================
  // The queue head is copied into an operation register with its element
  // size decoded, so the walk never waits on the queue read. The context
  // entry or store queue entry is taken at the same time.
  logic        op_valid;
  logic        op_load;
  logic        op_done;
  logic        op_store;
  logic [3:0]  op_tag;
  logic [47:0] op_base;
  logic [13:0] op_stride;
  logic [31:0] op_records;
  logic        op_idxen;
  logic [11:0] op_offset;
  logic [7:0]  op_mask;
  logic        op_bound_en;
  logic [4:0]  op_bytes;
  logic [1:0]  op_last_dword;
  logic [4:0]  head_bytes;

  assign head_bytes = lsu_pkg::dfmt_bytes(head_dfmt);

  assign op_load = head_valid & (head_store ? store_ready : context_ready) & (~op_valid | op_done);

  assign head_pop     = op_load;
  assign context_push = op_load & ~head_store;
  assign store_push   = op_load & head_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (op_load) begin
      op_valid <= 1'b1;
    end else if (op_done) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      op_store      <= head_store;
      op_tag        <= context_tag;
      op_base       <= head_base;
      op_stride     <= head_stride;
      op_records    <= head_num_records;
      op_idxen      <= head_idxen;
      op_offset     <= head_offset;
      op_mask       <= head_mask;
      op_bound_en   <= head_bound_en;
      op_bytes      <= head_bytes;
      op_last_dword <= (head_bytes == 5'd0) ? 2'd0 : 2'(({1'b0, head_bytes} - 6'd1) >> 2);
    end
  end

  // ==========================================================================
  // Lane walk
  // ==========================================================================
  logic [2:0]  walk_group;
  logic [1:0]  walk_dword;
  logic        at_last_dword;
  logic        at_last_group;
  logic        walk_first;
  logic        walk_issue;
  logic [4:0]  remain_bytes;
  logic [2:0]  dword_size;
  logic [13:0] dword_offset;
  logic [13:0] bound_offset;

  assign at_last_dword = walk_dword == op_last_dword;
  assign at_last_group = walk_group == 3'(GROUPS - 1);
  assign walk_first    = (walk_group == 3'd0) & (walk_dword == 2'd0);
  assign walk_issue    = op_valid & lanes_valid & ~stall;
  assign op_done       = walk_issue & at_last_dword & at_last_group;
  assign lanes_pop     = op_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_group <= '0;
      walk_dword <= '0;
    end else if (walk_issue) begin
      if (!at_last_dword) begin
        walk_dword <= walk_dword + 2'd1;
      end else begin
        walk_dword <= '0;
        walk_group <= at_last_group ? 3'd0 : walk_group + 3'd1;
      end
    end
  end

  // dword size and the immediate part of the address
  assign remain_bytes = op_bytes - {1'b0, walk_dword, 2'b00};
  assign dword_size   = (op_bytes == 5'd0)     ? 3'd0 :
                        (remain_bytes > 5'd4) ? 3'd4 : remain_bytes[2:0];
  assign dword_offset = {2'b00, op_offset} + {10'd0, walk_dword, 2'b00};
  assign bound_offset = dword_offset + {11'd0, dword_size};

  // pipeline registers hold while split stalls
  logic stage_clk;

  lsu_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // ==========================================================================
  // Stage 1: lane values
  // ==========================================================================
  logic               s1_valid;
  logic [INFO_W-1:0]  s1_info;
  logic [31:0]        s1_value  [NUM_SLOTS];
  logic               s1_active [NUM_SLOTS];
  logic [47:0]        s1_base;
  logic [13:0]        s1_stride;
  logic [31:0]        s1_records;
  logic               s1_idxen;
  logic               s1_bound_en;
  logic               s1_format_ok;
  logic [13:0]        s1_dword_offset;
  logic [13:0]        s1_bound_offset;
  logic [INFO_W-1:0]  walk_info;

  assign walk_info = {op_store, op_tag, walk_group, walk_dword, dword_size,
                      walk_first, walk_dword == 2'd0, at_last_dword & at_last_group};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= walk_issue;
    end
  end

  always_ff @(posedge stage_clk) begin
    s1_info         <= walk_info;
    s1_base         <= op_base;
    s1_stride       <= op_idxen ? op_stride : 14'd1;
    s1_records      <= op_records;
    s1_idxen        <= op_idxen;
    s1_bound_en     <= op_bound_en;
    s1_format_ok    <= op_bytes != 5'd0;
    s1_dword_offset <= dword_offset;
    s1_bound_offset <= bound_offset;
  end

  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_stage1
    logic [3:0] lane;

    assign lane = {1'b0, walk_group} * 4'(NUM_SLOTS) + 4'(k);

    always_ff @(posedge stage_clk) begin
      s1_value[k]  <= lanes_data[lane[2:0]*32 +: 32];
      s1_active[k] <= (lane < 4'd8) & op_mask[lane[2:0]];
    end
  end

  // ==========================================================================
  // Stage 2: product in carry-save form and bound terms
  // ==========================================================================
  // The lane value times the stride is reduced from 14 partial products to a
  // sum and a carry row, and stage 3 adds them with the base and offset in
  // one carry-propagate adder. An offset-mode lane multiplies by one. The
  // rows are 48 bits wide, because the address wraps modulo 2^48 and a
  // narrower carry-save form could leave a stray carry at bit 46.
  function automatic logic [2*48-1:0] reduce(input logic [47:0] a, input logic [47:0] b,
                                             input logic [47:0] c);
    logic [47:0] sum;
    logic [47:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  logic               s2_valid;
  logic [INFO_W-1:0]  s2_info;
  logic               s2_index_oob    [NUM_SLOTS];
  logic [32:0]        s2_extent       [NUM_SLOTS];
  logic               s2_active       [NUM_SLOTS];
  logic [47:0]        s2_base;
  logic [31:0]        s2_records;
  logic               s2_idxen;
  logic               s2_bound_en;
  logic               s2_format_ok;
  logic [13:0]        s2_dword_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (!stall) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    s2_info         <= s1_info;
    s2_base         <= s1_base;
    s2_records      <= s1_records;
    s2_idxen        <= s1_idxen;
    s2_bound_en     <= s1_bound_en;
    s2_format_ok    <= s1_format_ok;
    s2_dword_offset <= s1_dword_offset;
  end

  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_stage2
    logic [47:0] partial [14];
    logic [47:0] level1  [10];
    logic [47:0] level2  [7];
    logic [47:0] level3  [5];
    logic [47:0] level4  [4];
    logic [47:0] level5  [3];
    logic [47:0] sum;
    logic [47:0] carry;
    // The carry-save rows are declared a slot at a time: as arrays over the
    // slots, synthesis took them for memories, dropped their constant bit
    // columns and named each flip-flop after its bit in the narrowed word.
    logic [47:0] s2_sum;
    logic [47:0] s2_carry;

    always_comb begin
      for (int i = 0; i < 14; i++) begin
        partial[i] = s1_stride[i] ? (48'(s1_value[k]) << i) : 48'd0;
      end

      // 14 rows to 10
      for (int g = 0; g < 4; g++) begin
        {level1[2*g], level1[2*g+1]} = reduce(partial[3*g], partial[3*g+1], partial[3*g+2]);
      end
      level1[8] = partial[12];
      level1[9] = partial[13];

      // 10 rows to 7
      for (int g = 0; g < 3; g++) begin
        {level2[2*g], level2[2*g+1]} = reduce(level1[3*g], level1[3*g+1], level1[3*g+2]);
      end
      level2[6] = level1[9];

      // 7 rows to 5
      for (int g = 0; g < 2; g++) begin
        {level3[2*g], level3[2*g+1]} = reduce(level2[3*g], level2[3*g+1], level2[3*g+2]);
      end
      level3[4] = level2[6];

      // 5 rows to 4, to 3, to 2
      {level4[0], level4[1]} = reduce(level3[0], level3[1], level3[2]);
      level4[2] = level3[3];
      level4[3] = level3[4];
      {level5[0], level5[1]} = reduce(level4[0], level4[1], level4[2]);
      level5[2] = level4[3];
      {sum, carry} = reduce(level5[0], level5[1], level5[2]);
    end

    always_ff @(posedge stage_clk) begin
      s2_sum          <= sum;
      s2_carry        <= carry;
      s2_index_oob[k] <= s1_value[k] >= s1_records;
      s2_extent[k]    <= 33'(s1_value[k]) + 33'(s1_bound_offset);
      s2_active[k]    <= s1_active[k];
    end
  end

  // ==========================================================================
  // Stage 3: byte address and out-of-bounds flag
  // ==========================================================================
  logic               s3_valid;
  logic [INFO_W-1:0]  s3_info;
  logic               s3_oob     [NUM_SLOTS];
  logic               s3_active  [NUM_SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (!stall) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    s3_info <= s2_info;
  end

  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_stage3
    logic        beyond;
    logic [47:0] first_sum;
    logic [47:0] first_carry;
    logic [47:0] last_sum;
    logic [47:0] last_carry;
    logic [47:0] s2_sum;
    logic [47:0] s2_carry;
    logic [47:0] s3_address;

    assign s2_sum   = g_stage2[k].s2_sum;
    assign s2_carry = g_stage2[k].s2_carry;
    assign beyond = s2_idxen ? s2_index_oob[k] : (s2_extent[k] > {1'b0, s2_records});

    // base, offset and the product rows meet in two carry-save levels
    assign first_sum   = s2_base ^ s2_sum ^ s2_carry;
    assign first_carry = ((s2_base & s2_sum) | (s2_base & s2_carry) |
                          (s2_sum & s2_carry)) << 1;
    assign last_sum    = first_sum ^ first_carry ^ 48'(s2_dword_offset);
    assign last_carry  = ((first_sum & first_carry) | (first_sum & 48'(s2_dword_offset)) |
                          (first_carry & 48'(s2_dword_offset))) << 1;

    always_ff @(posedge stage_clk) begin
      s3_address    <= last_sum + last_carry;
      s3_oob[k]     <= ~s2_format_ok | (s2_bound_en & beyond);
      s3_active[k]  <= s2_active[k];
    end
  end

  // ==========================================================================
  // Stage 4: sector numbers and straddle, registered for the split stage
  // ==========================================================================
  logic [INFO_W-1:0] row_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (!stall) begin
      row_valid <= s3_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    row_info <= s3_info;
  end

  assign {row_store, row_tag, row_group, row_dword, row_size, row_first_op,
          row_first_group, row_last_op} = row_info;

  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_stage4
    logic [5:0]  reach;
    logic [47:0] s3_address;

    assign s3_address = g_stage3[k].s3_address;
    assign reach = {1'b0, s3_address[4:0]} + {3'd0, s3_info[5:3]};

    always_ff @(posedge stage_clk) begin
      row_sector[k]   <= s3_address[47:5];
      row_sector1[k]  <= s3_address[47:5] + 43'd1;
      row_offset[k]   <= s3_address[4:0];
      row_straddle[k] <= reach > 6'd32;
      row_active[k]   <= s3_active[k];
      row_oob[k]      <= s3_oob[k];
    end
  end

  assign idle = ~op_valid & ~s1_valid & ~s2_valid & ~s3_valid & ~row_valid;

endmodule
