module rsmp_sdf_radix2 #(
  parameter int LENGTH = 8,
  parameter int DATA_BITS = 14,
  parameter int SHIFT = 12,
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
  localparam int DELAY = LENGTH / 2;
  localparam bit SHARED = DELAY > 1;
  localparam int WIDE_BITS = DATA_BITS + 1;
  localparam int PLAIN_SHIFT = SHIFT - 11;
  localparam logic signed [WIDE_BITS-1:0] PLAIN_HALF = (PLAIN_SHIFT > 0) ? WIDE_BITS'(1) : '0;
  localparam logic signed [WIDE_BITS-1:0] HIGH = (WIDE_BITS'(1) <<< (DATA_BITS - 1)) - 1;
  localparam logic signed [WIDE_BITS-1:0] LOW = -(WIDE_BITS'(1) <<< (DATA_BITS - 1));

  function automatic logic [DATA_BITS-1:0] round_plain(input logic signed [WIDE_BITS-1:0] value);
    logic signed [WIDE_BITS:0] shifted;
    shifted = ((WIDE_BITS+1)'(value) + (WIDE_BITS+1)'(PLAIN_HALF)) >>> PLAIN_SHIFT;
    if (shifted > (WIDE_BITS+1)'(HIGH))
      return HIGH[DATA_BITS-1:0];
    if (shifted < (WIDE_BITS+1)'(LOW))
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
      exponent = (offset >= DELAY) ? offset - DELAY : 0;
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
  logic [9:0] tag_line [DELAY+2:1];

  always_ff @(posedge clk) begin
    tag_line[1] <= core_tag;
    for (int i = 2; i <= DELAY + 2; i++)
      tag_line[i] <= tag_line[i-1];
    if (!reset_n) begin
      for (int i = 1; i <= DELAY + 2; i++)
        tag_line[i][0] <= 1'b0;
    end
  end

  // second half of a group: butterfly
  logic compute;
  logic [4:0] input_offset;

  assign input_offset = 5'(32'(core_tag[7:3]) % LENGTH);
  assign compute = core_tag[0] && (32'(input_offset) >= DELAY);

  logic compute_late;
  logic bypass_late;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compute_late <= 1'b0;
      bypass_late <= 1'b0;
    end else begin
      compute_late <= compute;
      bypass_late <= bypass_word;
    end
  end

  logic [1:0] lane_bypass;

  assign lane_bypass = {bypass_late, bypass_word};

  // twiddle of the word at the tap next cycle
  logic [38:0] tap_entry [1:0];
  logic [4:0] lookup_index;

  if (DELAY > 1) begin : g_lookup_line
    assign lookup_index = tag_line[DELAY-1][7:3];
  end else begin : g_lookup_input
    assign lookup_index = core_tag[7:3];
  end

  always_ff @(posedge clk) begin
    tap_entry[0] <= TWIDDLES[lookup_index*39 +: 39];
    tap_entry[1] <= tap_entry[0];
  end

  if (!SHARED) begin : g_lanes
    // length 2 has no twiddle, the multipliers only round
    logic [1:0] lane_compute;

    assign lane_compute = {compute_late, compute};

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic signed [DATA_BITS-1:0] x_i;
      logic signed [DATA_BITS-1:0] x_q;
      logic [2*WIDE_BITS-1:0] delay_line [DELAY-1:0];
      logic signed [WIDE_BITS-1:0] tap_i;
      logic signed [WIDE_BITS-1:0] tap_q;
      logic signed [WIDE_BITS-1:0] sum_i;
      logic signed [WIDE_BITS-1:0] sum_q;
      logic signed [WIDE_BITS-1:0] difference_i;
      logic signed [WIDE_BITS-1:0] difference_q;
      logic [2*WIDE_BITS-1:0] bypass_data;
      logic [2*DATA_BITS-1:0] result;

      assign x_i = in_data[lane][DATA_BITS-1:0];
      assign x_q = in_data[lane][2*DATA_BITS-1:DATA_BITS];
      assign tap_i = delay_line[DELAY-1][WIDE_BITS-1:0];
      assign tap_q = delay_line[DELAY-1][2*WIDE_BITS-1:WIDE_BITS];

      // butterfly
      assign sum_i = tap_i + WIDE_BITS'(x_i);
      assign sum_q = tap_q + WIDE_BITS'(x_q);
      assign difference_i = tap_i - WIDE_BITS'(x_i);
      assign difference_q = tap_q - WIDE_BITS'(x_q);

      // feedback delay, shifts every cycle
      always_ff @(posedge clk) begin
        if (lane_compute[lane])
          delay_line[0] <= {difference_q, difference_i};
        else
          delay_line[0] <= {WIDE_BITS'(x_q), WIDE_BITS'(x_i)};
        for (int i = 1; i < DELAY; i++)
          delay_line[i] <= delay_line[i-1];
      end

      // sum leaves now, the stored difference leaves from the tap
      assign bypass_data = lane_compute[lane] ? {sum_q, sum_i} : delay_line[DELAY-1];

      // I + Q of the word reaching the tap, for the three-product multiplier
      logic [WIDE_BITS:0] tap_sum;

      if (DELAY > 1) begin : g_tap_sum
        always_ff @(posedge clk) begin
          tap_sum <= (WIDE_BITS+1)'(signed'(delay_line[DELAY-2][WIDE_BITS-1:0]))
                   + (WIDE_BITS+1)'(signed'(delay_line[DELAY-2][2*WIDE_BITS-1:WIDE_BITS]));
        end
      end else begin : g_no_tap_sum
        assign tap_sum = '0;
      end

      rsmp_complex_multiply #(
        .DATA_BITS(WIDE_BITS),
        .SHIFT(SHIFT),
        .OUT_BITS(DATA_BITS)
      ) u_multiply (
        .clk(clk),
        .data(delay_line[DELAY-1]),
        .data_sum(tap_sum),
        .factors(tap_entry[lane][37:0]),
        .bypass(lane_compute[lane] || tap_entry[lane][38]),
        .bypass_data(bypass_data),
        .external_load(1'b0),
        .external_data('0),
        .rounded(),
        .result(result)
      );

      assign out_data[lane] = lane_bypass[lane] ? in_data[lane] : result;
    end
  end else begin : g_shared
    // lane 0 twiddles the difference before it is stored and lane 1 after, so one
    // multiplier serves lane 0 in its second half-group and lane 1 in its first
    logic signed [DATA_BITS-1:0] x0_i;
    logic signed [DATA_BITS-1:0] x0_q;
    logic signed [DATA_BITS-1:0] x1_i;
    logic signed [DATA_BITS-1:0] x1_q;

    assign x0_i = in_data[0][DATA_BITS-1:0];
    assign x0_q = in_data[0][2*DATA_BITS-1:DATA_BITS];
    assign x1_i = in_data[1][DATA_BITS-1:0];
    assign x1_q = in_data[1][2*DATA_BITS-1:DATA_BITS];

    logic compute_twice;

    always_ff @(posedge clk) begin
      if (!reset_n)
        compute_twice <= 1'b0;
      else
        compute_twice <= compute_late;
    end

    // lane 0 butterfly
    logic [2*DATA_BITS-1:0] early_line [DELAY-1:0];
    logic signed [DATA_BITS-1:0] early_tap_i;
    logic signed [DATA_BITS-1:0] early_tap_q;
    logic signed [WIDE_BITS-1:0] early_sum_i;
    logic signed [WIDE_BITS-1:0] early_sum_q;
    logic [2*DATA_BITS-1:0] early_held;
    logic [2*DATA_BITS-1:0] early_out;
    logic [2*DATA_BITS-1:0] rounded;

    assign early_tap_i = early_line[DELAY-1][DATA_BITS-1:0];
    assign early_tap_q = early_line[DELAY-1][2*DATA_BITS-1:DATA_BITS];

    always_ff @(posedge clk) begin
      early_sum_i <= WIDE_BITS'(early_tap_i) + WIDE_BITS'(x0_i);
      early_sum_q <= WIDE_BITS'(early_tap_q) + WIDE_BITS'(x0_q);
    end

    // the twiddled difference takes the place of the input stored two cycles before
    logic [2*DATA_BITS-1:0] early_chain [DELAY:0];

    always_ff @(posedge clk) begin
      early_chain[0] <= in_data[0];
      for (int i = 1; i <= DELAY; i++)
        early_chain[i] <= early_chain[i-1];
      if (compute_twice)
        early_chain[2] <= rounded;
    end

    for (genvar i = 0; i < DELAY; i++) begin : g_early_line
      assign early_line[i] = early_chain[i];
    end

    assign early_held = early_chain[DELAY];

    always_ff @(posedge clk) begin
      if (compute_late)
        early_out <= {round_plain(early_sum_q), round_plain(early_sum_i)};
      else
        early_out <= early_held;
    end

    // lane 1 butterfly
    logic [2*WIDE_BITS-1:0] late_line [DELAY-1:0];
    logic signed [WIDE_BITS-1:0] late_tap_i;
    logic signed [WIDE_BITS-1:0] late_tap_q;
    logic signed [WIDE_BITS-1:0] late_sum_i;
    logic signed [WIDE_BITS-1:0] late_sum_q;

    assign late_tap_i = late_line[DELAY-1][WIDE_BITS-1:0];
    assign late_tap_q = late_line[DELAY-1][2*WIDE_BITS-1:WIDE_BITS];

    always_ff @(posedge clk) begin
      if (compute_late)
        late_line[0] <= {late_tap_q - WIDE_BITS'(x1_q), late_tap_i - WIDE_BITS'(x1_i)};
      else
        late_line[0] <= {WIDE_BITS'(x1_q), WIDE_BITS'(x1_i)};
      for (int i = 1; i < DELAY; i++)
        late_line[i] <= late_line[i-1];
      late_sum_i <= late_tap_i + WIDE_BITS'(x1_i);
      late_sum_q <= late_tap_q + WIDE_BITS'(x1_q);
    end

    // shared multiplier input, selected a cycle ahead: the lane 0 difference,
    // or the lane 1 word that reaches the tap next cycle
    logic [2*WIDE_BITS-1:0] shared_data;
    logic [WIDE_BITS:0] shared_sum;
    logic [38:0] shared_entry;
    logic [2*DATA_BITS-1:0] result;

    always_ff @(posedge clk) begin
      if (compute) begin
        shared_data <= {WIDE_BITS'(early_tap_q) - WIDE_BITS'(x0_q), WIDE_BITS'(early_tap_i) - WIDE_BITS'(x0_i)};
        shared_sum <= (WIDE_BITS+1)'(early_tap_i) + (WIDE_BITS+1)'(early_tap_q)
                    - (WIDE_BITS+1)'(x0_i) - (WIDE_BITS+1)'(x0_q);
        shared_entry <= TWIDDLES[core_tag[7:3]*39 +: 39];
      end else begin
        shared_data <= late_line[DELAY-2];
        shared_sum <= (WIDE_BITS+1)'(signed'(late_line[DELAY-2][WIDE_BITS-1:0]))
                    + (WIDE_BITS+1)'(signed'(late_line[DELAY-2][2*WIDE_BITS-1:WIDE_BITS]));
        shared_entry <= tap_entry[0];
      end
    end

    rsmp_complex_multiply #(
      .DATA_BITS(WIDE_BITS),
      .SHIFT(SHIFT),
      .OUT_BITS(DATA_BITS)
    ) u_multiply (
      .clk(clk),
      .data(shared_data),
      .data_sum(shared_sum),
      .factors(shared_entry[37:0]),
      .bypass(shared_entry[38]),
      .bypass_data(shared_data),
      .external_load(compute_twice),
      .external_data({round_plain(late_sum_q), round_plain(late_sum_i)}),
      .rounded(rounded),
      .result(result)
    );

    assign out_data[0] = lane_bypass[0] ? in_data[0] : early_out;
    assign out_data[1] = lane_bypass[1] ? in_data[1] : result;
  end

  assign out_tag = bypass_word ? in_tag : tag_line[DELAY+2];

endmodule
