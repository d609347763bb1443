module rsmp_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  assign select_n = ~select;

  // the kit has no mux cell, and select is static in every mode, so an and-or cell cannot glitch
  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y(clk)
  );

endmodule
