module rsmp_sdf_radix2 #(
  parameter int LENGTH = 8,
  parameter int DATA_BITS = 14,
  parameter int SHIFT = 12,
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
  logic compute_twice;
  logic compute_thrice;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compute_late <= 1'b0;
      compute_twice <= 1'b0;
      compute_thrice <= 1'b0;
    end else begin
      compute_late <= compute;
      compute_twice <= compute_late;
      compute_thrice <= compute_twice;
    end
  end

  if (!SHARED) begin : g_lanes
    // length 2 has no twiddle, so each lane only rounds
    logic [1:0] lane_compute;

    assign lane_compute = {compute_twice, compute};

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

      // round and saturate
      logic [2*WIDE_BITS-1:0] held;

      always_ff @(posedge clk) begin
        held <= bypass_data;
        result <= {round_plain(held[2*WIDE_BITS-1:WIDE_BITS]), round_plain(held[WIDE_BITS-1:0])};
      end

      assign out_data[lane] = bypass_stage ? in_data[lane] : result;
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

    // twiddle of the lane 1 word two cycles before it reaches the tap
    logic [38:0] tap_entry;

    always_ff @(posedge clk) begin
      tap_entry <= TWIDDLES[tag_line[DELAY-1][7:3]*39 +: 39];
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

    // the twiddled difference takes the place of the input stored three cycles
    // before, or goes straight to the output register at length 4
    logic [2*DATA_BITS-1:0] early_chain [DELAY:0];

    if (DELAY > 2) begin : g_write_back
      always_ff @(posedge clk) begin
        early_chain[0] <= in_data[0];
        for (int i = 1; i <= DELAY; i++)
          early_chain[i] <= early_chain[i-1];
        if (compute_thrice)
          early_chain[3] <= rounded;
      end
    end else begin : g_no_write_back
      always_ff @(posedge clk) begin
        early_chain[0] <= in_data[0];
        for (int i = 1; i <= DELAY; i++)
          early_chain[i] <= early_chain[i-1];
      end
    end

    for (genvar i = 0; i < DELAY; i++) begin : g_early_line
      assign early_line[i] = early_chain[i];
    end

    assign early_held = early_chain[DELAY];

    always_ff @(posedge clk) begin
      if (compute_late)
        early_out <= {round_plain(early_sum_q), round_plain(early_sum_i)};
      else if (DELAY == 2 && compute_thrice)
        early_out <= rounded;
      else
        early_out <= early_held;
    end

    // lane 1 butterfly, its second half-group is marked by compute_twice
    logic [2*WIDE_BITS-1:0] late_line [DELAY-1:0];
    logic signed [WIDE_BITS-1:0] late_tap_i;
    logic signed [WIDE_BITS-1:0] late_tap_q;
    logic signed [WIDE_BITS-1:0] late_difference_i;
    logic signed [WIDE_BITS-1:0] late_difference_q;
    logic signed [WIDE_BITS-1:0] late_sum_i;
    logic signed [WIDE_BITS-1:0] late_sum_q;

    assign late_tap_i = late_line[DELAY-1][WIDE_BITS-1:0];
    assign late_tap_q = late_line[DELAY-1][2*WIDE_BITS-1:WIDE_BITS];
    assign late_difference_i = late_tap_i - WIDE_BITS'(x1_i);
    assign late_difference_q = late_tap_q - WIDE_BITS'(x1_q);

    always_ff @(posedge clk) begin
      if (compute_twice)
        late_line[0] <= {late_difference_q, late_difference_i};
      else
        late_line[0] <= {WIDE_BITS'(x1_q), WIDE_BITS'(x1_i)};
      for (int i = 1; i < DELAY; i++)
        late_line[i] <= late_line[i-1];
      late_sum_i <= late_tap_i + WIDE_BITS'(x1_i);
      late_sum_q <= late_tap_q + WIDE_BITS'(x1_q);
    end

    // lane 1 word that reaches the tap two cycles later; at length 4 it is the
    // difference being stored
    logic [2*WIDE_BITS-1:0] late_ahead;
    logic [WIDE_BITS:0] late_ahead_sum;

    if (DELAY > 2) begin : g_ahead_line
      assign late_ahead = late_line[DELAY-3];
      assign late_ahead_sum = (WIDE_BITS+1)'(signed'(late_line[DELAY-3][WIDE_BITS-1:0]))
                            + (WIDE_BITS+1)'(signed'(late_line[DELAY-3][2*WIDE_BITS-1:WIDE_BITS]));
    end else begin : g_ahead_input
      assign late_ahead = {late_difference_q, late_difference_i};
      assign late_ahead_sum = (WIDE_BITS+1)'(late_tap_i) + (WIDE_BITS+1)'(late_tap_q)
                            - (WIDE_BITS+1)'(x1_i) - (WIDE_BITS+1)'(x1_q);
    end

    // shared multiplier input: the lane 0 difference, or the lane 1 word ahead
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
        shared_data <= late_ahead;
        shared_sum <= late_ahead_sum;
        shared_entry <= tap_entry;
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
      .external_load(compute_thrice),
      .external_data({round_plain(late_sum_q), round_plain(late_sum_i)}),
      .rounded(rounded),
      .result(result)
    );

    assign out_data[0] = bypass_stage ? in_data[0] : early_out;
    assign out_data[1] = bypass_stage ? in_data[1] : result;
  end

  assign out_tag = bypass_stage ? in_tag : tag_line[DELAY+2];

endmodule
