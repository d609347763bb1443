`timescale 1ns / 10ps

module scan_shift_tb;
  localparam int MAX_CYCLES = 65536;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  string pattern_file;
  string trace_file;
  int cycles;
  int trace;

  // shift mode, functional inputs held still, clk_core held low
  rsmp dut (
    .clk_core(1'b0),
    .rst_n(1'b1),
    .s_axi_aresetn(1'b1),
    .div_sync(1'b0),
    .scan_clk(scan_clk),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data(40'd0),
    .smp_valid(1'b0),
    .smp_ready(),
    .eq_data(),
    .eq_valid(),
    .tph_phase(16'd0),
    .tph_valid(1'b0),
    .s_axi_awaddr(8'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr(8'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0)
  );

  // one cycle per pattern line: scan_in changes with the falling edge, scan_out is strobed 1 ns before the rising edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: needs +pattern=FILE +trace=FILE +cycles=N (N <= %0d)", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(trace, "%b", scan_out);
      #1;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end
    $fdisplay(trace, "done");
    $fclose(trace);
    $finish;
  end
endmodule
