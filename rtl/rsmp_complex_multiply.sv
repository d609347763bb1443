module rsmp_complex_multiply #(
  parameter int DATA_BITS = 16,
  parameter int SHIFT = 11,
  parameter int OUT_BITS = 16
) (
  input  logic clk,
  input  logic [2*DATA_BITS-1:0] data,
  input  logic [DATA_BITS:0] data_sum,
  input  logic [37:0] factors,
  input  logic bypass,
  input  logic [2*DATA_BITS-1:0] bypass_data,
  input  logic external_load,
  input  logic [2*OUT_BITS-1:0] external_data,
  output logic [2*OUT_BITS-1:0] rounded,
  output logic [2*OUT_BITS-1:0] result
);

  localparam int SLICE_BITS = 4;
  localparam int PART_BITS = DATA_BITS + 8;
  localparam int SUM_BITS = DATA_BITS + 14;
  localparam logic signed [SUM_BITS-1:0] HALF = SUM_BITS'(1) <<< (SHIFT - 1);

  // (a + jb)(c + jd) with three products: c(a + b) - b(c + d) and c(a + b) + a(d - c)
  logic signed [DATA_BITS-1:0] data_i;
  logic signed [DATA_BITS-1:0] data_q;
  logic signed [DATA_BITS:0] sum;
  logic signed [DATA_BITS-1:0] bypass_i;
  logic signed [DATA_BITS-1:0] bypass_q;
  logic signed [11:0] factor_real;
  logic signed [12:0] factor_difference;
  logic signed [12:0] factor_sum;

  assign data_i = data[DATA_BITS-1:0];
  assign data_q = data[2*DATA_BITS-1:DATA_BITS];
  assign sum = data_sum;
  assign bypass_i = bypass_data[DATA_BITS-1:0];
  assign bypass_q = bypass_data[2*DATA_BITS-1:DATA_BITS];
  assign factor_real = factors[11:0];
  assign factor_difference = factors[24:12];
  assign factor_sum = factors[37:25];

  // factor cut into two unsigned slices of four bits and a signed top slice, so that each product is short
  logic signed [4:0] real_low;
  logic signed [4:0] difference_low;
  logic signed [4:0] sum_low;
  logic signed [4:0] real_middle;
  logic signed [4:0] difference_middle;
  logic signed [4:0] sum_middle;
  logic signed [3:0] real_high;
  logic signed [4:0] difference_high;
  logic signed [4:0] sum_high;

  assign real_low = {1'b0, factor_real[SLICE_BITS-1:0]};
  assign difference_low = {1'b0, factor_difference[SLICE_BITS-1:0]};
  assign sum_low = {1'b0, factor_sum[SLICE_BITS-1:0]};
  assign real_middle = {1'b0, factor_real[2*SLICE_BITS-1:SLICE_BITS]};
  assign difference_middle = {1'b0, factor_difference[2*SLICE_BITS-1:SLICE_BITS]};
  assign sum_middle = {1'b0, factor_sum[2*SLICE_BITS-1:SLICE_BITS]};
  assign real_high = factor_real[11:2*SLICE_BITS];
  assign difference_high = factor_difference[12:2*SLICE_BITS];
  assign sum_high = factor_sum[12:2*SLICE_BITS];

  // partial products, bypass scales by 2^11
  logic signed [PART_BITS-1:0] common_low;
  logic signed [PART_BITS-1:0] common_middle;
  logic signed [PART_BITS-1:0] common_high;
  logic signed [PART_BITS-1:0] real_part_low;
  logic signed [PART_BITS-1:0] real_part_middle;
  logic signed [PART_BITS-1:0] real_part_high;
  logic signed [PART_BITS-1:0] imag_part_low;
  logic signed [PART_BITS-1:0] imag_part_middle;
  logic signed [PART_BITS-1:0] imag_part_high;
  logic passed;

  always_ff @(posedge clk) begin
    passed <= bypass;
    if (bypass) begin
      common_low <= '0;
      common_middle <= '0;
      common_high <= PART_BITS'(bypass_i) <<< (11 - 2 * SLICE_BITS);
      real_part_low <= '0;
      real_part_middle <= '0;
      real_part_high <= '0;
      imag_part_low <= '0;
      imag_part_middle <= '0;
      imag_part_high <= PART_BITS'(bypass_q) <<< (11 - 2 * SLICE_BITS);
    end else begin
      common_low <= sum * real_low;
      common_middle <= sum * real_middle;
      common_high <= sum * real_high;
      real_part_low <= data_q * sum_low;
      real_part_middle <= data_q * sum_middle;
      real_part_high <= data_q * sum_high;
      imag_part_low <= data_i * difference_low;
      imag_part_middle <= data_i * difference_middle;
      imag_part_high <= data_i * difference_high;
    end
  end

  // sum of products with the rounding half
  logic signed [SUM_BITS-1:0] common_total;
  logic signed [SUM_BITS-1:0] total_i;
  logic signed [SUM_BITS-1:0] total_q;

  assign common_total = (SUM_BITS'(common_high) <<< (2 * SLICE_BITS)) + (SUM_BITS'(common_middle) <<< SLICE_BITS)
                      + SUM_BITS'(common_low);

  always_ff @(posedge clk) begin
    total_i <= common_total - (SUM_BITS'(real_part_high) <<< (2 * SLICE_BITS))
             - (SUM_BITS'(real_part_middle) <<< SLICE_BITS) - SUM_BITS'(real_part_low) + HALF;
    if (passed)
      total_q <= (SUM_BITS'(imag_part_high) <<< (2 * SLICE_BITS)) + HALF;
    else
      total_q <= common_total + (SUM_BITS'(imag_part_high) <<< (2 * SLICE_BITS))
               + (SUM_BITS'(imag_part_middle) <<< SLICE_BITS) + SUM_BITS'(imag_part_low) + HALF;
  end

  // shift and saturate
  function automatic logic [OUT_BITS-1:0] clip(input logic [SUM_BITS-1:0] value);
    logic [SUM_BITS-SHIFT-OUT_BITS:0] upper;
    upper = value[SUM_BITS-1:SHIFT+OUT_BITS-1];
    if (upper == '0 || upper == '1)
      return value[SHIFT+OUT_BITS-1:SHIFT];
    return {value[SUM_BITS-1], {(OUT_BITS-1){!value[SUM_BITS-1]}}};
  endfunction

  assign rounded = {clip(total_q), clip(total_i)};

  always_ff @(posedge clk) begin
    if (external_load)
      result <= external_data;
    else
      result <= rounded;
  end

endmodule
