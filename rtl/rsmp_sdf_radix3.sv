module rsmp_sdf_radix3 #(
  parameter int LENGTH = 24,
  parameter int DATA_BITS = 14,
  parameter int SHIFT = 14,
  parameter bit INVERSE = 1'b0,
  parameter logic [2:0] ACTIVE = 3'b111
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [9:0] in_tag,
  input  logic [1:0][2*DATA_BITS-1:0] in_data,
  output logic [9:0] out_tag,
  output logic [1:0][2*DATA_BITS-1:0] out_data
);

  import rsmp_tables_pkg::*;

  // tag: {ratio[1:0], index[4:0], last, first, valid}, lane 1 runs one cycle behind lane 0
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

  // stage bypass
  logic bypass_word;
  logic [9:0] core_tag;

  assign bypass_word = in_tag[0] && !ACTIVE[in_tag[9:8]];
  assign core_tag = {in_tag[9:1], in_tag[0] && !bypass_word};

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

  logic [3:1] compute_line;
  logic bypass_late;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compute_line <= '0;
      bypass_late <= 1'b0;
    end else begin
      compute_line <= {compute_line[2:1], compute};
      bypass_late <= bypass_word;
    end
  end

  logic [1:0] lane_bypass;

  assign lane_bypass = {bypass_late, bypass_word};

  // butterfly: t, z0 and d, then v = rnd(d * 3547, 11), then z1 and z2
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
    logic signed [SCALED_BITS-1:0] scaled_i;
    logic signed [SCALED_BITS-1:0] scaled_q;
    logic signed [T_BITS-1:0] t_held_i;
    logic signed [T_BITS-1:0] t_held_q;
    logic signed [T_BITS-1:0] v_i;
    logic signed [T_BITS-1:0] v_q;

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

    assign scaled_i = SCALED_BITS'(d_i) * 3547 + 1024;
    assign scaled_q = SCALED_BITS'(d_q) * 3547 + 1024;

    always_ff @(posedge clk) begin
      t_held_i <= t_i;
      t_held_q <= t_q;
      v_i <= T_BITS'(scaled_i >>> 11);
      v_q <= T_BITS'(scaled_q >>> 11);
    end

    assign z0[lane] = {z0_q, z0_i};

    // z1 = t - j*v and z2 = t + j*v forward, swapped inverse
    if (INVERSE) begin : g_inverse
      assign z1[lane] = {Z_BITS'(t_held_q) + Z_BITS'(v_i), Z_BITS'(t_held_i) - Z_BITS'(v_q)};
      assign z2[lane] = {Z_BITS'(t_held_q) - Z_BITS'(v_i), Z_BITS'(t_held_i) + Z_BITS'(v_q)};
    end else begin : g_forward
      assign z1[lane] = {Z_BITS'(t_held_q) - Z_BITS'(v_i), Z_BITS'(t_held_i) + Z_BITS'(v_q)};
      assign z2[lane] = {Z_BITS'(t_held_q) + Z_BITS'(v_i), Z_BITS'(t_held_i) - Z_BITS'(v_q)};
    end
  end

  if (FEEDBACK) begin : g_feedback
    logic [38:0] tap_entry [1:0];

    always_ff @(posedge clk) begin
      tap_entry[0] <= TWIDDLES[tag_line[2*SPAN-1][7:3]*39 +: 39];
      tap_entry[1] <= tap_entry[0];
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      // z2 and z1 replace the third and second points two cycles after they arrive
      logic [2*Z_BITS-1:0] delay_line [2*SPAN-1:0];
      logic [2*DATA_BITS-1:0] result;

      assign a0[lane] = {delay_line[2*SPAN-1][Z_BITS+DATA_BITS-1:Z_BITS], delay_line[2*SPAN-1][DATA_BITS-1:0]};
      assign a1[lane] = {delay_line[SPAN-1][Z_BITS+DATA_BITS-1:Z_BITS], delay_line[SPAN-1][DATA_BITS-1:0]};

      always_ff @(posedge clk) begin
        delay_line[0] <= {Z_BITS'(signed'(in_data[lane][2*DATA_BITS-1:DATA_BITS])),
                          Z_BITS'(signed'(in_data[lane][DATA_BITS-1:0]))};
        for (int i = 1; i < 2 * SPAN; i++)
          delay_line[i] <= delay_line[i-1];
        if (compute_line[lane+2]) begin
          delay_line[2] <= z2[lane];
          delay_line[SPAN+2] <= z1[lane];
        end
      end

      // I + Q of the word reaching the far tap, for the three-product multiplier
      logic [Z_BITS:0] tap_sum;

      always_ff @(posedge clk) begin
        tap_sum <= (Z_BITS+1)'(signed'(delay_line[2*SPAN-2][Z_BITS-1:0]))
                 + (Z_BITS+1)'(signed'(delay_line[2*SPAN-2][2*Z_BITS-1:Z_BITS]));
      end

      // z0 leaves through the output register, z1 and z2 through the multiplier
      rsmp_complex_multiply #(
        .DATA_BITS(Z_BITS),
        .SHIFT(SHIFT),
        .OUT_BITS(DATA_BITS)
      ) u_multiply (
        .clk(clk),
        .data(delay_line[2*SPAN-1]),
        .data_sum(tap_sum),
        .factors(tap_entry[lane][37:0]),
        .bypass(tap_entry[lane][38]),
        .bypass_data(delay_line[2*SPAN-1]),
        .external_load(compute_line[lane+1]),
        .external_data({round_plain(z0[lane][2*Z_BITS-1:Z_BITS]), round_plain(z0[lane][Z_BITS-1:0])}),
        .rounded(),
        .result(result)
      );

      assign out_data[lane] = lane_bypass[lane] ? in_data[lane] : result;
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
          load <= compute_line[lane+2];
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

      assign out_data[lane] = lane_bypass[lane] ? in_data[lane] : serial[0];
    end
  end

  assign out_tag = bypass_word ? in_tag : tag_line[LATENCY];

endmodule
