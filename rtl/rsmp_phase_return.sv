module rsmp_phase_return (
  input  logic        clk_qtr,
  input  logic        qtr_reset_n,
  input  logic [15:0] tph_phase,
  input  logic        tph_valid,
  input  logic        return_take,
  output logic [23:0] return_sum
);

  logic [23:0] sum;
  logic [24:0] wide;
  logic        overflow;
  logic [23:0] total;

  // saturating add
  assign wide = {sum[23], sum} + (tph_valid ? {{9{tph_phase[15]}}, tph_phase} : 25'd0);

  assign overflow = wide[24] != wide[23];
  assign total = overflow ? {wide[24], {23{!wide[24]}}} : wide[23:0];

  // return_take comes from the root and is timed as a ratio path of one clk_core period
  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      sum <= 24'd0;
      return_sum <= 24'd0;
    end else if (return_take) begin
      sum <= 24'd0;
      return_sum <= total;
    end else begin
      sum <= total;
    end
  end

endmodule
