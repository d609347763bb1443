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

  localparam int PRODUCT_BITS = DATA_BITS + 13;
  localparam int SUM_BITS = PRODUCT_BITS + 1;
  localparam logic signed [SUM_BITS-1:0] HALF = SUM_BITS'(1) <<< (SHIFT - 1);
  localparam logic signed [SUM_BITS-1:0] HIGH = (SUM_BITS'(1) <<< (OUT_BITS - 1)) - 1;
  localparam logic signed [SUM_BITS-1:0] LOW = -(SUM_BITS'(1) <<< (OUT_BITS - 1));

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

  // products, bypass scales by 2^11
  logic signed [PRODUCT_BITS-1:0] product_common;
  logic signed [PRODUCT_BITS-1:0] product_real;
  logic signed [PRODUCT_BITS-1:0] product_imag;
  logic passed;

  always_ff @(posedge clk) begin
    passed <= bypass;
    if (bypass) begin
      product_common <= PRODUCT_BITS'(bypass_i) <<< 11;
      product_real <= '0;
      product_imag <= PRODUCT_BITS'(bypass_q) <<< 11;
    end else begin
      product_common <= sum * factor_real;
      product_real <= data_q * factor_sum;
      product_imag <= data_i * factor_difference;
    end
  end

  // sum, round and saturate
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;
  logic signed [SUM_BITS-1:0] shifted_i;
  logic signed [SUM_BITS-1:0] shifted_q;
  logic [OUT_BITS-1:0] clipped_i;
  logic [OUT_BITS-1:0] clipped_q;

  always_comb begin
    sum_i = SUM_BITS'(product_common) - SUM_BITS'(product_real) + HALF;
    sum_q = (passed ? '0 : SUM_BITS'(product_common)) + SUM_BITS'(product_imag) + HALF;
    shifted_i = sum_i >>> SHIFT;
    shifted_q = sum_q >>> SHIFT;
    if (shifted_i > HIGH)
      clipped_i = HIGH[OUT_BITS-1:0];
    else if (shifted_i < LOW)
      clipped_i = LOW[OUT_BITS-1:0];
    else
      clipped_i = shifted_i[OUT_BITS-1:0];
    if (shifted_q > HIGH)
      clipped_q = HIGH[OUT_BITS-1:0];
    else if (shifted_q < LOW)
      clipped_q = LOW[OUT_BITS-1:0];
    else
      clipped_q = shifted_q[OUT_BITS-1:0];
  end

  assign rounded = {clipped_q, clipped_i};

  always_ff @(posedge clk) begin
    if (external_load)
      result <= external_data;
    else
      result <= rounded;
  end

endmodule
