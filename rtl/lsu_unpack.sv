// ----------------------------------------------------------------------------
// lsu_unpack.sv : element dword to 32-bit source components
// ----------------------------------------------------------------------------
module lsu_unpack (
  input  logic [31:0]  dword,
  input  logic [3:0]   dfmt,
  input  logic [2:0]   nfmt,
  input  logic [1:0]   dword_index,
  output logic [127:0] comp,
  output logic [3:0]   comp_valid
);

  import lsu_pkg::*;

  // --------------------------------------------------------------------------
  // Normalized integers
  // --------------------------------------------------------------------------
  // x/(2^n-1) in binary is x repeated every n bits. With x shifted so that
  // its leading one is the top bit, the FP32 mantissa is read from copies of
  // it. The remainder is never exactly half, so rounding adds the guard bit
  // to the last copy. That copy's low bit is a zero shifted in, so the carry
  // stops there, except when the leading one is already the top bit and the
  // input itself can be incremented instead. The maximum input, whose carry
  // reaches the exponent, is a constant 1.0.

  function automatic logic [7:0] normalize8(input logic [7:0] x, input logic [7:0] first);
    logic [7:0] shifted;
    shifted = 8'd0;
    for (int i = 0; i < 8; i++) begin
      shifted = shifted | ({8{first[i]}} & 8'(x << (7 - i)));
    end
    return shifted;
  endfunction

  function automatic logic [7:0] leading_one8(input logic [7:0] x);
    logic [8:0] above;
    logic [7:0] first;
    above[8] = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      above[i] = above[i+1] | x[i];
    end
    for (int i = 0; i < 8; i++) begin
      first[i] = x[i] & ~above[i+1];
    end
    return first;
  endfunction

  function automatic logic [15:0] leading_one16(input logic [15:0] x);
    logic [16:0] above;
    logic [15:0] first;
    above[16] = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      above[i] = above[i+1] | x[i];
    end
    for (int i = 0; i < 16; i++) begin
      first[i] = x[i] & ~above[i+1];
    end
    return first;
  endfunction

  function automatic logic [3:0] position(input logic [15:0] first);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{first[i]}} & 4'(i));
    end
    return index;
  endfunction

  function automatic logic [31:0] unorm8(input logic [7:0] x);
    logic [7:0] first;
    logic [7:0] normal;
    logic [7:0] last_copy;
    first     = leading_one8(x);
    normal    = normalize8(x, first);
    last_copy = x[7] ? x + 8'd1 : normal | 8'd1;
    if (x == 8'h00) begin
      return 32'h0000_0000;
    end
    if (x == 8'hFF) begin
      return 32'h3F80_0000;
    end
    return {1'b0, 8'd119 + 8'(position({8'd0, first})), normal[6:0], normal, last_copy};
  endfunction

  function automatic logic [31:0] unorm16(input logic [15:0] x);
    logic [15:0] first;
    logic [15:0] normal;
    logic [8:0]  low;
    logic [14:0] high;
    first  = leading_one16(x);
    normal = 16'd0;
    for (int i = 0; i < 16; i++) begin
      normal = normal | ({16{first[i]}} & 16'(x << (15 - i)));
    end
    low  = {1'b0, normal[15:8]} + 9'(normal[7]);
    high = x[15] ? x[14:0] + 15'(x[15:7] == 9'h1FF) : {normal[14:1], normal[0] | low[8]};
    if (x == 16'h0000) begin
      return 32'h0000_0000;
    end
    if (x == 16'hFFFF) begin
      return 32'h3F80_0000;
    end
    return {1'b0, 8'd111 + 8'(position(first)), high, low[7:0]};
  endfunction

  function automatic logic [31:0] snorm8(input logic [7:0] x);
    logic [6:0] magnitude;
    logic [7:0] first;
    logic [6:0] normal;
    logic [3:0] low;
    logic [6:0] last_copy;
    magnitude = x[7] ? 7'(-x) : x[6:0];
    first     = leading_one8({1'b0, magnitude});
    normal    = 7'd0;
    for (int i = 0; i < 7; i++) begin
      normal = normal | ({7{first[i]}} & 7'(magnitude << (6 - i)));
    end
    low       = {1'b0, normal[6:4]} + 4'(normal[3]);
    last_copy = magnitude[6] ? magnitude + 7'(magnitude[6:3] == 4'hF) : {normal[6:1], normal[0] | low[3]};
    if (x == 8'h00) begin
      return 32'h0000_0000;
    end
    if ((x == 8'h80) || (magnitude == 7'h7F)) begin
      return {x[7], 31'h3F80_0000};
    end
    return {x[7], 8'd120 + 8'(position({8'd0, first})), normal[5:0], normal, last_copy, low[2:0]};
  endfunction

  // A negative input is normalized by the leading one of its complement,
  // which the magnitude shares unless the magnitude is a power of two. That
  // keeps the negation off the leading-one search, and the power of two has
  // a constant mantissa.
  function automatic logic [31:0] snorm16(input logic [15:0] x);
    logic [14:0] flipped;
    logic [14:0] low_mask;
    logic [14:0] magnitude;
    logic        power_of_two;
    logic [15:0] first;
    logic [15:0] lowest;
    logic [14:0] normal;
    logic [9:0]  low;
    logic [13:0] high;
    flipped     = x[14:0] ^ {15{x[15]}};
    low_mask[0] = 1'b1;
    for (int i = 1; i < 15; i++) begin
      low_mask[i] = low_mask[i-1] & ~x[i-1];
    end
    magnitude    = x[15] ? flipped ^ low_mask : x[14:0];
    power_of_two = x[15] & (&(x[14:0] | low_mask));
    first        = leading_one16({1'b0, flipped});
    lowest       = {1'b0, low_mask & x[14:0]};
    normal       = 15'd0;
    for (int i = 0; i < 15; i++) begin
      normal = normal | ({15{first[i]}} & 15'(magnitude << (14 - i)));
    end
    low  = {1'b0, normal[14:6]} + 10'(normal[5]);
    high = magnitude[14] ? magnitude[13:0] + 14'(magnitude[14:5] == 10'h3FF) : {normal[13:1], normal[0] | low[9]};
    if (x == 16'h0000) begin
      return 32'h0000_0000;
    end
    if ((x == 16'h8000) || (magnitude == 15'h7FFF)) begin
      return {x[15], 31'h3F80_0000};
    end
    if (power_of_two) begin
      return {1'b1, 8'd112 + 8'(position(lowest)), 23'h00_0100};
    end
    return {x[15], 8'd112 + 8'(position(first)), high, low[8:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Half precision
  // --------------------------------------------------------------------------
  function automatic logic [31:0] half_to_single(input logic [15:0] h);
    logic [3:0]  lead;
    logic [9:0]  aligned;
    lead = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (h[i]) begin
        lead = 4'(i);
      end
    end
    aligned = h[9:0] << (4'd10 - lead);
    if (h[14:10] == 5'h1F) begin
      // a NaN keeps its payload and becomes quiet
      return {h[15], 8'hFF, (h[9:0] != 10'd0), h[8:0], 13'd0};
    end
    if (h[14:10] != 5'd0) begin
      return {h[15], 8'(h[14:10]) + 8'd112, h[9:0], 13'd0};
    end
    if (h[9:0] == 10'd0) begin
      return {h[15], 31'd0};
    end
    return {h[15], 8'd103 + 8'(lead), aligned, 13'd0};
  endfunction

  // --------------------------------------------------------------------------
  // Per-field conversion
  // --------------------------------------------------------------------------
  function automatic logic [31:0] convert8(input logic [7:0] x, input logic [2:0] number_format);
    case (number_format)
      NFMT_UNORM: return unorm8(x);
      NFMT_SNORM: return snorm8(x);
      NFMT_SINT:  return {{24{x[7]}}, x};
      default:    return {24'd0, x};
    endcase
  endfunction

  function automatic logic [31:0] convert16(input logic [15:0] x, input logic [2:0] number_format);
    case (number_format)
      NFMT_UNORM: return unorm16(x);
      NFMT_SNORM: return snorm16(x);
      NFMT_SINT:  return {{16{x[15]}}, x};
      NFMT_FLOAT: return half_to_single(x);
      default:    return {16'd0, x};
    endcase
  endfunction

  logic [31:0] byte_value [4];
  logic [31:0] half_value [2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_value[b] = convert8(dword[8*b +: 8], nfmt);
    end
    for (int h = 0; h < 2; h++) begin
      half_value[h] = convert16(dword[16*h +: 16], nfmt);
    end
  end

  // --------------------------------------------------------------------------
  // Component placement
  // --------------------------------------------------------------------------
  always_comb begin
    comp       = 128'd0;
    comp_valid = 4'd0;
    case (dfmt)
      DFMT_8: begin
        comp_valid = {3'd0, dword_index == 2'd0};
      end
      DFMT_16, DFMT_32: begin
        comp_valid = {3'd0, dword_index == 2'd0};
      end
      DFMT_8_8, DFMT_16_16: begin
        comp_valid = {2'd0, {2{dword_index == 2'd0}}};
      end
      DFMT_8_8_8_8: begin
        comp_valid = {4{dword_index == 2'd0}};
      end
      DFMT_32_32: begin
        comp_valid = {2'd0, dword_index == 2'd1, dword_index == 2'd0};
      end
      DFMT_16_16_16_16: begin
        comp_valid = {{2{dword_index == 2'd1}}, {2{dword_index == 2'd0}}};
      end
      DFMT_32_32_32: begin
        comp_valid = {1'b0, dword_index == 2'd2, dword_index == 2'd1, dword_index == 2'd0};
      end
      DFMT_32_32_32_32: begin
        comp_valid = 4'b0001 << dword_index;
      end
      default: begin
        comp_valid = 4'd0;
      end
    endcase

    case (dfmt)
      DFMT_8, DFMT_8_8, DFMT_8_8_8_8: begin
        for (int c = 0; c < 4; c++) begin
          comp[32*c +: 32] = comp_valid[c] ? byte_value[c] : 32'd0;
        end
      end
      DFMT_16, DFMT_16_16, DFMT_16_16_16_16: begin
        for (int c = 0; c < 4; c++) begin
          comp[32*c +: 32] = comp_valid[c] ? half_value[c % 2] : 32'd0;
        end
      end
      default: begin
        for (int c = 0; c < 4; c++) begin
          comp[32*c +: 32] = comp_valid[c] ? dword : 32'd0;
        end
      end
    endcase
  end

endmodule
