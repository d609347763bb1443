module rsmp_fft
  import rsmp_pkg::*;
  import rsmp_tables_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic frame_valid,
  input  logic frame_first,
  input  logic frame_last,
  input  logic [4:0] frame_index,
  input  logic [39:0] frame_data,
  input  logic [1:0] frame_ratio,
  input  logic [63:0] frame_mask,
  input  logic [15:0] frame_slope,
  input  logic [6:0] frame_steps,
  input  logic frame_lead,
  output logic bin_valid,
  output logic bin_first,
  output logic bin_last,
  output logic [4:0] bin_index,
  output logic [27:0] bin_data0,
  output logic [27:0] bin_data1,
  output logic [1:0] bin_ratio,
  output logic [63:0] bin_mask,
  output logic [15:0] bin_slope,
  output logic [6:0] bin_steps,
  output logic bin_lead,
  output logic busy
);

  localparam int POINTS = HALF_POINTS;
  localparam int DESCRIPTOR_BITS = 2 + 64 + 16 + 7 + 1;

  // per lane position: {no twiddle, W_N^k, k}
  function automatic logic [32*30-1:0] build_combine_table();
    logic [32*30-1:0] table_bits;
    int k;
    table_bits = '0;
    for (int position = 0; position < POINTS; position++) begin
      k = digit_reverse(position, POINTS);
      table_bits[position*30 +: 30] = {k == 0, forward_twiddle(k, BLOCK_POINTS), 5'(k)};
    end
    return table_bits;
  endfunction

  localparam logic [32*30-1:0] COMBINE_TABLE = build_combine_table();

  // input register, samples scaled by 8, lane 1 two cycles behind lane 0
  logic [9:0] input_tag;
  logic [1:0][27:0] input_data;
  logic [27:0] odd_held [2:1];

  always_ff @(posedge clk) begin
    if (!reset_n)
      input_tag <= '0;
    else
      input_tag <= {2'b00, frame_index, frame_last, frame_first, frame_valid};
    input_data[0] <= {frame_data[19], frame_data[19:10], 3'b000, frame_data[9], frame_data[9:0], 3'b000};
    odd_held[1] <= {frame_data[39], frame_data[39:30], 3'b000, frame_data[29], frame_data[29:20], 3'b000};
    odd_held[2] <= odd_held[1];
    input_data[1] <= odd_held[2];
  end

  // lane stages
  logic [9:0] lane_tag;
  logic [1:0][27:0] lane_data;

  if (BLOCK_POINTS == 48) begin : g_stages_48
    logic [9:0] tag_24;
    logic [9:0] tag_8;
    logic [9:0] tag_4;
    logic [1:0][27:0] data_24;
    logic [1:0][27:0] data_8;
    logic [1:0][27:0] data_4;

    rsmp_sdf_radix3 #(
      .LENGTH(24),
      .DATA_BITS(14),
      .SHIFT(14),
      .INVERSE(1'b0)
    ) u_stage_24 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(2'b00),
      .in_tag(input_tag),
      .in_data(input_data),
      .out_tag(tag_24),
      .out_data(data_24)
    );

    rsmp_sdf_radix2 #(
      .LENGTH(8),
      .DATA_BITS(14),
      .SHIFT(12),
      .INVERSE(1'b0)
    ) u_stage_8 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(2'b00),
      .in_tag(tag_24),
      .in_data(data_24),
      .out_tag(tag_8),
      .out_data(data_8)
    );

    rsmp_sdf_radix2 #(
      .LENGTH(4),
      .DATA_BITS(14),
      .SHIFT(12),
      .INVERSE(1'b0)
    ) u_stage_4 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(2'b00),
      .in_tag(tag_8),
      .in_data(data_8),
      .out_tag(tag_4),
      .out_data(data_4)
    );

    rsmp_sdf_radix2 #(
      .LENGTH(2),
      .DATA_BITS(14),
      .SHIFT(12),
      .INVERSE(1'b0)
    ) u_stage_2 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(2'b00),
      .in_tag(tag_4),
      .in_data(data_4),
      .out_tag(lane_tag),
      .out_data(lane_data)
    );
  end else begin : g_stages_36
    logic [9:0] tag_18;
    logic [9:0] tag_6;
    logic [1:0][27:0] data_18;
    logic [1:0][27:0] data_6;

    rsmp_sdf_radix3 #(
      .LENGTH(18),
      .DATA_BITS(14),
      .SHIFT(14),
      .INVERSE(1'b0)
    ) u_stage_18 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(2'b00),
      .in_tag(input_tag),
      .in_data(input_data),
      .out_tag(tag_18),
      .out_data(data_18)
    );

    rsmp_sdf_radix2 #(
      .LENGTH(6),
      .DATA_BITS(14),
      .SHIFT(12),
      .INVERSE(1'b0)
    ) u_stage_6 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(2'b00),
      .in_tag(tag_18),
      .in_data(data_18),
      .out_tag(tag_6),
      .out_data(data_6)
    );

    rsmp_sdf_radix3 #(
      .LENGTH(3),
      .DATA_BITS(14),
      .SHIFT(14),
      .INVERSE(1'b0)
    ) u_stage_3 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(2'b00),
      .in_tag(tag_6),
      .in_data(data_6),
      .out_tag(lane_tag),
      .out_data(lane_data)
    );
  end

  // final radix-2 with P = rnd(O * W_N^k, 11) folded into one rounding:
  // X[k] = sat((O*W + 2^11*E + 3*2^10) >> 12), X[k+N/2] = sat((2^11*E - O*W + 3*2^10 - 1) >> 12)
  // O arrives two cycles after E, then takes partial products, their sums and the output register
  logic [29:0] entry_line [2:1];
  logic [9:0] combine_tag [4:1];
  logic [27:0] even_line [4:1];

  always_ff @(posedge clk) begin
    entry_line[1] <= COMBINE_TABLE[lane_tag[7:3]*30 +: 30];
    entry_line[2] <= entry_line[1];
    even_line[1] <= lane_data[0];
    combine_tag[1] <= lane_tag;
    for (int i = 2; i <= 4; i++) begin
      even_line[i] <= even_line[i-1];
      combine_tag[i] <= combine_tag[i-1];
    end
    if (!reset_n) begin
      for (int i = 1; i <= 4; i++)
        combine_tag[i][0] <= 1'b0;
    end
  end

  logic signed [13:0] odd_i;
  logic signed [13:0] odd_q;
  logic signed [11:0] twiddle_i;
  logic signed [11:0] twiddle_q;
  logic signed [6:0] twiddle_i_low;
  logic signed [6:0] twiddle_q_low;
  logic signed [5:0] twiddle_i_high;
  logic signed [5:0] twiddle_q_high;

  assign odd_i = lane_data[1][13:0];
  assign odd_q = lane_data[1][27:14];
  assign twiddle_i = entry_line[2][16:5];
  assign twiddle_q = entry_line[2][28:17];
  assign twiddle_i_low = {1'b0, twiddle_i[5:0]};
  assign twiddle_q_low = {1'b0, twiddle_q[5:0]};
  assign twiddle_i_high = twiddle_i[11:6];
  assign twiddle_q_high = twiddle_q[11:6];

  // partial products over the low and high six twiddle bits, k = 0 passes O scaled by 2^11
  logic signed [20:0] part_ii_low;
  logic signed [20:0] part_ii_high;
  logic signed [20:0] part_qq_low;
  logic signed [20:0] part_qq_high;
  logic signed [20:0] part_iq_low;
  logic signed [20:0] part_iq_high;
  logic signed [20:0] part_qi_low;
  logic signed [20:0] part_qi_high;
  logic [4:0] index_line [2:1];

  always_ff @(posedge clk) begin
    index_line[1] <= entry_line[2][4:0];
    index_line[2] <= index_line[1];
    if (entry_line[2][29]) begin
      part_ii_low <= '0;
      part_ii_high <= 21'(odd_i) <<< 5;
      part_qq_low <= '0;
      part_qq_high <= '0;
      part_iq_low <= '0;
      part_iq_high <= '0;
      part_qi_low <= '0;
      part_qi_high <= 21'(odd_q) <<< 5;
    end else begin
      part_ii_low <= odd_i * twiddle_i_low;
      part_ii_high <= odd_i * twiddle_i_high;
      part_qq_low <= odd_q * twiddle_q_low;
      part_qq_high <= odd_q * twiddle_q_high;
      part_iq_low <= odd_i * twiddle_q_low;
      part_iq_high <= odd_i * twiddle_q_high;
      part_qi_low <= odd_q * twiddle_i_low;
      part_qi_high <= odd_q * twiddle_i_high;
    end
  end

  // O * W
  logic signed [28:0] rotated_i;
  logic signed [28:0] rotated_q;

  always_ff @(posedge clk) begin
    rotated_i <= (29'(part_ii_high) <<< 6) + 29'(part_ii_low) - (29'(part_qq_high) <<< 6) - 29'(part_qq_low);
    rotated_q <= (29'(part_iq_high) <<< 6) + 29'(part_iq_low) + (29'(part_qi_high) <<< 6) + 29'(part_qi_low);
  end

  function automatic logic [13:0] combine_round(input logic signed [28:0] value);
    logic [3:0] upper;
    upper = value[28:25];
    if (upper == '0 || upper == '1)
      return value[25:12];
    return {value[28], {13{!value[28]}}};
  endfunction

  logic signed [28:0] even_i;
  logic signed [28:0] even_q;

  assign even_i = 29'(signed'(even_line[4][13:0])) <<< 11;
  assign even_q = 29'(signed'(even_line[4][27:14])) <<< 11;

  always_ff @(posedge clk) begin
    bin_data0 <= {combine_round(even_q + rotated_q + 29'sd3072), combine_round(even_i + rotated_i + 29'sd3072)};
    bin_data1 <= {combine_round(even_q - rotated_q + 29'sd3071), combine_round(even_i - rotated_i + 29'sd3071)};
    bin_index <= index_line[2];
    if (!reset_n) begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
    end else begin
      bin_valid <= combine_tag[4][0];
      bin_first <= combine_tag[4][0] && combine_tag[4][1];
      bin_last <= combine_tag[4][0] && combine_tag[4][2];
    end
  end

  // one descriptor per block in flight
  logic [DESCRIPTOR_BITS-1:0] descriptors [3:0];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] occupancy;
  logic push;
  logic pop;

  assign push = frame_valid && frame_first;
  assign pop = bin_valid && bin_last;

  always_ff @(posedge clk) begin
    if (push)
      descriptors[write_pointer] <= {frame_ratio, frame_mask, frame_slope, frame_steps, frame_lead};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      occupancy <= occupancy + 3'(push) - 3'(pop);
    end
  end

  assign {bin_ratio, bin_mask, bin_slope, bin_steps, bin_lead} = descriptors[read_pointer];
  assign busy = occupancy != 3'd0;

endmodule
