// ----------------------------------------------------------------------------
// lsu_pkg.sv : shared widths and format codes
// ----------------------------------------------------------------------------
package lsu_pkg;

  // widths
  localparam int ADDR_W      = 48;
  localparam int SECTOR_W    = 43;
  localparam int BEAT_W      = 256;
  localparam int TAG_W       = 9;
  localparam int ENTRY_W     = 6;
  localparam int SBASE_W     = 7;
  localparam int ADDR_BEATS  = 8;

  // data formats
  localparam logic [3:0] DFMT_INVALID     = 4'd0;
  localparam logic [3:0] DFMT_8           = 4'd1;
  localparam logic [3:0] DFMT_16          = 4'd2;
  localparam logic [3:0] DFMT_8_8         = 4'd3;
  localparam logic [3:0] DFMT_32          = 4'd4;
  localparam logic [3:0] DFMT_16_16       = 4'd5;
  localparam logic [3:0] DFMT_8_8_8_8     = 4'd6;
  localparam logic [3:0] DFMT_32_32       = 4'd7;
  localparam logic [3:0] DFMT_16_16_16_16 = 4'd8;
  localparam logic [3:0] DFMT_32_32_32    = 4'd9;
  localparam logic [3:0] DFMT_32_32_32_32 = 4'd10;

  // number formats
  localparam logic [2:0] NFMT_UNORM = 3'd0;
  localparam logic [2:0] NFMT_SNORM = 3'd1;
  localparam logic [2:0] NFMT_UINT  = 3'd2;
  localparam logic [2:0] NFMT_SINT  = 3'd3;
  localparam logic [2:0] NFMT_FLOAT = 3'd4;

  // destination selects
  localparam logic [2:0] SEL_ZERO = 3'd0;
  localparam logic [2:0] SEL_ONE  = 3'd1;
  localparam logic [2:0] SEL_X    = 3'd4;
  localparam logic [2:0] SEL_Y    = 3'd5;
  localparam logic [2:0] SEL_Z    = 3'd6;
  localparam logic [2:0] SEL_W    = 3'd7;

  // element size in bytes, 0 for an invalid format
  function automatic logic [4:0] dfmt_bytes(input logic [3:0] dfmt);
    case (dfmt)
      DFMT_8:           dfmt_bytes = 5'd1;
      DFMT_16:          dfmt_bytes = 5'd2;
      DFMT_8_8:         dfmt_bytes = 5'd2;
      DFMT_32:          dfmt_bytes = 5'd4;
      DFMT_16_16:       dfmt_bytes = 5'd4;
      DFMT_8_8_8_8:     dfmt_bytes = 5'd4;
      DFMT_32_32:       dfmt_bytes = 5'd8;
      DFMT_16_16_16_16: dfmt_bytes = 5'd8;
      DFMT_32_32_32:    dfmt_bytes = 5'd12;
      DFMT_32_32_32_32: dfmt_bytes = 5'd16;
      default:          dfmt_bytes = 5'd0;
    endcase
  endfunction

  // component count, 0 for an invalid format
  function automatic logic [2:0] dfmt_ncomp(input logic [3:0] dfmt);
    case (dfmt)
      DFMT_8:           dfmt_ncomp = 3'd1;
      DFMT_16:          dfmt_ncomp = 3'd1;
      DFMT_8_8:         dfmt_ncomp = 3'd2;
      DFMT_32:          dfmt_ncomp = 3'd1;
      DFMT_16_16:       dfmt_ncomp = 3'd2;
      DFMT_8_8_8_8:     dfmt_ncomp = 3'd4;
      DFMT_32_32:       dfmt_ncomp = 3'd2;
      DFMT_16_16_16_16: dfmt_ncomp = 3'd4;
      DFMT_32_32_32:    dfmt_ncomp = 3'd3;
      DFMT_32_32_32_32: dfmt_ncomp = 3'd4;
      default:          dfmt_ncomp = 3'd0;
    endcase
  endfunction

  // component width code: 0 for 8 bits, 1 for 16, 2 for 32
  function automatic logic [1:0] dfmt_cwidth(input logic [3:0] dfmt);
    case (dfmt)
      DFMT_8, DFMT_8_8, DFMT_8_8_8_8:     dfmt_cwidth = 2'd0;
      DFMT_16, DFMT_16_16,
      DFMT_16_16_16_16:                   dfmt_cwidth = 2'd1;
      default:                            dfmt_cwidth = 2'd2;
    endcase
  endfunction

endpackage
