// ----------------------------------------------------------------------------
// lsu_tap.sv : IEEE 1149.1 TAP with BIST instructions
// ----------------------------------------------------------------------------
module lsu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic [8:0]  bist_ctrl,
  input  logic [51:0] bist_status
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  localparam logic [3:0]  IR_IDCODE      = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [31:0] IDCODE         = 32'h14C531E3;

  // state encoding of the standard's state diagram
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0] state;
  logic [3:0] state_next;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n acts without TCK, so these flip-flops use an asynchronous reset
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction changes at the rising edge that leaves Update-IR, half a
  // TCK after the standard's falling edge. No data register is selected in
  // between, so nothing at the ports differs.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Status synchronizers
  // --------------------------------------------------------------------------
  // Every status bit has its own synchronizer. A run's results settle two
  // core cycles before bit 51 falls, and a new select a few core cycles after
  // its Update-DR, long before the next Capture-DR, so the word that the host
  // reads arrives whole.
  logic [51:0] status_sync;

  for (genvar i = 0; i < 52; i++) begin : g_status_sync
    lsu_sync u_sync (
      .clk   (tck),
      .rst_n (1'b1),
      .d     (bist_status[i]),
      .q     (status_sync[i])
    );
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic        select_bypass;
  logic [51:0] dr_shift;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_ctrl   = instruction == IR_BIST_CTRL;
  assign select_status = instruction == IR_BIST_STATUS;
  assign select_bypass = ~(select_idcode | select_ctrl | select_status);

  // one shift register, TDI enters at the top bit of the selected length
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_status) begin
        dr_shift <= status_sync;
      end else if (select_ctrl) begin
        dr_shift <= {43'd0, bist_ctrl};
      end else if (select_idcode) begin
        dr_shift <= {20'd0, IDCODE};
      end else begin
        dr_shift <= 52'd0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift[51] <= tdi;
      for (int i = 0; i < 51; i++) begin
        dr_shift[i] <= dr_shift[i+1];
      end
      if (select_idcode) begin
        dr_shift[31] <= tdi;
      end
      if (select_ctrl) begin
        dr_shift[8] <= tdi;
      end
      if (select_bypass) begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // BIST control, cleared only by trst_n so that a TCK-less reset also drops start
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_ctrl <= 9'd0;
    end else if ((state == UPDATE_DR) && select_ctrl) begin
      bist_ctrl <= dr_shift[8:0];
    end
  end

  // --------------------------------------------------------------------------
  // TDO on the falling edge
  // --------------------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
