// ----------------------------------------------------------------------------
// lsu_pack_convert.sv : store component to stored field conversion
// ----------------------------------------------------------------------------
module lsu_pack_convert (
  input  logic        clk,
  input  logic        advance,
  input  logic [31:0] value,
  input  logic [1:0]  cwidth,
  input  logic [2:0]  nfmt,
  output logic [31:0] field
);

  import lsu_pkg::*;

  // --------------------------------------------------------------------------
  // Input fields
  // --------------------------------------------------------------------------
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        is_nan;
  logic        is_inf;
  logic        snorm;

  assign sign     = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];
  assign is_nan   = (exponent == 8'hFF) && (fraction != 23'd0);
  assign is_inf   = (exponent == 8'hFF) && (fraction == 23'd0);
  assign snorm    = nfmt == NFMT_SNORM;

  // --------------------------------------------------------------------------
  // Normalized scaling
  // --------------------------------------------------------------------------
  // The field is round(f * (2^bits - 1)) for |f| < 1. With f = m * 2^(e-150)
  // and shift = 126 - e, the product m * (2^bits - 1) is formed with its sign,
  // half a unit is added at bit 23 + shift and the sum is shifted right by
  // 24 + shift, so one adder does the rounding and the SNORM negation. The
  // only exact halves are |f| = 0.5, where a positive value rounds up to the
  // even result. A negative value drops the carry in so that its half rounds
  // down, away from zero, which is the even result there too.
  logic [4:0]  scale_bits;
  logic        negative;
  logic        carry_in;
  logic [23:0] significand;
  logic [41:0] wide;
  logic [41:0] narrow;
  logic [41:0] minuend;
  logic [41:0] subtrahend;
  logic [4:0]  shift;
  logic [41:0] half_unit;
  logic [41:0] sum;
  logic        tiny;

  // one scaler, UNORM uses 2^n - 1 and SNORM 2^(n-1) - 1
  always_comb begin
    case ({snorm, cwidth[0]})
      2'b00:   scale_bits = 5'd8;
      2'b01:   scale_bits = 5'd16;
      2'b10:   scale_bits = 5'd7;
      default: scale_bits = 5'd15;
    endcase
  end

  assign negative    = sign & snorm;
  assign significand = {1'b1, fraction};
  assign wide        = 42'(significand) << scale_bits;
  assign narrow      = 42'(significand);
  assign minuend     = negative ? narrow : wide;
  assign subtrahend  = negative ? wide : narrow;
  assign shift       = 5'(8'd126 - exponent);
  assign half_unit   = 42'd1 << (6'd23 + 6'(shift));
  assign carry_in    = ~negative;
  assign sum         = minuend + ~subtrahend + half_unit + 42'(carry_in);

  // every exponent below 125 - bits scales to less than one half
  assign tiny = exponent < 8'd125 - 8'(scale_bits);

  // --------------------------------------------------------------------------
  // Single to half precision
  // --------------------------------------------------------------------------
  logic [14:0] half_normal;
  logic        normal_round;
  logic [4:0]  denormal_shift;
  logic [9:0]  denormal_shifted;
  logic [23:0] below_guard;
  logic        denormal_guard;
  logic        denormal_sticky;
  logic        denormal_round;

  // normal range, a carry out of the mantissa reaches infinity correctly
  assign normal_round = fraction[12] & ((fraction[11:0] != 12'd0) | fraction[13]);
  assign half_normal  = {5'(exponent - 8'd112), fraction[22:13]};

  // denormal range, exponent 102 to 112: shift 24 to 14 in units of 2^-24
  assign denormal_shift   = 5'(8'd126 - exponent);
  assign denormal_shifted = 10'(significand >> denormal_shift);
  assign below_guard      = (24'd1 << (denormal_shift - 5'd1)) - 24'd1;
  assign denormal_guard   = significand[denormal_shift - 5'd1];
  assign denormal_sticky  = (significand & below_guard) != 24'd0;
  assign denormal_round   = denormal_guard & (denormal_sticky | denormal_shifted[0]);

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------
  // The scaling sum and the half-precision terms are registered here, and
  // the shift, rounding increments and clamps follow in the next cycle.
  logic [31:0] q_value;
  logic [1:0]  q_cwidth;
  logic [2:0]  q_nfmt;
  logic        q_sign;
  logic        q_nan;
  logic        q_large;
  logic        q_tiny;
  logic [4:0]  q_shift;
  logic [17:0] q_sum;
  logic        q_half_inf;
  logic        q_half_normal;
  logic        q_half_denormal;
  logic [14:0] q_normal;
  logic        q_normal_round;
  logic [9:0]  q_denormal;
  logic        q_denormal_round;

  always_ff @(posedge clk) begin
    if (advance) begin
      q_value          <= value;
      q_cwidth         <= cwidth;
      q_nfmt           <= nfmt;
      q_sign           <= sign;
      q_nan            <= is_nan;
      q_large          <= exponent >= 8'd127;
      q_tiny           <= tiny;
      q_shift          <= shift;
      q_sum            <= sum[41:24];
      q_half_inf       <= is_inf | (exponent >= 8'd143);
      q_half_normal    <= exponent >= 8'd113;
      q_half_denormal  <= exponent >= 8'd102;
      q_normal         <= half_normal;
      q_normal_round   <= normal_round;
      q_denormal       <= denormal_shifted;
      q_denormal_round <= denormal_round;
    end
  end

  // --------------------------------------------------------------------------
  // Clamp and round
  // --------------------------------------------------------------------------
  logic [15:0] scaled;
  logic [15:0] magnitude;
  logic [15:0] unorm_max;
  logic [15:0] snorm_max;
  logic [15:0] unorm_field;
  logic [15:0] snorm_field;
  logic [15:0] half;

  assign scaled    = 16'(signed'(q_sum) >>> q_shift);
  assign magnitude = q_tiny ? 16'd0 : scaled;
  assign unorm_max = q_cwidth[0] ? 16'hFFFF : 16'h00FF;
  assign snorm_max = q_cwidth[0] ? 16'h7FFF : 16'h007F;

  // NaN and every negative value, -0 included, store as 0
  always_comb begin
    if (q_nan || q_sign) begin
      unorm_field = 16'd0;
    end else if (q_large) begin
      unorm_field = unorm_max;
    end else begin
      unorm_field = magnitude;
    end
  end

  always_comb begin
    if (q_nan) begin
      snorm_field = 16'd0;
    end else if (q_large) begin
      snorm_field = q_sign ? 16'(-snorm_max) : snorm_max;
    end else begin
      snorm_field = magnitude;
    end
  end

  always_comb begin
    if (q_nan) begin
      half = 16'h7E00;
    end else if (q_half_inf) begin
      half = {q_sign, 15'h7C00};
    end else if (q_half_normal) begin
      half = {q_sign, q_normal + 15'(q_normal_round)};
    end else if (q_half_denormal) begin
      half = {q_sign, {5'd0, q_denormal} + 15'(q_denormal_round)};
    end else begin
      half = {q_sign, 15'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Field select
  // --------------------------------------------------------------------------
  always_comb begin
    if (q_cwidth[1]) begin
      field = q_value;
    end else if (q_nfmt == NFMT_UNORM) begin
      field = q_cwidth[0] ? {16'd0, unorm_field} : {24'd0, unorm_field[7:0]};
    end else if (q_nfmt == NFMT_SNORM) begin
      field = q_cwidth[0] ? {16'd0, snorm_field} : {24'd0, snorm_field[7:0]};
    end else if ((q_nfmt == NFMT_FLOAT) && q_cwidth[0]) begin
      field = {16'd0, half};
    end else begin
      field = q_cwidth[0] ? {16'd0, q_value[15:0]} : {24'd0, q_value[7:0]};
    end
  end

endmodule
