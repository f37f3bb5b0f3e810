// ----------------------------------------------------------------------------
// lsu_bist_engine.sv : at-speed march sequencer for one BIST group
// ----------------------------------------------------------------------------
module lsu_bist_engine #(
  parameter int LAST_ADDR = 63
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       bist_active,
  output logic       bist_rd,
  output logic       bist_wr,
  output logic [7:0] bist_addr,
  output logic [7:0] bist_wpat,
  output logic [7:0] bist_rpat,
  output logic       bist_clear,
  output logic       bist_end
);

  localparam logic [7:0] LAST         = 8'(LAST_ADDR);
  localparam logic [3:0] LAST_ELEMENT = 4'd9;

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------
  //  0 up(w55)        1 up(r55,wAA)    2 up(rAA,w55)    3 down(r55,wAA)
  //  4 down(rAA,w55)  5 up(r55)        6 up(w00)        7 up(r00,wFF)
  //  8 down(rFF,w00)  9 up(r00)

  function automatic logic descending(input logic [3:0] element);
    return (element == 4'd3) || (element == 4'd4) || (element == 4'd8);
  endfunction

  function automatic logic has_read(input logic [3:0] element);
    return (element != 4'd0) && (element != 4'd6);
  endfunction

  function automatic logic has_write(input logic [3:0] element);
    return (element != 4'd5) && (element != 4'd9);
  endfunction

  function automatic logic [7:0] read_pattern(input logic [3:0] element);
    case (element)
      4'd1, 4'd3, 4'd5: return 8'h55;
      4'd2, 4'd4:       return 8'hAA;
      4'd8:             return 8'hFF;
      default:          return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] write_pattern(input logic [3:0] element);
    case (element)
      4'd0, 4'd2, 4'd4: return 8'h55;
      4'd1, 4'd3:       return 8'hAA;
      4'd7:             return 8'hFF;
      default:          return 8'h00;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Next position
  // --------------------------------------------------------------------------
  logic       marching;
  logic [3:0] element;
  logic       phase;
  logic       two_ops;
  logic       address_done;
  logic       ops_done;
  logic       element_done;
  logic       march_done;
  logic [3:0] element_next;
  logic       phase_next;
  logic [7:0] addr_next;
  logic [3:0] load_element;
  logic       load_phase;
  logic [7:0] load_addr;

  assign two_ops      = has_read(element) & has_write(element);
  assign address_done = descending(element) ? (bist_addr == 8'd0) : (bist_addr == LAST);
  assign ops_done     = ~two_ops | phase;
  assign element_done = ops_done & address_done;
  assign march_done   = element_done & (element == LAST_ELEMENT);

  always_comb begin
    element_next = element;
    phase_next   = ~ops_done;
    addr_next    = bist_addr;
    if (element_done) begin
      element_next = element + 4'd1;
      addr_next    = descending(element + 4'd1) ? LAST : 8'd0;
    end else if (ops_done) begin
      addr_next = descending(element) ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end
  end

  // the clear cycle loads the first position
  assign load_element = bist_clear ? 4'd0 : element_next;
  assign load_phase   = bist_clear ? 1'b0 : phase_next;
  assign load_addr    = bist_clear ? 8'd0 : addr_next;

  // --------------------------------------------------------------------------
  // Sequencer and bundle registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      marching    <= 1'b0;
      element     <= 4'd0;
      phase       <= 1'b0;
      bist_active <= 1'b0;
      bist_rd     <= 1'b0;
      bist_wr     <= 1'b0;
      bist_addr   <= 8'd0;
      bist_wpat   <= 8'h00;
      bist_rpat   <= 8'h00;
      bist_clear  <= 1'b0;
      bist_end    <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_end   <= 1'b0;

      if (start && !busy) begin
        busy        <= 1'b1;
        bist_active <= 1'b1;
        bist_clear  <= 1'b1;
      end else if (bist_clear || (marching && !march_done)) begin
        marching  <= 1'b1;
        element   <= load_element;
        phase     <= load_phase;
        bist_addr <= load_addr;
        bist_rd   <= has_read(load_element) & ~load_phase;
        bist_wr   <= has_write(load_element) & (load_phase | ~has_read(load_element));
        bist_rpat <= read_pattern(load_element);
        bist_wpat <= write_pattern(load_element);
      end else if (marching) begin
        // one idle cycle lets the collars compare the last read
        marching <= 1'b0;
        bist_rd  <= 1'b0;
        bist_wr  <= 1'b0;
        bist_end <= 1'b1;
      end else if (bist_end) begin
        busy        <= 1'b0;
        bist_active <= 1'b0;
      end
    end
  end

endmodule
