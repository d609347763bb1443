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
  input  logic [6:0]  map_stride,
  input  logic [23:0] return_sum,
  output logic        phase_clipped,
  output logic        rot_valid,
  output logic        rot_first,
  output logic        rot_last,
  output logic [4:0]  rot_index,
  output logic [27:0] rot_data0,
  output logic [27:0] rot_data1,
  output logic [1:0]  rot_ratio,
  output logic [2:0]  rot_carry,
  output logic        busy
);

  // bins wait here while tau and the step are formed
  localparam int WAIT_STAGES = 5;
  localparam int STAGES = WAIT_STAGES + 4;

  // cosine and sine over the first quadrant, so that a lookup is a plain 256-entry table
  function automatic logic [256*11-1:0] build_quarter(input bit sine);
    logic [256*11-1:0] table_value;
    for (int entry = 0; entry < 256; entry++) begin
      table_value[11*entry +: 11] = 11'(ramp_quarter(sine ? 9'(256 - entry) : 9'(entry)));
    end
    return table_value;
  endfunction

  localparam logic [256*11-1:0] COSINE = build_quarter(1'b0);
  localparam logic [256*11-1:0] SINE = build_quarter(1'b1);

  function automatic logic [15:0] step_code(input logic [1:0] ratio);
    case (ratio)
      RATIO_2_3: return 16'(step_factor(RATIO_2_3));
      RATIO_1: return 16'(step_factor(RATIO_1));
      default: return 16'(step_factor(RATIO_4_3));
    endcase
  endfunction

  // block boundary
  logic        take;
  logic [4:1]  prep;
  logic [1:0]  take_ratio;
  logic [15:0] take_slope;
  logic [23:0] take_returns;
  logic [15:0] stride_slope;

  assign take = map_valid && map_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prep <= 4'd0;
      take_ratio <= RATIO_4_3;
      take_slope <= 16'd0;
      take_returns <= 24'd0;
      stride_slope <= 16'd0;
    end else begin
      prep <= {prep[3:1], take};
      if (take) begin
        take_ratio <= map_ratio;
        take_slope <= map_slope;
        take_returns <= return_sum;
        stride_slope <= 16'({9'd0, map_stride} * map_slope);
      end
    end
  end

  // tau, carry and step
  logic signed [15:0] tau;
  logic signed [24:0] phase_step;
  logic        [15:0] factor;
  logic        [16:0] lane_start;
  logic signed [20:0] product [4];
  logic signed [25:0] excess;
  logic signed [25:0] product_upper;
  logic signed [25:0] product_lower;
  logic signed [23:0] step;
  logic        [2:0]  carry;
  logic signed [9:0]  carry_wide;
  logic signed [33:0] step_wide;

  assign carry_wide = -10'(excess >>> 16);
  assign step_wide = 34'sd2047 - (34'(product_upper) <<< 8) - 34'(product_lower);

  // the product with the step factor is formed from four short multipliers
  always_ff @(posedge clk) begin
    if (prep[1]) begin
      phase_step <= 25'(signed'(take_slope)) + 25'(signed'(take_returns));
      factor <= step_code(take_ratio);
    end
    if (prep[2]) begin
      for (int part = 0; part < 4; part++) begin
        product[part] <= tau * signed'({1'b0, factor[4*part +: 4]});
      end
      excess <= 26'(tau) - 26'(phase_step) + 26'sd32768;
      lane_start <= 17'(tau) + 17'd64;
    end
    if (prep[3]) begin
      product_upper <= (26'(product[3]) <<< 4) + 26'(product[2]);
      product_lower <= (26'(product[1]) <<< 4) + 26'(product[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tau <= 16'sd0;
      step <= 24'sd0;
      carry <= 3'd0;
      phase_clipped <= 1'b0;
    end else begin
      phase_clipped <= 1'b0;
      if (prep[1]) begin
        tau <= tau + signed'(stride_slope) + signed'(take_returns[15:0]);
      end
      if (prep[3]) begin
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
      if (prep[4]) begin
        step <= 24'(step_wide >>> 12);
      end
    end
  end

  // stream control
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_first;
  logic [STAGES:1] stage_last;
  logic [4:0]      stage_index [1:STAGES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_index[stage] <= 5'd0;
      end
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], map_valid};
      stage_first <= {stage_first[STAGES-1:1], map_valid && map_first};
      stage_last <= {stage_last[STAGES-1:1], map_valid && map_last};
      stage_index[1] <= map_index;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_index[stage] <= stage_index[stage-1];
      end
    end
  end

  // bin wait line
  logic [55:0] waiting [1:WAIT_STAGES];

  always_ff @(posedge clk) begin
    if (map_valid) begin
      waiting[1] <= {map_data1, map_data0};
    end
    for (int stage = 2; stage <= WAIT_STAGES; stage++) begin
      if (stage_valid[stage-1]) begin
        waiting[stage] <= waiting[stage-1];
      end
    end
  end

  // phase accumulators, offset by half a table step so that the index needs no rounding adder
  logic [23:0] phase [2];

  always_ff @(posedge clk) begin
    if (stage_first[WAIT_STAGES-1]) begin
      phase[0] <= 24'h002000;
      phase[1] <= {lane_start, 7'd0};
    end else if (stage_valid[WAIT_STAGES-1]) begin
      phase[0] <= phase[0] + 24'(step);
      phase[1] <= phase[1] + 24'(step);
    end
  end

  // lookup and rotation by whole quadrants
  logic        [10:0] cosine [2];
  logic        [10:0] sine [2];
  logic signed [14:0] turned_i [2];
  logic signed [14:0] turned_q [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [14:0] bin_i;
      logic signed [14:0] bin_q;

      bin_i = 15'(signed'(waiting[WAIT_STAGES][28*lane +: 14]));
      bin_q = 15'(signed'(waiting[WAIT_STAGES][28*lane + 14 +: 14]));
      if (stage_valid[WAIT_STAGES]) begin
        cosine[lane] <= COSINE[11*phase[lane][21:14] +: 11];
        sine[lane] <= SINE[11*phase[lane][21:14] +: 11];
        case (phase[lane][23:22])
          2'd0: begin
            turned_i[lane] <= bin_i;
            turned_q[lane] <= bin_q;
          end
          2'd1: begin
            turned_i[lane] <= -bin_q;
            turned_q[lane] <= bin_i;
          end
          2'd2: begin
            turned_i[lane] <= -bin_i;
            turned_q[lane] <= -bin_q;
          end
          default: begin
            turned_i[lane] <= bin_q;
            turned_q[lane] <= -bin_i;
          end
        endcase
      end
    end
  end

  // complex multiply, the table value split in two so that each product is short
  logic signed [20:0] i_cos_high [2];
  logic signed [20:0] i_cos_low [2];
  logic signed [20:0] q_sin_high [2];
  logic signed [20:0] q_sin_low [2];
  logic signed [20:0] i_sin_high [2];
  logic signed [20:0] i_sin_low [2];
  logic signed [20:0] q_cos_high [2];
  logic signed [20:0] q_cos_low [2];

  always_ff @(posedge clk) begin
    if (stage_valid[WAIT_STAGES+1]) begin
      for (int lane = 0; lane < 2; lane++) begin
        i_cos_high[lane] <= turned_i[lane] * signed'({1'b0, cosine[lane][10:6]});
        i_cos_low[lane] <= turned_i[lane] * signed'({1'b0, cosine[lane][5:0]});
        q_sin_high[lane] <= turned_q[lane] * signed'({1'b0, sine[lane][10:6]});
        q_sin_low[lane] <= turned_q[lane] * signed'({1'b0, sine[lane][5:0]});
        i_sin_high[lane] <= turned_i[lane] * signed'({1'b0, sine[lane][10:6]});
        i_sin_low[lane] <= turned_i[lane] * signed'({1'b0, sine[lane][5:0]});
        q_cos_high[lane] <= turned_q[lane] * signed'({1'b0, cosine[lane][10:6]});
        q_cos_low[lane] <= turned_q[lane] * signed'({1'b0, cosine[lane][5:0]});
      end
    end
  end

  // partial sums, high and low halves of the table value kept apart
  logic signed [21:0] high_i [2];
  logic signed [21:0] low_i [2];
  logic signed [21:0] high_q [2];
  logic signed [21:0] low_q [2];

  always_ff @(posedge clk) begin
    if (stage_valid[WAIT_STAGES+2]) begin
      for (int lane = 0; lane < 2; lane++) begin
        high_i[lane] <= 22'(i_cos_high[lane]) - 22'(q_sin_high[lane]);
        low_i[lane] <= 22'(i_cos_low[lane]) - 22'(q_sin_low[lane]) + 22'sd1024;
        high_q[lane] <= 22'(i_sin_high[lane]) + 22'(q_cos_high[lane]);
        low_q[lane] <= 22'(i_sin_low[lane]) + 22'(q_cos_low[lane]) + 22'sd1024;
      end
    end
  end

  function automatic logic [13:0] round_saturate(input logic signed [21:0] high, input logic signed [21:0] low);
    logic signed [28:0] wide;
    logic signed [17:0] value;

    wide = (29'(high) <<< 6) + 29'(low);
    value = 18'(wide >>> 11);
    if (value > 18'sd8191) begin
      return 14'h1fff;
    end
    if (value < -18'sd8192) begin
      return 14'h2000;
    end
    return value[13:0];
  endfunction

  // rotated stream
  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1]) begin
      rot_data0 <= {round_saturate(high_q[0], low_q[0]), round_saturate(high_i[0], low_i[0])};
      rot_data1 <= {round_saturate(high_q[1], low_q[1]), round_saturate(high_i[1], low_i[1])};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rot_ratio <= RATIO_4_3;
      rot_carry <= 3'd0;
    end else if (stage_first[STAGES-1]) begin
      rot_ratio <= take_ratio;
      rot_carry <= carry;
    end
  end

  assign rot_valid = stage_valid[STAGES];
  assign rot_first = stage_first[STAGES];
  assign rot_last = stage_last[STAGES];
  assign rot_index = stage_index[STAGES];

  assign busy = |stage_valid;

endmodule
