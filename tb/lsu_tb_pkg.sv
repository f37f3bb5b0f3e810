// ----------------------------------------------------------------------------
// lsu_tb_pkg.sv : bench formats, conversions and addressing
// ----------------------------------------------------------------------------
package lsu_tb_pkg;

  // ==========================================================================
  // Descriptor
  // ==========================================================================

  typedef struct packed {
    logic [11:0] reserved_high;
    logic [11:0] dst_sel;
    logic        reserved_mid;
    logic [2:0]  nfmt;
    logic [3:0]  dfmt;
    logic [31:0] num_records;
    logic [1:0]  reserved_low;
    logic [13:0] stride;
    logic [47:0] base;
  } desc_t;

  localparam logic [11:0] SEL_XYZW = {3'd7, 3'd6, 3'd5, 3'd4};

  function automatic desc_t make_desc(input logic [47:0] base, input int stride,
                                      input logic [31:0] num_records, input int dfmt,
                                      input int nfmt, input logic [11:0] dst_sel);
    /* verilator no_inline_task */
    desc_t d;
    d             = '0;
    d.base        = base;
    d.stride      = 14'(stride);
    d.num_records = num_records;
    d.dfmt        = 4'(dfmt);
    d.nfmt        = 3'(nfmt);
    d.dst_sel     = dst_sel;
    return d;
  endfunction

  // ==========================================================================
  // Format tables
  // ==========================================================================

  function automatic int element_bytes(input logic [3:0] dfmt);
    /* verilator no_inline_task */
    case (dfmt)
      4'd1:    return 1;
      4'd2:    return 2;
      4'd3:    return 2;
      4'd4:    return 4;
      4'd5:    return 4;
      4'd6:    return 4;
      4'd7:    return 8;
      4'd8:    return 8;
      4'd9:    return 12;
      4'd10:   return 16;
      default: return 0;
    endcase
  endfunction

  function automatic int component_count(input logic [3:0] dfmt);
    /* verilator no_inline_task */
    case (dfmt)
      4'd1:    return 1;
      4'd2:    return 1;
      4'd3:    return 2;
      4'd4:    return 1;
      4'd5:    return 2;
      4'd6:    return 4;
      4'd7:    return 2;
      4'd8:    return 4;
      4'd9:    return 3;
      4'd10:   return 4;
      default: return 0;
    endcase
  endfunction

  function automatic int component_bits(input logic [3:0] dfmt);
    /* verilator no_inline_task */
    case (dfmt)
      4'd1, 4'd3, 4'd6: return 8;
      4'd2, 4'd5, 4'd8: return 16;
      4'd4, 4'd7, 4'd9,
      4'd10:            return 32;
      default:          return 0;
    endcase
  endfunction

  function automatic int dword_count(input logic [3:0] dfmt);
    /* verilator no_inline_task */
    return (element_bytes(dfmt) + 3) / 4;
  endfunction

  // ==========================================================================
  // Floating point helpers
  // ==========================================================================

  // FP32 nearest to ratio/divisor, ties to even; ratio and divisor nonzero,
  // ratio at most divisor
  function automatic logic [31:0] fp32_of_ratio(input bit negative, input longint unsigned ratio,
                                                input longint unsigned divisor);
    /* verilator no_inline_task */
    logic [127:0] numerator;
    logic [127:0] quotient;
    logic [127:0] remainder;
    logic [127:0] low_bits;
    logic [31:0]  mantissa;
    int           top;
    int           shift;
    int           exponent;
    bit           guard;
    bit           sticky;

    if (ratio == 0) return 32'h0000_0000;
    numerator = 128'(ratio) << 64;
    quotient  = numerator / 128'(divisor);
    remainder = numerator % 128'(divisor);
    top = 0;
    for (int b = 0; b < 128; b++) if (quotient[b]) top = b;
    shift    = top - 23;
    mantissa = 32'(quotient >> shift);
    guard    = quotient[shift-1];
    low_bits = quotient & ((128'd1 << (shift - 1)) - 1);
    sticky   = (low_bits != 0) || (remainder != 0);
    exponent = top - 64 + 127;
    if (guard && (sticky || mantissa[0])) mantissa = mantissa + 1;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent = exponent + 1;
    end
    return {negative, 8'(exponent), mantissa[22:0]};
  endfunction

  function automatic logic [31:0] fp16_to_fp32(input logic [15:0] half);
    /* verilator no_inline_task */
    logic [9:0] mantissa;
    int         shifts;
    mantissa = half[9:0];
    if (half[14:10] == 5'd0) begin
      if (mantissa == 0) return {half[15], 31'd0};
      shifts = 0;
      while (!mantissa[9]) begin
        mantissa = mantissa << 1;
        shifts++;
      end
      mantissa = mantissa << 1;
      return {half[15], 8'(112 - shifts), mantissa, 13'd0};
    end
    if (half[14:10] == 5'h1f) begin
      if (mantissa == 0) return {half[15], 8'hff, 23'd0};
      return {half[15], 8'hff, 1'b1, mantissa[8:0], 13'd0};
    end
    return {half[15], 8'(half[14:10] + 112), mantissa, 13'd0};
  endfunction

  function automatic logic [15:0] fp32_to_fp16(input logic [31:0] single);
    /* verilator no_inline_task */
    logic [63:0] significand;
    logic [63:0] rounded;
    logic [63:0] low_bits;
    int          exponent;
    int          shift;
    bit          guard;
    bit          sticky;

    if (single[30:23] == 8'hff) begin
      if (single[22:0] != 0) return 16'h7e00;
      return {single[31], 5'h1f, 10'd0};
    end
    if (single[30:23] == 8'd0) return {single[31], 15'd0};
    significand = {40'd0, 1'b1, single[22:0]};
    exponent    = int'(single[30:23]) - 127 + 15;

    // normal results drop 13 bits, subnormal results more
    if (exponent >= 1) shift = 13;
    else shift = 14 - exponent;
    if (shift > 40) return {single[31], 15'd0};
    rounded  = significand >> shift;
    guard    = significand[shift-1];
    low_bits = significand & ((64'd1 << (shift - 1)) - 1);
    sticky   = low_bits != 0;
    if (guard && (sticky || rounded[0])) rounded = rounded + 1;

    if (exponent >= 1) begin
      rounded = rounded + (64'(exponent - 1) << 10);
      if (rounded >= 64'h7c00) return {single[31], 15'h7c00};
    end
    return {single[31], rounded[14:0]};
  endfunction

  // exact value of an FP32 pattern that is neither NaN nor infinite
  function automatic real fp32_value(input logic [31:0] single);
    /* verilator no_inline_task */
    logic [22:0] mantissa;
    int          exponent;
    if (single[30:0] == 0) return 0.0;
    mantissa = single[22:0];
    exponent = int'(single[30:23]) - 127 + 1023;
    if (single[30:23] == 8'd0) begin
      exponent = -126 + 1023;
      while (!mantissa[22]) begin
        mantissa = mantissa << 1;
        exponent--;
      end
      mantissa = mantissa << 1;
      exponent--;
    end
    return $bitstoreal({single[31], 11'(exponent), mantissa, 29'd0});
  endfunction

  function automatic longint round_half_even(input real value);
    /* verilator no_inline_task */
    real    floor_value;
    real    fraction;
    longint result;
    floor_value = $floor(value);
    fraction    = value - floor_value;
    result      = longint'(floor_value);
    if (fraction > 0.5) result = result + 1;
    else if (fraction == 0.5 && result[0]) result = result + 1;
    return result;
  endfunction

  // ==========================================================================
  // Load conversion
  // ==========================================================================

  function automatic logic [31:0] load_component(input logic [31:0] raw, input int bits,
                                                 input logic [2:0] nfmt);
    /* verilator no_inline_task */
    logic [31:0]    field;
    longint         signed_value;
    longint         positive_max;
    longint         unsigned_max;

    if (bits == 32) return raw;
    field        = (bits == 8) ? {24'd0, raw[7:0]} : {16'd0, raw[15:0]};
    unsigned_max = (longint'(1) << bits) - 1;
    positive_max = (longint'(1) << (bits - 1)) - 1;
    signed_value = field[bits-1] ? longint'(field) - (longint'(1) << bits) : longint'(field);
    case (nfmt)
      3'd0: return fp32_of_ratio(1'b0, longint'(field), unsigned_max);
      3'd1: begin
        if (signed_value < -positive_max) return 32'hbf80_0000;
        if (signed_value < 0) return fp32_of_ratio(1'b1, -signed_value, positive_max);
        return fp32_of_ratio(1'b0, signed_value, positive_max);
      end
      3'd3: return 32'(signed_value);
      3'd4: return (bits == 16) ? fp16_to_fp32(field[15:0]) : field;
      default: return field;
    endcase
  endfunction

  function automatic logic [31:0] one_constant(input logic [2:0] nfmt);
    /* verilator no_inline_task */
    case (nfmt)
      3'd0, 3'd1, 3'd4: return 32'h3f80_0000;
      default:          return 32'd1;
    endcase
  endfunction

  // output component of a lane after conversion and destination select
  function automatic logic [31:0] select_component(input logic [127:0] element, input logic [3:0] dfmt,
                                                   input logic [2:0] nfmt, input logic [2:0] select);
    /* verilator no_inline_task */
    int          bits;
    int          source;
    logic [31:0] raw;
    bits = component_bits(dfmt);
    case (select)
      3'd1: return one_constant(nfmt);
      3'd4, 3'd5, 3'd6, 3'd7: begin
        source = int'(select) - 4;
        if (source >= component_count(dfmt)) return 32'd0;
        raw = 32'(element >> (source * bits));
        return load_component(raw, bits, nfmt);
      end
      default: return 32'd0;
    endcase
  endfunction

  // ==========================================================================
  // Store conversion
  // ==========================================================================

  function automatic logic [31:0] store_field(input logic [31:0] value, input int bits,
                                              input logic [2:0] nfmt);
    /* verilator no_inline_task */
    logic [31:0] field_mask;
    bit          is_nan;
    bit          is_inf;
    real         scaled;
    longint      result;

    if (bits == 32) return value;
    field_mask = (32'd1 << bits) - 1;
    is_nan     = (value[30:23] == 8'hff) && (value[22:0] != 0);
    is_inf     = (value[30:23] == 8'hff) && (value[22:0] == 0);
    case (nfmt)
      3'd0: begin
        if (is_nan) return 32'd0;
        if (is_inf) return value[31] ? 32'd0 : field_mask;
        scaled = fp32_value(value);
        if (scaled < 0.0) scaled = 0.0;
        if (scaled > 1.0) scaled = 1.0;
        result = round_half_even(scaled * real'((longint'(1) << bits) - 1));
        return 32'(result) & field_mask;
      end
      3'd1: begin
        if (is_nan) return 32'd0;
        if (is_inf) scaled = value[31] ? -1.0 : 1.0;
        else scaled = fp32_value(value);
        if (scaled < -1.0) scaled = -1.0;
        if (scaled > 1.0) scaled = 1.0;
        result = round_half_even(scaled * real'((longint'(1) << (bits - 1)) - 1));
        return 32'(result) & field_mask;
      end
      3'd4: begin
        if (bits == 16) return {16'd0, fp32_to_fp16(value)};
        return value & field_mask;
      end
      default: return value & field_mask;
    endcase
  endfunction

  // little-endian element of a store lane from its data components
  function automatic logic [127:0] pack_element(input logic [127:0] components, input logic [3:0] dfmt,
                                                input logic [2:0] nfmt);
    /* verilator no_inline_task */
    logic [127:0] element;
    logic [31:0]  field;
    int           bits;
    element = '0;
    bits    = component_bits(dfmt);
    for (int c = 0; c < component_count(dfmt); c++) begin
      field   = store_field(components[32*c +: 32], bits, nfmt);
      element = element | (128'(field) << (c * bits));
    end
    return element;
  endfunction

  // ==========================================================================
  // Addressing and bounds
  // ==========================================================================

  // element byte address and the out-of-bounds bit of each dword
  function automatic void lane_address(input desc_t desc, input bit idxen, input logic [11:0] offset,
                                       input logic [31:0] value, input bit bound_en,
                                       output logic [47:0] address, output logic [3:0] out_of_bounds);
    /* verilator no_inline_task */
    int          size;
    int          dword_size;
    logic [33:0] reach;
    size          = element_bytes(desc.dfmt);
    out_of_bounds = '0;
    if (idxen) begin
      address = desc.base + 48'(value) * 48'(desc.stride) + 48'(offset);
      if (bound_en && value >= desc.num_records) out_of_bounds = 4'hf;
    end else begin
      address = desc.base + 48'(value) + 48'(offset);
      for (int d = 0; d < 4; d++) begin
        dword_size = size - 4 * d;
        if (dword_size > 4) dword_size = 4;
        reach = 34'(value) + 34'(offset) + 34'(4 * d) + 34'(dword_size);
        if (bound_en && reach > 34'(desc.num_records)) out_of_bounds[d] = 1'b1;
      end
    end
    for (int d = dword_count(desc.dfmt); d < 4; d++) out_of_bounds[d] = 1'b0;
    // an invalid format counts as one dword, out of bounds whatever BOUND_EN
    if (size == 0) out_of_bounds = 4'b0001;
  endfunction

  // ==========================================================================
  // Read order
  // ==========================================================================

  // address slots of a partition, the design's default
  localparam int NUM_SLOTS = 2;

  // Sector parts of one partition's load in walk order: lane groups of
  // NUM_SLOTS lanes, dwords in address order, slots in order, and the first
  // sector of a dword before its second. The first part of each sector must
  // be read. A later part of the same sector may merge into an entry of the
  // same operation, so its read is optional.
  function automatic void read_parts(input desc_t desc, input bit idxen, input logic [11:0] offset,
                                     input logic [31:0] values [8], input logic [7:0] mask, input bit bound_en,
                                     output logic [42:0] parts [$], output bit required [$]);
    /* verilator no_inline_task */
    logic [47:0] address [8];
    logic [3:0]  oob [8];
    bit          seen [logic [42:0]];
    logic [47:0] start;
    logic [42:0] sector;
    int          size;
    int          dword_size;
    int          lane;

    parts.delete();
    required.delete();
    size = element_bytes(desc.dfmt);
    if (size == 0) return;
    for (int i = 0; i < 8; i++) lane_address(desc, idxen, offset, values[i], bound_en, address[i], oob[i]);

    for (int group = 0; group < 8; group += NUM_SLOTS) begin
      for (int d = 0; d < dword_count(desc.dfmt); d++) begin
        for (int k = 0; k < NUM_SLOTS && group + k < 8; k++) begin
          lane = group + k;
          if (!mask[lane] || oob[lane][d]) continue;
          dword_size = (size - 4 * d > 4) ? 4 : size - 4 * d;
          start      = address[lane] + 48'(4 * d);
          for (int half = 0; half < 2; half++) begin
            if (half == 1 && int'(start[4:0]) + dword_size <= 32) break;
            sector = start[47:5] + 43'(half);
            parts.push_back(sector);
            required.push_back(!seen.exists(sector));
            seen[sector] = 1'b1;
          end
        end
      end
    end
  endfunction

endpackage
