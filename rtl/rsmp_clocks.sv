module rsmp_clocks (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       s_axi_aresetn,
  input  logic       div_sync,
  input  logic       core_request,
  output logic       clk_root,
  output logic       clk_gated,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic [1:0] div_count,
  output logic       div_terminal,
  output logic       root_reset_n,
  output logic       qtr_reset_n,
  output logic       half_reset_n
);

  logic [1:0] count_q;
  logic [1:0] count_next;
  logic       count_clear;
  logic       terminal_q;
  logic       core_enable_q;
  logic       half_enable;
  logic       half_enable_d_n;
  logic       qtr_enable;
  logic       qtr_enable_d_n;

  // root
  rsmp_clock_mux u_scan_mux (
    .clk0(clk_core),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk(clk_root)
  );

  // divider counter, aligned by div_sync while the root domain is in reset
  assign count_clear = div_sync & ~root_reset_n;
  assign count_next = count_clear ? 2'd0 : count_q + 2'd1;

  always_ff @(posedge clk_root) begin
    count_q <= count_next;
    terminal_q <= (count_next == 2'd3);
  end

  assign div_count = count_q;
  assign div_terminal = terminal_q;

  // gate enables, each high in the root cycle before the edge it passes. They are cells so that synthesis
  // cannot merge them with the counter, whose outputs fan out across the block, and the cell's output is inverted.
  assign half_enable_d_n = ~count_next[0];
  assign qtr_enable_d_n = (count_next != 2'd3);

  DFFHQNx1_ASAP7_75t_L u_half_enable (
    .CLK(clk_root),
    .D(half_enable_d_n),
    .QN(half_enable)
  );

  DFFHQNx1_ASAP7_75t_L u_qtr_enable (
    .CLK(clk_root),
    .D(qtr_enable_d_n),
    .QN(qtr_enable)
  );

  // the idle gate changes only at the terminal count, and stays open while the domain is in reset
  always_ff @(posedge clk_root) begin
    if (terminal_q) begin
      core_enable_q <= core_request | ~root_reset_n;
    end
  end

  // root gates
  rsmp_clock_gate u_gate_core (
    .clk(clk_root),
    .enable(core_enable_q),
    .test_enable(scan_en),
    .gated_clk(clk_gated)
  );

  rsmp_clock_gate u_gate_half (
    .clk(clk_root),
    .enable(half_enable),
    .test_enable(scan_en),
    .gated_clk(clk_half)
  );

  rsmp_clock_gate u_gate_qtr (
    .clk(clk_root),
    .enable(qtr_enable),
    .test_enable(scan_en),
    .gated_clk(clk_qtr)
  );

  // reset synchronizers
  rsmp_reset_sync u_sync_root (
    .clk(clk_root),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_n(root_reset_n)
  );

  rsmp_reset_sync u_sync_qtr (
    .clk(clk_qtr),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_n(qtr_reset_n)
  );

  rsmp_reset_sync u_sync_half (
    .clk(clk_half),
    .reset_in_n(s_axi_aresetn),
    .scan_mode(scan_mode),
    .reset_n(half_reset_n)
  );

endmodule
