module rsmp (clk_core, scan_clk, scan_mode, scan_en, rst_n, div_sync, s_axi_aresetn, smp_data, smp_valid, smp_ready,
  eq_data, eq_valid, tph_phase, tph_valid, s_axi_awaddr, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb,
  s_axi_wvalid, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arvalid, s_axi_arready,
  s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready, scan_in, scan_out);
  input clk_core;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input rst_n;
  input div_sync;
  input s_axi_aresetn;
  input [39:0] smp_data;
  input smp_valid;
  output smp_ready;
  output [159:0] eq_data;
  output eq_valid;
  input [15:0] tph_phase;
  input tph_valid;
  input [7:0] s_axi_awaddr;
  input s_axi_awvalid;
  output s_axi_awready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  input s_axi_wvalid;
  output s_axi_wready;
  output [1:0] s_axi_bresp;
  output s_axi_bvalid;
  input s_axi_bready;
  input [7:0] s_axi_araddr;
  input s_axi_arvalid;
  output s_axi_arready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  output s_axi_rvalid;
  input s_axi_rready;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire mode_n;
  wire clk_root;
  wire clk_gated;
  wire clk_half;
  wire clk_qtr;
  wire clk_leaf_a;
  wire clk_leaf_half;
  wire clk_leaf_qtr;
  wire [11:0] clk_slow;

  // root cluster as in the block: scan mux, then three root gates of one cell
  INVx1_ASAP7_75t_L \u_clocks.u_mode_n (.A(scan_mode), .Y(mode_n));
  AO22x2_ASAP7_75t_L \u_clocks.u_scan_mux.u_mux (.A1(clk_core), .A2(mode_n), .B1(scan_clk), .B2(scan_mode), .Y(clk_root));
  ICGx8DC_ASAP7_75t_L \u_clocks.u_gate_core.u_icg (.CLK(clk_root), .ENA(core_enable), .SE(scan_en), .GCLK(clk_gated));
  ICGx8DC_ASAP7_75t_L \u_clocks.u_gate_half.u_icg (.CLK(clk_root), .ENA(half_enable), .SE(scan_en), .GCLK(clk_half));
  ICGx8DC_ASAP7_75t_L \u_clocks.u_gate_qtr.u_icg (.CLK(clk_root), .ENA(qtr_enable), .SE(scan_en), .GCLK(clk_qtr));

  // divider counter and gate enables on the root
  SDFHx1_ASAP7_75t_L \u_clocks.count0 (.CLK(clk_root), .D(count0_n), .SE(scan_en), .SI(scan_in[0]), .QN(count0_n));
  SDFHx1_ASAP7_75t_L \u_clocks.count1 (.CLK(clk_root), .D(count1_next), .SE(scan_en), .SI(count0_n), .QN(count1_n));
  XNOR2xp5_ASAP7_75t_L \u_clocks.u_count1_next (.A(count0_n), .B(count1_n), .Y(count1_next));
  SDFHx1_ASAP7_75t_L \u_clocks.core_enable_q (.CLK(clk_root), .D(rst_n), .SE(scan_en), .SI(count1_n), .QN(core_enable_n));
  INVx1_ASAP7_75t_L \u_clocks.u_core_enable (.A(core_enable_n), .Y(core_enable));
  SDFHx1_ASAP7_75t_L \u_clocks.u_half_enable (.CLK(clk_root), .D(count0_n), .SE(scan_en), .SI(core_enable_n), .QN(half_enable));
  NOR2xp33_ASAP7_75t_L \u_clocks.u_qtr_next (.A(count0_n), .B(count1_n), .Y(qtr_next));
  SDFHx1_ASAP7_75t_L \u_clocks.u_qtr_enable (.CLK(clk_root), .D(qtr_next), .SE(scan_en), .SI(half_enable), .QN(qtr_enable));

  // clk_core leaves: leaf a is buffered as usual, leaf b hangs behind a chain of twelve buffers
  BUFx4_ASAP7_75t_L \u_tree.leaf_a (.A(clk_gated), .Y(clk_leaf_a));
  BUFx2_ASAP7_75t_L \u_tree.slow0 (.A(clk_gated), .Y(clk_slow[0]));
  BUFx2_ASAP7_75t_L \u_tree.slow1 (.A(clk_slow[0]), .Y(clk_slow[1]));
  BUFx2_ASAP7_75t_L \u_tree.slow2 (.A(clk_slow[1]), .Y(clk_slow[2]));
  BUFx2_ASAP7_75t_L \u_tree.slow3 (.A(clk_slow[2]), .Y(clk_slow[3]));
  BUFx2_ASAP7_75t_L \u_tree.slow4 (.A(clk_slow[3]), .Y(clk_slow[4]));
  BUFx2_ASAP7_75t_L \u_tree.slow5 (.A(clk_slow[4]), .Y(clk_slow[5]));
  BUFx2_ASAP7_75t_L \u_tree.slow6 (.A(clk_slow[5]), .Y(clk_slow[6]));
  BUFx2_ASAP7_75t_L \u_tree.slow7 (.A(clk_slow[6]), .Y(clk_slow[7]));
  BUFx2_ASAP7_75t_L \u_tree.slow8 (.A(clk_slow[7]), .Y(clk_slow[8]));
  BUFx2_ASAP7_75t_L \u_tree.slow9 (.A(clk_slow[8]), .Y(clk_slow[9]));
  BUFx2_ASAP7_75t_L \u_tree.slow10 (.A(clk_slow[9]), .Y(clk_slow[10]));
  BUFx2_ASAP7_75t_L \u_tree.slow11 (.A(clk_slow[10]), .Y(clk_slow[11]));
  BUFx4_ASAP7_75t_L \u_tree.leaf_half (.A(clk_half), .Y(clk_leaf_half));
  BUFx4_ASAP7_75t_L \u_tree.leaf_qtr (.A(clk_qtr), .Y(clk_leaf_qtr));

  // clk_core registers
  NAND2xp5_ASAP7_75t_L \u_core.u_a0_next (.A(core_a1_n), .B(half1_n), .Y(core_a0_next));
  SDFHx1_ASAP7_75t_L \u_core.a0 (.CLK(clk_leaf_a), .D(core_a0_next), .SE(scan_en), .SI(qtr_enable), .QN(core_a0_n));
  NAND2xp5_ASAP7_75t_L \u_core.u_a1_next (.A(core_b0_n), .B(qtr1_n), .Y(core_a1_next));
  SDFHx1_ASAP7_75t_L \u_core.a1 (.CLK(clk_leaf_a), .D(core_a1_next), .SE(scan_en), .SI(core_a0_n), .QN(core_a1_n));
  INVx1_ASAP7_75t_L \u_core.u_b0_next (.A(core_a0_n), .Y(core_b0_next));
  SDFHx1_ASAP7_75t_L \u_core.b0 (.CLK(clk_slow[11]), .D(core_b0_next), .SE(scan_en), .SI(core_a1_n), .QN(core_b0_n));
  INVx1_ASAP7_75t_L \u_core.u_b1_next (.A(core_b0_n), .Y(core_b1_next));
  SDFHx1_ASAP7_75t_L \u_core.b1 (.CLK(clk_slow[11]), .D(core_b1_next), .SE(scan_en), .SI(core_b0_n), .QN(core_b1_n));

  // clk_half registers, with transfers from and to clk_core
  INVx1_ASAP7_75t_L \u_regs.u_h0_next (.A(core_a0_n), .Y(half0_next));
  SDFHx1_ASAP7_75t_L \u_regs.h0 (.CLK(clk_leaf_half), .D(half0_next), .SE(scan_en), .SI(core_b1_n), .QN(half0_n));
  INVx1_ASAP7_75t_L \u_regs.u_h1_next (.A(half0_n), .Y(half1_next));
  SDFHx1_ASAP7_75t_L \u_regs.h1 (.CLK(clk_leaf_half), .D(half1_next), .SE(scan_en), .SI(half0_n), .QN(half1_n));

  // clk_qtr registers, with transfers from and to clk_core
  INVx1_ASAP7_75t_L \u_gearbox.u_q0_next (.A(core_a1_n), .Y(qtr0_next));
  SDFHx1_ASAP7_75t_L \u_gearbox.q0 (.CLK(clk_leaf_qtr), .D(qtr0_next), .SE(scan_en), .SI(half1_n), .QN(qtr0_n));
  INVx1_ASAP7_75t_L \u_gearbox.u_q1_next (.A(qtr0_n), .Y(qtr1_next));
  SDFHx1_ASAP7_75t_L \u_gearbox.q1 (.CLK(clk_leaf_qtr), .D(qtr1_next), .SE(scan_en), .SI(qtr0_n), .QN(qtr1_n));

  // one scan chain through every register
  BUFx2_ASAP7_75t_L \u_scan.out0 (.A(qtr1_n), .Y(scan_out[0]));
endmodule
