module rsmp_ramp
  import rsmp_pkg::*;
  import rsmp_tables_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        map_valid,
  input  logic        map_first,
  input  logic        map_last,
  input  logic [4:0]  map_index,
  input  logic [27:0] map_data0,
  input  logic [27:0] map_data1,
  input  logic [1:0]  map_ratio,
  input  logic [15:0] map_slope,
  input  logic [6:0]  map_steps,
  input  logic        map_lead,
  input  logic [23:0] return_sum,
  output logic        phase_clipped,
  output logic        rot_valid,
  output logic        rot_first,
  output logic        rot_last,
  output logic [4:0]  rot_index,
  output logic [4:0]  rot_index_early,
  output logic [27:0] rot_data0,
  output logic [27:0] rot_data1,
  output logic [1:0]  rot_ratio,
  output logic [2:0]  rot_carry,
  output logic        busy
);

  // input register, tau, step product, phase, lookup, partial products, final sum
  localparam int STAGES = 7;

  // carry-save adder, {carry, sum}
  function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [35:0] sum;
    logic [35:0] carry;

    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Wallace reduction of the first count rows to two, {carry, sum}
  function automatic logic [71:0] reduce(input logic [16*36-1:0] rows, input int count);
    logic [16*36-1:0] work;
    logic [16*36-1:0] next;
    int size;
    int used;

    work = rows;
    size = count;
    for (int level = 0; level < 6; level++) begin
      if (size > 2) begin
        next = '0;
        used = 0;
        for (int group = 0; group < 5; group++) begin
          if (3 * group + 2 < size) begin
            {next[36*(used+1) +: 36], next[36*used +: 36]} =
              compress(work[36*(3*group) +: 36], work[36*(3*group+1) +: 36], work[36*(3*group+2) +: 36]);
            used = used + 2;
          end
        end
        for (int row = 0; row < 16; row++) begin
          if (row >= 3 * (size / 3) && row < size) begin
            next[36*used +: 36] = work[36*row +: 36];
            used = used + 1;
          end
        end
        work = next;
        size = used;
      end
    end
    return {work[36 +: 36], work[0 +: 36]};
  endfunction

  // radix-4 Booth digits of a 12-bit value, {n2, n1, p2, p1} per digit
  function automatic logic [23:0] booth(input logic [11:0] value);
    logic [12:0] bits;
    logic [23:0] digits;

    bits = {value, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      case (bits[2*digit +: 3])
        3'b001, 3'b010: digits[4*digit +: 4] = 4'b0001;
        3'b011: digits[4*digit +: 4] = 4'b0010;
        3'b100: digits[4*digit +: 4] = 4'b1000;
        3'b101, 3'b110: digits[4*digit +: 4] = 4'b0100;
        default: digits[4*digit +: 4] = 4'b0000;
      endcase
    end
    return digits;
  endfunction

  function automatic logic [23:0] negate(input logic [23:0] digits);
    logic [23:0] swapped;

    for (int digit = 0; digit < 6; digit++) begin
      swapped[4*digit +: 4] = {digits[4*digit +: 2], digits[4*digit+2 +: 2]};
    end
    return swapped;
  endfunction

  // cosine and sine over the first quadrant, already in Booth digits
  function automatic logic [256*24-1:0] build_quarter(input bit sine);
    logic [256*24-1:0] table_value;

    for (int entry = 0; entry < 256; entry++) begin
      table_value[24*entry +: 24] = booth(ramp_quarter(sine ? 9'(256 - entry) : 9'(entry)));
    end
    return table_value;
  endfunction

  localparam logic [256*24-1:0] COSINE = build_quarter(1'b0);
  localparam logic [256*24-1:0] SINE = build_quarter(1'b1);

  function automatic logic [15:0] step_code(input logic [1:0] ratio);
    case (ratio)
      RATIO_2_3: return 16'(step_factor(RATIO_2_3));
      RATIO_1: return 16'(step_factor(RATIO_1));
      default: return 16'(step_factor(RATIO_4_3));
    endcase
  endfunction

  // Booth rows of value times digits, value and its negative given
  function automatic logic [6*36-1:0] product_rows(input logic signed [14:0] value, input logic signed [14:0] minus,
                                                   input logic [23:0] digits);
    logic [6*36-1:0] rows;
    logic [35:0]     single;
    logic [35:0]     double;
    logic [35:0]     single_minus;
    logic [35:0]     double_minus;

    single = 36'(value);
    double = 36'(value) << 1;
    single_minus = 36'(minus);
    double_minus = 36'(minus) << 1;
    for (int digit = 0; digit < 6; digit++) begin
      rows[36*digit +: 36] = (({36{digits[4*digit]}} & single) | ({36{digits[4*digit+1]}} & double)
                             | ({36{digits[4*digit+2]}} & single_minus) | ({36{digits[4*digit+3]}} & double_minus))
                             << (2 * digit);
    end
    return rows;
  endfunction

  // stream control
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [4:0]        stage_index [STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_index[stage] <= 5'd0;
      end
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], map_valid};
      stage_first <= {stage_first[STAGES-2:0], map_valid && map_first};
      stage_last <= {stage_last[STAGES-2:0], map_valid && map_last};
      stage_index[0] <= map_index;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_index[stage] <= stage_index[stage-1];
      end
    end
  end

  // input register
  // The descriptor and the returns are taken every cycle and used only behind a first bin, so that
  // map_first drives no wide enable.
  logic [55:0] bins_in;
  logic [1:0]  ratio_in;
  logic [15:0] slope_in;
  logic [6:0]  steps_in;
  logic        lead_in;
  logic [23:0] returns_in;

  always_ff @(posedge clk) begin
    bins_in <= {map_data1, map_data0};
    ratio_in <= map_ratio;
    slope_in <= map_slope;
    steps_in <= map_steps;
    lead_in <= map_lead;
    returns_in <= return_sum;
  end

  // tau in one carry-save sum of the line-step partial products, the previous tau and the returns
  logic signed [15:0] tau;
  logic signed [24:0] phase_step;
  logic        [1:0]  block_ratio;
  logic [16*36-1:0]   tau_rows;
  logic [71:0]        tau_sum;

  always_comb begin
    tau_rows = '0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      tau_rows[36*bit_index +: 16] = {16{steps_in[bit_index]}} & (slope_in << bit_index);
    end
    tau_rows[36*7 +: 16] = tau;
    tau_rows[36*8 +: 16] = returns_in[15:0];
    tau_sum = reduce(tau_rows, 9);
  end

  // carry-select final add
  logic [8:0]  tau_low;
  logic [7:0]  tau_high [2];
  logic [15:0] tau_total;

  assign tau_low = tau_sum[0 +: 8] + tau_sum[36 +: 8];
  assign tau_high[0] = tau_sum[8 +: 8] + tau_sum[36+8 +: 8];
  assign tau_high[1] = tau_sum[8 +: 8] + tau_sum[36+8 +: 8] + 8'd1;
  assign tau_total = {tau_low[8] ? tau_high[1] : tau_high[0], tau_low[7:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tau <= 16'sd0;
    end else if (stage_first[0]) begin
      tau <= signed'(tau_total);
    end
  end

  // the carry is needed only with the first rotated bin, so its adders each get a cycle
  // Only the block at position 0 of its line's slot counts the returns in its step from the line's preceding block.
  logic signed [15:0] block_slope;
  logic signed [23:0] block_returns;

  always_ff @(posedge clk) begin
    if (stage_first[0]) begin
      block_slope <= slope_in;
      block_returns <= lead_in ? returns_in : 24'd0;
      block_ratio <= ratio_in;
    end
    if (stage_first[1]) begin
      phase_step <= 25'(block_slope) + 25'(block_returns);
    end
  end

  // step = -rnd(tau * R_K, 12), the product kept in carry-save form for one cycle
  logic [15:0]        factor;
  logic [16*36-1:0]   step_rows;
  logic [71:0]        step_sum;
  logic [35:0]        product_sum;
  logic [35:0]        product_carry;
  logic signed [25:0] excess;

  assign factor = step_code(block_ratio);

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      step_rows[36*bit_index +: 36] = {36{factor[bit_index]}} & (36'(tau) << bit_index);
    end
    step_sum = reduce(step_rows, 16);
  end

  always_ff @(posedge clk) begin
    if (stage_first[1]) begin
      product_sum <= step_sum[0 +: 36];
      product_carry <= step_sum[36 +: 36];
    end
    if (stage_first[2]) begin
      excess <= 26'(tau) - 26'(phase_step) + 26'sd32768;
    end
  end

  // -rnd(P, 12) = (2047 - P) >> 12, and -P = ~sum + ~carry + 2
  logic [71:0] step_pair;
  logic [35:0] step_wide;
  logic [23:0] step;

  assign step_pair = compress(~product_sum, ~product_carry, 36'd2049);
  assign step_wide = step_pair[0 +: 36] + step_pair[36 +: 36];

  always_ff @(posedge clk) begin
    if (stage_first[2]) begin
      step <= step_wide[12 +: 24];
    end
  end

  // phase accumulators, offset by half a table step so that the index needs no rounding adder
  logic [23:0] phase [2];
  logic [16:0] lane_start;

  assign lane_start = 17'(tau) + 17'd64;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [12:0] low;
      logic [11:0] high [2];

      // carry-select
      low = {1'b0, phase[lane][11:0]} + {1'b0, step[11:0]};
      high[0] = phase[lane][23:12] + step[23:12];
      high[1] = phase[lane][23:12] + step[23:12] + 12'd1;
      if (stage_valid[2]) begin
        if (stage_first[2]) begin
          phase[lane] <= (lane == 0) ? 24'h002000 : {lane_start, 7'd0};
        end else begin
          phase[lane] <= {low[12] ? high[1] : high[0], low[11:0]};
        end
      end
    end
  end

  // carry
  logic        [2:0] carry;
  logic signed [9:0] carry_wide;

  assign carry_wide = -10'(excess >>> 16);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry <= 3'd0;
      phase_clipped <= 1'b0;
    end else begin
      phase_clipped <= 1'b0;
      if (stage_first[3]) begin
        if (carry_wide > 10'sd3) begin
          carry <= 3'd3;
          phase_clipped <= 1'b1;
        end else if (carry_wide < -10'sd3) begin
          carry <= 3'b101;
          phase_clipped <= 1'b1;
        end else begin
          carry <= 3'(carry_wide);
        end
      end
    end
  end

  // bin wait line
  logic [55:0] waiting [1:3];

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      waiting[1] <= bins_in;
    end
    for (int stage = 2; stage <= 3; stage++) begin
      if (stage_valid[stage-1]) begin
        waiting[stage] <= waiting[stage-1];
      end
    end
  end

  // lookup, whole quadrants by exchange and negation of the digits
  logic        [23:0] cosine [2];
  logic        [23:0] sine [2];
  logic signed [14:0] bin_i [2];
  logic signed [14:0] bin_q [2];
  logic signed [14:0] minus_i [2];
  logic signed [14:0] minus_q [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [23:0]        cosine_entry;
      logic [23:0]        sine_entry;
      logic signed [14:0] value_i;
      logic signed [14:0] value_q;

      cosine_entry = COSINE[24*phase[lane][21:14] +: 24];
      sine_entry = SINE[24*phase[lane][21:14] +: 24];
      value_i = 15'(signed'(waiting[3][28*lane +: 14]));
      value_q = 15'(signed'(waiting[3][28*lane + 14 +: 14]));
      if (stage_valid[3]) begin
        case (phase[lane][23:22])
          2'd0: begin
            cosine[lane] <= cosine_entry;
            sine[lane] <= sine_entry;
          end
          2'd1: begin
            cosine[lane] <= negate(sine_entry);
            sine[lane] <= cosine_entry;
          end
          2'd2: begin
            cosine[lane] <= negate(cosine_entry);
            sine[lane] <= negate(sine_entry);
          end
          default: begin
            cosine[lane] <= sine_entry;
            sine[lane] <= negate(cosine_entry);
          end
        endcase
        bin_i[lane] <= value_i;
        bin_q[lane] <= value_q;
        minus_i[lane] <= -value_i;
        minus_q[lane] <= -value_q;
      end
    end
  end

  // partial products of the complex multiply and the rounding constant, reduced to carry-save pairs
  logic [25:0] real_sum [2];
  logic [25:0] real_carry [2];
  logic [25:0] imag_sum [2];
  logic [25:0] imag_carry [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [16*36-1:0] real_rows;
      logic [16*36-1:0] imag_rows;
      logic [71:0]      real_pair;
      logic [71:0]      imag_pair;

      real_rows = '0;
      imag_rows = '0;
      real_rows[0 +: 6*36] = product_rows(bin_i[lane], minus_i[lane], cosine[lane]);
      real_rows[6*36 +: 6*36] = product_rows(bin_q[lane], minus_q[lane], negate(sine[lane]));
      real_rows[12*36 +: 36] = 36'd1024;
      imag_rows[0 +: 6*36] = product_rows(bin_i[lane], minus_i[lane], sine[lane]);
      imag_rows[6*36 +: 6*36] = product_rows(bin_q[lane], minus_q[lane], cosine[lane]);
      imag_rows[12*36 +: 36] = 36'd1024;
      real_pair = reduce(real_rows, 13);
      imag_pair = reduce(imag_rows, 13);
      if (stage_valid[4]) begin
        real_sum[lane] <= real_pair[0 +: 26];
        real_carry[lane] <= real_pair[36 +: 26];
        imag_sum[lane] <= imag_pair[0 +: 26];
        imag_carry[lane] <= imag_pair[36 +: 26];
      end
    end
  end

  // final sum and saturation, the sum being within 26 bits
  function automatic logic [13:0] round_saturate(input logic [25:0] sum, input logic [25:0] carries);
    logic [25:0] wide;

    wide = sum + carries;
    if (wide[25] != wide[24]) begin
      return {wide[25], {13{!wide[25]}}};
    end
    return wide[24:11];
  endfunction

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      rot_data0 <= {round_saturate(imag_sum[0], imag_carry[0]), round_saturate(real_sum[0], real_carry[0])};
      rot_data1 <= {round_saturate(imag_sum[1], imag_carry[1]), round_saturate(real_sum[1], real_carry[1])};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rot_ratio <= RATIO_4_3;
      rot_carry <= 3'd0;
    end else if (stage_first[5]) begin
      rot_ratio <= block_ratio;
      rot_carry <= carry;
    end
  end

  assign rot_valid = stage_valid[STAGES-1];
  assign rot_first = stage_first[STAGES-1];
  assign rot_last = stage_last[STAGES-1];
  assign rot_index = stage_index[STAGES-1];
  assign rot_index_early = stage_index[STAGES-2];

  assign busy = |stage_valid;

endmodule
