// a flop with a tied input is replaced by the constant it loads
module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
  parameter _TECHMAP_CONSTMSK_D_ = 1'b0;
  parameter _TECHMAP_CONSTVAL_D_ = 1'bx;

  wire _TECHMAP_FAIL_ = !_TECHMAP_CONSTMSK_D_;

  assign QN = ~_TECHMAP_CONSTVAL_D_;
endmodule
