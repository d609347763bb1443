module rsmp_ifft
  import rsmp_pkg::*;
  import rsmp_tables_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic rot_valid,
  input  logic rot_first,
  input  logic rot_last,
  input  logic [4:0] rot_index,
  input  logic [4:0] rot_index_early,
  input  logic [27:0] rot_data0,
  input  logic [27:0] rot_data1,
  input  logic [1:0] rot_ratio,
  input  logic [2:0] rot_carry,
  output logic inv_valid,
  output logic inv_first,
  output logic inv_last,
  output logic [4:0] inv_index,
  output logic [31:0] inv_data0,
  output logic [31:0] inv_data1,
  output logic [1:0] inv_ratio,
  output logic [2:0] inv_carry,
  output logic busy
);

  // per ratio and q: {no twiddle, factors of W_K^q}
  function automatic logic [3*32*39-1:0] build_split_table();
    logic [3*32*39-1:0] table_bits;
    int points;
    table_bits = '0;
    for (int ratio = 0; ratio < 3; ratio++) begin
      points = inverse_points(2'(ratio));
      for (int q = 0; q < points / 2; q++)
        table_bits[(ratio*32+q)*39 +: 39] = {q == 0, twiddle_factors(inverse_twiddle(q, points))};
    end
    return table_bits;
  endfunction

  // per ratio and lane position: output word j
  function automatic logic [3*32*5-1:0] build_order_table();
    logic [3*32*5-1:0] table_bits;
    int points;
    table_bits = '0;
    for (int ratio = 0; ratio < 3; ratio++) begin
      points = inverse_points(2'(ratio)) / 2;
      for (int position = 0; position < points; position++)
        table_bits[(ratio*32+position)*5 +: 5] = 5'(digit_reverse(position, points));
    end
    return table_bits;
  endfunction

  localparam logic [3*32*39-1:0] SPLIT_TABLE = build_split_table();
  localparam logic [3*32*5-1:0] ORDER_TABLE = build_order_table();

  // first radix-2 split into two lanes
  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;
  logic signed [14:0] difference_i;
  logic signed [14:0] difference_q;
  logic [38:0] split_entry;
  logic [15:0] difference_sum;
  logic [9:0] split_tag;

  // The table is read a cycle early for every ratio, from the index before its last delay stage, so that the split
  // stage only selects by ratio. Read at the split stage, the index fanned out over the whole table and missed setup.
  logic [38:0] ratio_entries [3];

  always_ff @(posedge clk) begin
    for (int ratio = 0; ratio < 3; ratio++) begin
      ratio_entries[ratio] <= SPLIT_TABLE[(ratio*32+32'(rot_index_early))*39 +: 39];
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= 15'(signed'(rot_data0[13:0])) + 15'(signed'(rot_data1[13:0]));
    sum_q <= 15'(signed'(rot_data0[27:14])) + 15'(signed'(rot_data1[27:14]));
    difference_i <= 15'(signed'(rot_data0[13:0])) - 15'(signed'(rot_data1[13:0]));
    difference_q <= 15'(signed'(rot_data0[27:14])) - 15'(signed'(rot_data1[27:14]));
    difference_sum <= 16'(signed'(rot_data0[13:0])) + 16'(signed'(rot_data0[27:14]))
                    - 16'(signed'(rot_data1[13:0])) - 16'(signed'(rot_data1[27:14]));
    split_entry <= ratio_entries[rot_ratio];
    if (!reset_n)
      split_tag <= '0;
    else
      split_tag <= {rot_ratio, rot_index, rot_last, rot_first, rot_valid};
  end

  logic [31:0] odd_split;

  rsmp_complex_multiply #(
    .DATA_BITS(15),
    .SHIFT(11),
    .OUT_BITS(16)
  ) u_multiply (
    .clk(clk),
    .data({difference_q, difference_i}),
    .data_sum(difference_sum),
    .factors(split_entry[37:0]),
    .bypass(split_entry[38]),
    .bypass_data({difference_q, difference_i}),
    .external_load(1'b0),
    .external_data('0),
    .rounded(),
    .result(odd_split)
  );

  // lane 1 runs two cycles behind lane 0
  logic [1:0][31:0] split_data;
  logic [31:0] even_split;
  logic [9:0] chain_tag;
  logic [1:0] block_ratio;

  always_ff @(posedge clk) begin
    even_split <= {16'(sum_q), 16'(sum_i)};
    if (!reset_n)
      chain_tag <= '0;
    else
      chain_tag <= split_tag;
  end

  // stage bypass follows the ratio of the blocks in flight, which changes only
  // while the engine is empty
  always_ff @(posedge clk) begin
    if (!reset_n)
      block_ratio <= '0;
    else if (rot_valid && rot_first)
      block_ratio <= rot_ratio;
  end

  assign split_data[0] = even_split;
  assign split_data[1] = odd_split;

  // lane stages, a block skips the stages its size leaves out
  logic [9:0] lane_tag;
  logic [1:0][31:0] lane_data;

  if (BLOCK_POINTS == 48) begin : g_stages_48
    logic [9:0] tag_32;
    logic [9:0] tag_24;
    logic [9:0] tag_16;
    logic [9:0] tag_8;
    logic [9:0] tag_4;
    logic [1:0][31:0] data_32;
    logic [1:0][31:0] data_24;
    logic [1:0][31:0] data_16;
    logic [1:0][31:0] data_8;
    logic [1:0][31:0] data_4;

    rsmp_sdf_radix2 #(
      .LENGTH(32),
      .DATA_BITS(16),
      .SHIFT(11),
      .INVERSE(1'b1),
      .ACTIVE(3'b100)
    ) u_stage_32 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(block_ratio),
      .in_tag(chain_tag),
      .in_data(split_data),
      .out_tag(tag_32),
      .out_data(data_32)
    );

    rsmp_sdf_radix3 #(
      .LENGTH(24),
      .DATA_BITS(16),
      .SHIFT(12),
      .INVERSE(1'b1),
      .ACTIVE(3'b010)
    ) u_stage_24 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(block_ratio),
      .in_tag(tag_32),
      .in_data(data_32),
      .out_tag(tag_24),
      .out_data(data_24)
    );

    rsmp_sdf_radix2 #(
      .LENGTH(16),
      .DATA_BITS(16),
      .SHIFT(11),
      .INVERSE(1'b1),
      .ACTIVE(3'b101)
    ) u_stage_16 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(block_ratio),
      .in_tag(tag_24),
      .in_data(data_24),
      .out_tag(tag_16),
      .out_data(data_16)
    );

    rsmp_sdf_radix2 #(
      .LENGTH(8),
      .DATA_BITS(16),
      .SHIFT(11),
      .INVERSE(1'b1)
    ) u_stage_8 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(block_ratio),
      .in_tag(tag_16),
      .in_data(data_16),
      .out_tag(tag_8),
      .out_data(data_8)
    );

    rsmp_sdf_radix2 #(
      .LENGTH(4),
      .DATA_BITS(16),
      .SHIFT(11),
      .INVERSE(1'b1)
    ) u_stage_4 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(block_ratio),
      .in_tag(tag_8),
      .in_data(data_8),
      .out_tag(tag_4),
      .out_data(data_4)
    );

    rsmp_sdf_radix2 #(
      .LENGTH(2),
      .DATA_BITS(16),
      .SHIFT(11),
      .INVERSE(1'b1)
    ) u_stage_2 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(block_ratio),
      .in_tag(tag_4),
      .in_data(data_4),
      .out_tag(lane_tag),
      .out_data(lane_data)
    );
  end else begin : g_stages_36
    logic [9:0] tag_24;
    logic [9:0] tag_18;
    logic [9:0] tag_12;
    logic [9:0] tag_6;
    logic [1:0][31:0] data_24;
    logic [1:0][31:0] data_18;
    logic [1:0][31:0] data_12;
    logic [1:0][31:0] data_6;

    rsmp_sdf_radix2 #(
      .LENGTH(24),
      .DATA_BITS(16),
      .SHIFT(11),
      .INVERSE(1'b1),
      .ACTIVE(3'b100)
    ) u_stage_24 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(block_ratio),
      .in_tag(chain_tag),
      .in_data(split_data),
      .out_tag(tag_24),
      .out_data(data_24)
    );

    rsmp_sdf_radix3 #(
      .LENGTH(18),
      .DATA_BITS(16),
      .SHIFT(12),
      .INVERSE(1'b1),
      .ACTIVE(3'b010)
    ) u_stage_18 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(block_ratio),
      .in_tag(tag_24),
      .in_data(data_24),
      .out_tag(tag_18),
      .out_data(data_18)
    );

    rsmp_sdf_radix2 #(
      .LENGTH(12),
      .DATA_BITS(16),
      .SHIFT(11),
      .INVERSE(1'b1),
      .ACTIVE(3'b101)
    ) u_stage_12 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(block_ratio),
      .in_tag(tag_18),
      .in_data(data_18),
      .out_tag(tag_12),
      .out_data(data_12)
    );

    rsmp_sdf_radix2 #(
      .LENGTH(6),
      .DATA_BITS(16),
      .SHIFT(11),
      .INVERSE(1'b1)
    ) u_stage_6 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(block_ratio),
      .in_tag(tag_12),
      .in_data(data_12),
      .out_tag(tag_6),
      .out_data(data_6)
    );

    rsmp_sdf_radix3 #(
      .LENGTH(3),
      .DATA_BITS(16),
      .SHIFT(12),
      .INVERSE(1'b1)
    ) u_stage_3 (
      .clk(clk),
      .reset_n(reset_n),
      .block_ratio(block_ratio),
      .in_tag(tag_6),
      .in_data(data_6),
      .out_tag(lane_tag),
      .out_data(lane_data)
    );
  end

  // output, lane 0 gives word j's even sample
  logic [2:0] output_tag [2:1];
  logic [4:0] order_index [2:1];
  logic [31:0] even_output [2:1];

  always_ff @(posedge clk) begin
    order_index[1] <= ORDER_TABLE[(32'(lane_tag[9:8])*32+32'(lane_tag[7:3]))*5 +: 5];
    order_index[2] <= order_index[1];
    even_output[1] <= lane_data[0];
    even_output[2] <= even_output[1];
    if (!reset_n) begin
      output_tag[1] <= '0;
      output_tag[2] <= '0;
    end else begin
      output_tag[1] <= lane_tag[2:0];
      output_tag[2] <= output_tag[1];
    end
  end

  assign inv_valid = output_tag[2][0];
  assign inv_first = output_tag[2][0] && output_tag[2][1];
  assign inv_last = output_tag[2][0] && output_tag[2][2];
  assign inv_index = order_index[2];
  assign inv_data0 = even_output[2];
  assign inv_data1 = lane_data[1];

  // one descriptor per block in flight
  logic [4:0] descriptors [3:0];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] occupancy;
  logic push;
  logic pop;

  assign push = rot_valid && rot_first;
  assign pop = inv_valid && inv_last;

  always_ff @(posedge clk) begin
    if (push)
      descriptors[write_pointer] <= {rot_ratio, rot_carry};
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

  assign {inv_ratio, inv_carry} = descriptors[read_pointer];
  assign busy = occupancy != 3'd0;

endmodule
