package rsmp_pkg;

  // block size: 36 or 48
  localparam int BLOCK_POINTS = 48;
  localparam int OVERLAP = 12;
  localparam int HALF_POINTS = BLOCK_POINTS / 2;
  localparam int MAX_INVERSE = BLOCK_POINTS * 4 / 3;
  localparam int MAX_HALF_INVERSE = MAX_INVERSE / 2;

  // ratio codes
  localparam logic [1:0] RATIO_2_3 = 2'd0;
  localparam logic [1:0] RATIO_1 = 2'd1;
  localparam logic [1:0] RATIO_4_3 = 2'd2;

  // word widths
  localparam int SAMPLE_BITS = 10;
  localparam int BIN_BITS = 14;
  localparam int INVERSE_BITS = 16;
  localparam int TWIDDLE_BITS = 12;
  localparam int PHASE_BITS = 24;
  localparam int RETURN_SUM_BITS = 24;
  localparam int MASK_BITS = 64;
  localparam int CARRY_LIMIT = 3;

  // return hand-off point after the slot start
  localparam int RETURN_OFFSET = (BLOCK_POINTS == 48) ? 60 : 48;

  // ramp amplitude, round(2048 * 32 / N)
  localparam int RAMP_AMPLITUDE = (BLOCK_POINTS == 48) ? 1365 : 1820;

  function automatic int inverse_points(input logic [1:0] ratio);
    case (ratio)
      RATIO_2_3: return BLOCK_POINTS * 2 / 3;
      RATIO_1: return BLOCK_POINTS;
      default: return BLOCK_POINTS * 4 / 3;
    endcase
  endfunction

  function automatic int slot_cycles(input logic [1:0] ratio);
    if (inverse_points(ratio) > BLOCK_POINTS)
      return inverse_points(ratio) / 2;
    return HALF_POINTS;
  endfunction

  // first kept output, before the carry
  function automatic int kept_start(input logic [1:0] ratio);
    return 6 * inverse_points(ratio) / BLOCK_POINTS;
  endfunction

  // round(2^20 / K)
  function automatic int step_factor(input logic [1:0] ratio);
    case (inverse_points(ratio))
      64: return 16384;
      48: return 21845;
      36: return 29127;
      32: return 32768;
      default: return 43691;
    endcase
  endfunction

endpackage
