module rsmp_sdf_radix3 #(
  parameter int LENGTH = 24,
  parameter int DATA_BITS = 14,
  parameter int SHIFT = 14,
  parameter bit INVERSE = 1'b0,
  parameter logic [2:0] ACTIVE = 3'b111
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [1:0] block_ratio,
  input  logic [9:0] in_tag,
  input  logic [1:0][2*DATA_BITS-1:0] in_data,
  output logic [9:0] out_tag,
  output logic [1:0][2*DATA_BITS-1:0] out_data
);

  import rsmp_tables_pkg::*;

  // tag: {ratio[1:0], index[4:0], last, first, valid}, lane 1 runs two cycles behind lane 0
  localparam int SPAN = LENGTH / 3;
  localparam bit FEEDBACK = SPAN >= 3;
  localparam int LATENCY = FEEDBACK ? 2 * SPAN + 2 : 2 * SPAN + 4;
  localparam int T_BITS = DATA_BITS + 2;
  localparam int Z_BITS = DATA_BITS + 3;
  localparam int SCALED_BITS = DATA_BITS + 14;
  localparam int PLAIN_SHIFT = SHIFT - 11;
  localparam logic signed [Z_BITS-1:0] HIGH = (Z_BITS'(1) <<< (DATA_BITS - 1)) - 1;
  localparam logic signed [Z_BITS-1:0] LOW = -(Z_BITS'(1) <<< (DATA_BITS - 1));

  function automatic logic [DATA_BITS-1:0] round_plain(input logic signed [Z_BITS-1:0] value);
    logic signed [Z_BITS-1:0] shifted;
    shifted = (value + (Z_BITS'(1) <<< (PLAIN_SHIFT - 1))) >>> PLAIN_SHIFT;
    if (shifted > HIGH)
      return HIGH[DATA_BITS-1:0];
    if (shifted < LOW)
      return LOW[DATA_BITS-1:0];
    return shifted[DATA_BITS-1:0];
  endfunction

  // twiddle factors of every lane position, bit 38 marks no twiddle
  function automatic logic [32*39-1:0] build_table();
    logic [32*39-1:0] table_bits;
    int offset;
    int exponent;
    table_bits = '0;
    for (int position = 0; position < 32; position++) begin
      offset = position % LENGTH;
      exponent = (offset % SPAN) * (offset / SPAN);
      if (exponent == 0)
        table_bits[position*39 +: 39] = {1'b1, 38'h0};
      else if (INVERSE)
        table_bits[position*39 +: 39] = {1'b0, twiddle_factors(inverse_twiddle(exponent, LENGTH))};
      else
        table_bits[position*39 +: 39] = {1'b0, twiddle_factors(forward_twiddle(exponent, LENGTH))};
    end
    return table_bits;
  endfunction

  localparam logic [32*39-1:0] TWIDDLES = build_table();

  // stage bypass, held per block because the engine drains before the ratio changes;
  // code 3 counts as active so that a stage used by every ratio has no select at all
  logic [3:0] active_ratios;
  logic bypass_stage;
  logic [9:0] core_tag;

  assign active_ratios = {1'b1, ACTIVE};

  always_ff @(posedge clk) begin
    if (!reset_n)
      bypass_stage <= 1'b0;
    else
      bypass_stage <= !active_ratios[block_ratio];
  end

  assign core_tag = {in_tag[9:1], in_tag[0] && !bypass_stage};

  // tag line, element i holds the tag of the input i cycles ago
  logic [9:0] tag_line [LATENCY:1];

  always_ff @(posedge clk) begin
    tag_line[1] <= core_tag;
    for (int i = 2; i <= LATENCY; i++)
      tag_line[i] <= tag_line[i-1];
    if (!reset_n) begin
      for (int i = 1; i <= LATENCY; i++)
        tag_line[i][0] <= 1'b0;
    end
  end

  // third part of a group: butterfly
  logic compute;
  logic [4:0] input_offset;

  assign input_offset = 5'(32'(core_tag[7:3]) % LENGTH);
  assign compute = core_tag[0] && (32'(input_offset) >= 2 * SPAN);

  // element i is compute delayed by i cycles, lane 1 uses it two cycles later
  logic [4:1] compute_line;

  always_ff @(posedge clk) begin
    if (!reset_n)
      compute_line <= '0;
    else
      compute_line <= {compute_line[3:1], compute};
  end

  // butterfly: t, z0 and d, then d * 3547 + 1024 in two parts, then z1 and z2
  // with v = rnd(d * 3547, 11) folded into one sum each:
  // t + v = (2^11 t + s) >> 11 and t - v = (2^11 t - s + 2047) >> 11
  logic [1:0][2*DATA_BITS-1:0] a0;
  logic [1:0][2*DATA_BITS-1:0] a1;
  logic [1:0][2*Z_BITS-1:0] z0;
  logic [1:0][2*Z_BITS-1:0] z1;
  logic [1:0][2*Z_BITS-1:0] z2;

  for (genvar lane = 0; lane < 2; lane++) begin : g_butterfly
    logic signed [DATA_BITS-1:0] x_i;
    logic signed [DATA_BITS-1:0] x_q;
    logic signed [DATA_BITS-1:0] a0_i;
    logic signed [DATA_BITS-1:0] a0_q;
    logic signed [DATA_BITS-1:0] a1_i;
    logic signed [DATA_BITS-1:0] a1_q;
    logic signed [T_BITS-1:0] t_i;
    logic signed [T_BITS-1:0] t_q;
    logic signed [Z_BITS-1:0] z0_i;
    logic signed [Z_BITS-1:0] z0_q;
    logic signed [DATA_BITS:0] d_i;
    logic signed [DATA_BITS:0] d_q;
    logic signed [SCALED_BITS-1:0] scaled_high_i;
    logic signed [SCALED_BITS-1:0] scaled_high_q;
    logic signed [SCALED_BITS-1:0] scaled_low_i;
    logic signed [SCALED_BITS-1:0] scaled_low_q;
    logic signed [T_BITS-1:0] t_held_i;
    logic signed [T_BITS-1:0] t_held_q;

    assign x_i = in_data[lane][DATA_BITS-1:0];
    assign x_q = in_data[lane][2*DATA_BITS-1:DATA_BITS];
    assign a0_i = a0[lane][DATA_BITS-1:0];
    assign a0_q = a0[lane][2*DATA_BITS-1:DATA_BITS];
    assign a1_i = a1[lane][DATA_BITS-1:0];
    assign a1_q = a1[lane][2*DATA_BITS-1:DATA_BITS];

    always_ff @(posedge clk) begin
      t_i <= (T_BITS'(a0_i) <<< 1) - T_BITS'(a1_i) - T_BITS'(x_i);
      t_q <= (T_BITS'(a0_q) <<< 1) - T_BITS'(a1_q) - T_BITS'(x_q);
      z0_i <= (Z_BITS'(a0_i) + Z_BITS'(a1_i) + Z_BITS'(x_i)) <<< 1;
      z0_q <= (Z_BITS'(a0_q) + Z_BITS'(a1_q) + Z_BITS'(x_q)) <<< 1;
      d_i <= (DATA_BITS+1)'(a1_i) - (DATA_BITS+1)'(x_i);
      d_q <= (DATA_BITS+1)'(a1_q) - (DATA_BITS+1)'(x_q);
    end

    // 3547 = 4096 - 512 - 32 - 4 - 1
    always_ff @(posedge clk) begin
      t_held_i <= t_i;
      t_held_q <= t_q;
      scaled_high_i <= (SCALED_BITS'(d_i) <<< 12) - (SCALED_BITS'(d_i) <<< 9) - (SCALED_BITS'(d_i) <<< 5);
      scaled_high_q <= (SCALED_BITS'(d_q) <<< 12) - (SCALED_BITS'(d_q) <<< 9) - (SCALED_BITS'(d_q) <<< 5);
      scaled_low_i <= SCALED_BITS'(1024) - (SCALED_BITS'(d_i) <<< 2) - SCALED_BITS'(d_i);
      scaled_low_q <= SCALED_BITS'(1024) - (SCALED_BITS'(d_q) <<< 2) - SCALED_BITS'(d_q);
    end

    logic signed [SCALED_BITS:0] i_plus;
    logic signed [SCALED_BITS:0] i_minus;
    logic signed [SCALED_BITS:0] q_plus;
    logic signed [SCALED_BITS:0] q_minus;

    assign i_plus = ((SCALED_BITS+1)'(t_held_i) <<< 11) + (SCALED_BITS+1)'(scaled_high_q) + (SCALED_BITS+1)'(scaled_low_q);
    assign i_minus = ((SCALED_BITS+1)'(t_held_i) <<< 11) - (SCALED_BITS+1)'(scaled_high_q) - (SCALED_BITS+1)'(scaled_low_q)
                   + (SCALED_BITS+1)'(2047);
    assign q_plus = ((SCALED_BITS+1)'(t_held_q) <<< 11) + (SCALED_BITS+1)'(scaled_high_i) + (SCALED_BITS+1)'(scaled_low_i);
    assign q_minus = ((SCALED_BITS+1)'(t_held_q) <<< 11) - (SCALED_BITS+1)'(scaled_high_i) - (SCALED_BITS+1)'(scaled_low_i)
                   + (SCALED_BITS+1)'(2047);

    assign z0[lane] = {z0_q, z0_i};

    // z1 = t - j*v and z2 = t + j*v forward, swapped inverse
    if (INVERSE) begin : g_inverse
      assign z1[lane] = {Z_BITS'(q_plus >>> 11), Z_BITS'(i_minus >>> 11)};
      assign z2[lane] = {Z_BITS'(q_minus >>> 11), Z_BITS'(i_plus >>> 11)};
    end else begin : g_forward
      assign z1[lane] = {Z_BITS'(q_minus >>> 11), Z_BITS'(i_plus >>> 11)};
      assign z2[lane] = {Z_BITS'(q_plus >>> 11), Z_BITS'(i_minus >>> 11)};
    end
  end

  if (FEEDBACK) begin : g_feedback
    // twiddles follow the words one place before the far tap
    logic [38:0] tap_entry [2:0];

    always_ff @(posedge clk) begin
      tap_entry[0] <= TWIDDLES[tag_line[2*SPAN-2][7:3]*39 +: 39];
      tap_entry[1] <= tap_entry[0];
      tap_entry[2] <= tap_entry[1];
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      // z2 and z1 replace the third and second points three cycles after they arrive
      logic [2*Z_BITS-1:0] delay_line [2*SPAN-1:0];
      logic [2*Z_BITS-1:0] z1_held;
      logic [2*Z_BITS-1:0] z2_held;
      logic replace;
      logic [2*DATA_BITS-1:0] result;

      assign a0[lane] = {delay_line[2*SPAN-1][Z_BITS+DATA_BITS-1:Z_BITS], delay_line[2*SPAN-1][DATA_BITS-1:0]};
      assign a1[lane] = {delay_line[SPAN-1][Z_BITS+DATA_BITS-1:Z_BITS], delay_line[SPAN-1][DATA_BITS-1:0]};

      always_ff @(posedge clk) begin
        z1_held <= z1[lane];
        z2_held <= z2[lane];
      end

      always_ff @(posedge clk) begin
        if (!reset_n)
          replace <= 1'b0;
        else
          replace <= compute_line[2*lane+2];
      end

      always_ff @(posedge clk) begin
        delay_line[0] <= {Z_BITS'(signed'(in_data[lane][2*DATA_BITS-1:DATA_BITS])),
                          Z_BITS'(signed'(in_data[lane][DATA_BITS-1:0]))};
        for (int i = 1; i < 2 * SPAN; i++)
          delay_line[i] <= delay_line[i-1];
        if (replace) begin
          delay_line[3] <= z2_held;
          delay_line[SPAN+3] <= z1_held;
        end
      end

      // I + Q of the word two places before the far tap, for the three-product multiplier
      logic [Z_BITS:0] tap_sum;

      always_ff @(posedge clk) begin
        tap_sum <= (Z_BITS+1)'(signed'(delay_line[2*SPAN-3][Z_BITS-1:0]))
                 + (Z_BITS+1)'(signed'(delay_line[2*SPAN-3][2*Z_BITS-1:Z_BITS]));
      end

      // z0 leaves through the output register, z1 and z2 through the multiplier,
      // which starts one place early to cover its three cycles
      rsmp_complex_multiply #(
        .DATA_BITS(Z_BITS),
        .SHIFT(SHIFT),
        .OUT_BITS(DATA_BITS)
      ) u_multiply (
        .clk(clk),
        .data(delay_line[2*SPAN-2]),
        .data_sum(tap_sum),
        .factors(tap_entry[2*lane][37:0]),
        .bypass(tap_entry[2*lane][38]),
        .bypass_data(delay_line[2*SPAN-2]),
        .external_load(compute_line[2*lane+1]),
        .external_data({round_plain(z0[lane][2*Z_BITS-1:Z_BITS]), round_plain(z0[lane][Z_BITS-1:0])}),
        .rounded(),
        .result(result)
      );

      assign out_data[lane] = bypass_stage ? in_data[lane] : result;
    end
  end else begin : g_short
    // length 3 has no twiddle: gather, compute, then serialize
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [2*DATA_BITS-1:0] x_line [2:1];
      logic [2*Z_BITS-1:0] z0_held;
      logic [2*Z_BITS-1:0] z_held [2:0];
      logic [2*DATA_BITS-1:0] serial [2:0];
      logic load;

      assign a0[lane] = x_line[2];
      assign a1[lane] = x_line[1];

      always_ff @(posedge clk) begin
        x_line[1] <= in_data[lane];
        x_line[2] <= x_line[1];
        z0_held <= z0[lane];
        z_held[0] <= z0_held;
        z_held[1] <= z1[lane];
        z_held[2] <= z2[lane];
      end

      always_ff @(posedge clk) begin
        if (!reset_n)
          load <= 1'b0;
        else
          load <= compute_line[2*lane+2];
      end

      always_ff @(posedge clk) begin
        if (load) begin
          for (int q = 0; q < 3; q++)
            serial[q] <= {round_plain(z_held[q][2*Z_BITS-1:Z_BITS]), round_plain(z_held[q][Z_BITS-1:0])};
        end else begin
          serial[0] <= serial[1];
          serial[1] <= serial[2];
        end
      end

      assign out_data[lane] = bypass_stage ? in_data[lane] : serial[0];
    end
  end

  assign out_tag = bypass_stage ? in_tag : tag_line[LATENCY];

endmodule
