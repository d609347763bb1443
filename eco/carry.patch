diff -ruN a/flow/constant_registers.v b/flow/constant_registers.v
--- a/flow/constant_registers.v
+++ b/flow/constant_registers.v
@@ -0,0 +1,9 @@
+// a flop with a tied input is replaced by the constant it loads
+module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
+  parameter _TECHMAP_CONSTMSK_D_ = 1'b0;
+  parameter _TECHMAP_CONSTVAL_D_ = 1'bx;
+
+  wire _TECHMAP_FAIL_ = !_TECHMAP_CONSTMSK_D_;
+
+  assign QN = ~_TECHMAP_CONSTVAL_D_;
+endmodule
diff -ruN a/flow/synth.tcl b/flow/synth.tcl
--- a/flow/synth.tcl
+++ b/flow/synth.tcl
@@ -48,6 +48,15 @@
 log_cmd abc {*}$abc_args
 splitnets
 opt_clean -purge
+
+# registers with a constant input
+# ABC finds that u_ramp.product_carry[33:31] always load 0, which the passes before mapping do not see. A flop whose
+# input is tied is replaced by its constant, as opt_dff does before mapping, because the RTL comparison leaves such a
+# flop undecided.
+techmap -map $::env(RSMP_FLOW)/constant_registers.v
+opt_clean -purge
+
+# ties and buffers
 hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
 insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
 
