// Sequential cells of the ASAP7 library for the scan shift simulation, because the platform's models are built on
// sequential UDPs, which Verilator can't read. Storing outputs change 10 ps after the clock, so that an event-driven
// simulator doesn't race the data against a zero-delay clock tree. The script renames the cells from _R to the
// threshold flavour that the netlist uses.
`timescale 1ns / 10ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #0.01 SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #0.01 SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #0.01 SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= #0.01 SE ? ~SI : ~D;
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= #0.01 ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= #0.01 ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= #0.01 ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= #0.01 1'b1;
    else if (!SETN)
      QN <= #0.01 1'b0;
    else
      QN <= #0.01 ~D;
endmodule

// latches transparent while CLK is low
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (!CLK)
      Q <= #0.01 D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(D or CLK)
    if (!CLK)
      Q <= #0.01 D;
endmodule

// clock gates, enable latched while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(ENA or SE or CLK)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
