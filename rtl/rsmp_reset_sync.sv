module rsmp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic first_qn;
  logic allow_sync;
  logic reset_hold;
  logic reset_sync;

  // asynchronous assert, released after two edges
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK(clk),
    .D(1'b1),
    .RESETN(reset_in_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  // the cell's output is inverted, so the second stage clears through SETN and its QN is the true level
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(reset_in_n),
    .QN(allow_sync)
  );

  // synchronous assert and release
  always_ff @(posedge clk) begin
    reset_hold <= allow_sync;
    reset_sync <= reset_hold;
  end

  // scan bypass
  assign reset_n = scan_mode ? reset_in_n : reset_sync;

endmodule
