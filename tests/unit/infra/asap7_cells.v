// behavioural models of the kit cells instantiated by the rtl wrappers, for unit tests and lint only

module ICGx8DC_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open_q;

  // transparent while the clock is low, so an enable that changes at a rising edge waits for the next one
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_q <= ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule

module AO22x2_ASAP7_75t_L (
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2,
  output wire Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  output wire QN
);

  reg state_n;

  // SETN wins when both are low, as in the liberty clear_preset_var1
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state_n <= 1'b0;
    end else if (!RESETN) begin
      state_n <= 1'b1;
    end else begin
      state_n <= ~D;
    end
  end

  assign QN = state_n;

endmodule

module DFFHQNx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire D,
  output wire QN
);

  reg state_n;

  always @(posedge CLK) begin
    state_n <= ~D;
  end

  assign QN = state_n;

endmodule
