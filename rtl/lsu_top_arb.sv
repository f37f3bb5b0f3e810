// ----------------------------------------------------------------------------
// lsu_top_arb.sv : L1 request arbiter and request port register
// ----------------------------------------------------------------------------
module lsu_top_arb (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,

  // partition sector requests
  input  logic [3:0]        req_valid,
  output logic [3:0]        req_ready,
  input  logic [3:0]        req_write,
  input  logic [3:0][42:0]  req_addr,
  input  logic [3:0][5:0]   req_entry,
  input  logic [3:0][255:0] req_wdata,
  input  logic [3:0][31:0]  req_wmask,

  // descriptor fill
  input  logic              fill_start,
  output logic              fill_ready,
  input  logic [42:0]       fill_addr,
  input  logic [7:0]        fill_index,

  // L1 request port
  output logic              l1q_valid,
  input  logic              l1q_ready,
  output logic              l1q_write,
  output logic [42:0]       l1q_addr,
  output logic [8:0]        l1q_tag,
  output logic [255:0]      l1q_wdata,
  output logic [31:0]       l1q_wmask,

  output logic              idle
);

  // Source 4 is the descriptor fill.
  localparam int FILL = 4;

  // The port word is split into select groups by pin position: two byte
  // lanes of write data with their two mask bits each, and the control
  // fields (write, tag, address) in two groups.
  localparam int LANE_GROUPS = 16;
  localparam int CTRL_WIDTH  = 1 + 9 + 43;
  localparam int CTRL_SPLIT  = 27;
  localparam int GROUPS      = LANE_GROUPS + 2;

  // Arbiter state: held flags, round-robin pointer, fill flag and port
  // valid, in one vector so that every copy has the same next state.
  // The fill flag follows the descriptor logic's fill state exactly: it is
  // set as that state is entered and cleared by the grant that leaves it.
  localparam int HELD  = 0;
  localparam int LAST  = 4;
  localparam int FLAG  = 6;
  localparam int VALID = 7;
  localparam int STATE = 8;

  localparam logic [STATE-1:0] STATE_RESET = 8'b0_0_11_0000;

  // The fill goes first, because every later operation waits for it.
  // Partitions are served round robin.
  function automatic logic [4:0] pick(input logic [STATE-1:0] state);
    logic [4:0] found;
    logic [1:0] last;
    found = 5'd0;
    last  = state[LAST+:2];
    for (int i = 4; i >= 1; i--) begin
      if (state[HELD + 32'(2'(last + 2'(i)))]) begin
        found = 5'd1 << (last + 2'(i));
      end
    end
    if (state[FLAG]) begin
      found = 5'd1 << FILL;
    end
    return found;
  endfunction

  // The picked source moves whenever the port register is free or taken.
  function automatic logic [STATE-1:0] advance(input logic [STATE-1:0] state, input logic [3:0] capture,
                                               input logic fill_start, input logic l1q_ready);
    logic [STATE-1:0] next;
    logic [4:0]       grant;
    logic             out_load;
    out_load = ~state[VALID] | l1q_ready;
    grant    = out_load ? pick(state) : 5'd0;
    next     = state;
    next[HELD+:4] = (state[HELD+:4] & ~grant[3:0]) | capture;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        next[LAST+:2] = 2'(p);
      end
    end
    next[FLAG] = fill_start | (state[FLAG] & ~grant[FILL]);
    if (out_load) begin
      next[VALID] = grant != 5'd0;
    end
    return next;
  endfunction

  // The held words and the group selects are unpacked arrays, because
  // Icarus takes no loop variable in both indices of a packed array.
  logic [3:0]                  capture;
  logic [CTRL_WIDTH-1:0]       held_ctrl    [4];
  logic [255:0]                held_wdata   [4];
  logic [31:0]                 held_wmask   [4];

  logic [STATE-1:0]            state;
  logic [STATE-1:0]            state_next;
  logic [4:0]                  grant;
  logic                        out_load;
  logic                        port_load;
  logic                        port_pick;
  logic                        port_clk;

  logic [4:0]                  group_select [GROUPS];

  logic [CTRL_WIDTH-1:0]       fill_ctrl;
  logic [CTRL_WIDTH-1:0]       merge_ctrl;
  logic [255:0]                merge_wdata;
  logic [31:0]                 merge_wmask;

  // ==========================================================================
  // Arbiter state
  // ==========================================================================

  assign state_next = advance(state, capture, fill_start, l1q_ready);
  assign out_load   = ~state[VALID] | l1q_ready;
  assign grant      = out_load ? pick(state) : 5'd0;
  assign port_load  = grant != 5'd0;
  assign port_pick  = pick(state) != 5'd0;
  assign fill_ready = grant[FILL];
  assign l1q_valid  = state[VALID];

  // Each partition has a registered ready, which keeps its order.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state     <= STATE_RESET;
      req_ready <= 4'd0;
    end else begin
      state     <= state_next;
      req_ready <= ~state_next[HELD+:4];
    end
  end

  // Every select group keeps its own copy of the arbiter state and picks
  // from it, so the wide multiplexer is steered by nearby flip-flops, and
  // l1q_ready reaches only the copies' next state and the port's gate. A
  // request is still taken the cycle after it is held. Each copy gets the
  // same inputs and the same next-state function as the central one, so
  // all copies are equal in every cycle. The copies must not be merged.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [STATE-1:0] group_state;

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        group_state <= STATE_RESET;
      end else begin
        group_state <= advance(group_state, capture, fill_start, l1q_ready);
      end
    end

    assign group_select[g] = pick(group_state);
  end

  // ==========================================================================
  // Partition request registers
  // ==========================================================================

  // One register per partition by the partition's ports, held until the
  // arbiter moves it on. A write carries entry 0 in its tag.
  for (genvar p = 0; p < 4; p++) begin : g_held
    logic                  held_clk;
    logic [CTRL_WIDTH-1:0] ctrl_q;
    logic [255:0]          wdata_q;
    logic [31:0]           wmask_q;

    assign capture[p] = req_valid[p] & req_ready[p];

    lsu_clock_gate u_gate (
      .clk     (clk_core),
      .enable  (capture[p]),
      .scan_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      ctrl_q  <= {req_write[p], 1'b0, 2'(p), req_write[p] ? 6'd0 : req_entry[p], req_addr[p]};
      wdata_q <= req_wdata[p];
      wmask_q <= req_wmask[p];
    end

    assign held_ctrl[p]  = ctrl_q;
    assign held_wdata[p] = wdata_q;
    assign held_wmask[p] = wmask_q;
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  // one-hot AND-OR select, each group from its own copy
  assign fill_ctrl = {1'b0, 1'b1, fill_index, fill_addr};

  always_comb begin
    for (int i = 0; i < CTRL_WIDTH; i++) begin
      merge_ctrl[i] = fill_ctrl[i] & group_select[LANE_GROUPS + i / CTRL_SPLIT][FILL];
      for (int p = 0; p < 4; p++) begin
        merge_ctrl[i] = merge_ctrl[i] | (held_ctrl[p][i] & group_select[LANE_GROUPS + i / CTRL_SPLIT][p]);
      end
    end
    for (int i = 0; i < 256; i++) begin
      merge_wdata[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        merge_wdata[i] = merge_wdata[i] | (held_wdata[p][i] & group_select[i / 16][p]);
      end
    end
    for (int i = 0; i < 32; i++) begin
      merge_wmask[i] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        merge_wmask[i] = merge_wmask[i] | (held_wmask[p][i] & group_select[i / 2][p]);
      end
    end
  end

  // l1q_ready arrives late in the cycle, so the gate opens on a registered
  // pick and l1q_ready selects the load at the flip-flops.
  lsu_clock_gate u_port_gate (
    .clk     (clk_core),
    .enable  (port_pick),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (out_load) begin
      {l1q_tag, l1q_addr} <= merge_ctrl[CTRL_WIDTH-2:0];
      l1q_wdata           <= merge_wdata;
      l1q_wmask           <= merge_wmask;
    end
  end

  // The write flag is a control output, so it has a reset and no clock gate.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      l1q_write <= 1'b0;
    end else if (port_load) begin
      l1q_write <= merge_ctrl[CTRL_WIDTH-1];
    end
  end

  assign idle = (state[HELD+:4] == 4'd0) & ~state[VALID];

endmodule
