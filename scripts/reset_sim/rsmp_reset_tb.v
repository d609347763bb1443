`timescale 1ns/1ps

module rsmp_reset_tb;

  reg          clk_core;
  reg          rst_n;
  reg          div_sync;
  reg  [39:0]  smp_data;
  reg          smp_valid;
  wire         smp_ready;
  wire [159:0] eq_data;
  wire         eq_valid;
  reg  [15:0]  tph_phase;
  reg          tph_valid;
  reg          s_axi_aresetn;
  reg  [7:0]   s_axi_awaddr;
  reg          s_axi_awvalid;
  wire         s_axi_awready;
  reg  [31:0]  s_axi_wdata;
  reg  [3:0]   s_axi_wstrb;
  reg          s_axi_wvalid;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  reg          s_axi_bready;
  reg  [7:0]   s_axi_araddr;
  reg          s_axi_arvalid;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;
  reg          s_axi_rready;
  reg          scan_clk;
  reg          scan_mode;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  rsmp dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .div_sync(div_sync),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .eq_data(eq_data),
    .eq_valid(eq_valid),
    .tph_phase(tph_phase),
    .tph_valid(tph_valid),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run lengths in clk_core cycles, reset lengths from the specification's minimum
  integer rst_cycles;
  integer axi_cycles;
  integer sync_cycle;
  integer settle_cycles;
  integer run_cycles;
  integer cycle;
  reg [1023:0] dump_file;

  // clk_core rises at k + 0.5 ns, inputs change at its falling edges
  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  // idle inputs and the reset sequence
  initial begin
    rst_cycles = 32;
    axi_cycles = 16;
    sync_cycle = 4;
    settle_cycles = 16;
    run_cycles = 160;
    if ($value$plusargs("rst_cycles=%d", rst_cycles)) ;
    if ($value$plusargs("axi_cycles=%d", axi_cycles)) ;
    if ($value$plusargs("sync_cycle=%d", sync_cycle)) ;
    if ($value$plusargs("settle_cycles=%d", settle_cycles)) ;
    if ($value$plusargs("run_cycles=%d", run_cycles)) ;
    if ($value$plusargs("vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, rsmp_reset_tb);
    end

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    div_sync = 1'b0;
    smp_data = 40'd0;
    smp_valid = 1'b0;
    tph_phase = 16'd0;
    tph_valid = 1'b0;
    s_axi_awaddr = 8'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 8'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    cycle = 0;
    $display("reset_tb: rst_n low for %0d cycles, s_axi_aresetn for %0d, div_sync in cycle %0d, run %0d cycles",
             rst_cycles, axi_cycles, sync_cycle, run_cycles);
    while (cycle < run_cycles) begin
      @(negedge clk_core);
      cycle = cycle + 1;
      div_sync = (cycle == sync_cycle);
      if (cycle == axi_cycles)
        s_axi_aresetn = 1'b1;
      if (cycle == rst_cycles)
        rst_n = 1'b1;
    end
    #0.5;
    finish_run;
  end

  // control outputs
  localparam PORTS = 9;
  reg [8*16:1] port_name [0:PORTS-1];
  reg          port_on_axi [0:PORTS-1];
  reg          port_low_in_reset [0:PORTS-1];
  real         first_unknown [0:PORTS-1];
  real         first_high [0:PORTS-1];
  real         first_rise [0:PORTS-1];
  reg  [1:0]   port_value;
  integer      index;

  initial begin
    port_name[0] = "smp_ready";
    port_name[1] = "eq_valid";
    port_name[2] = "s_axi_awready";
    port_name[3] = "s_axi_wready";
    port_name[4] = "s_axi_bvalid";
    port_name[5] = "s_axi_bresp";
    port_name[6] = "s_axi_arready";
    port_name[7] = "s_axi_rvalid";
    port_name[8] = "s_axi_rresp";
    for (index = 0; index < PORTS; index = index + 1) begin
      port_on_axi[index] = (index >= 2);
      port_low_in_reset[index] = (index != 5 && index != 8);
      first_unknown[index] = -1.0;
      first_high[index] = -1.0;
      first_rise[index] = -1.0;
    end
  end

  function [1:0] value_of;
    input integer which;
    begin
      case (which)
        0: value_of = {1'b0, smp_ready};
        1: value_of = {1'b0, eq_valid};
        2: value_of = {1'b0, s_axi_awready};
        3: value_of = {1'b0, s_axi_wready};
        4: value_of = {1'b0, s_axi_bvalid};
        5: value_of = s_axi_bresp;
        6: value_of = {1'b0, s_axi_arready};
        7: value_of = {1'b0, s_axi_rvalid};
        default: value_of = s_axi_rresp;
      endcase
    end
  endfunction

  // cycle in which each reset was released, or -1 while it is still asserted
  function integer released_at;
    input on_axi;
    begin
      if (on_axi)
        released_at = (cycle >= axi_cycles) ? axi_cycles : -1;
      else
        released_at = (cycle >= rst_cycles) ? rst_cycles : -1;
    end
  endfunction

  // The ports that the specification holds low in reset fall after the second edge of their own clock, so
  // they must be known from then on: smp_ready from the second clk_core edge, eq_valid from the second clk_qtr
  // edge and the AXI outputs from the second clk_half edge after div_sync starts the divider, each with a cycle
  // to spare. The others must be known from settle_cycles after their reset is released.
  function integer known_from;
    input integer which;
    begin
      if (which == 0)
        known_from = 3;
      else if (which == 1)
        known_from = sync_cycle + 2 + 2 * 4;
      else
        known_from = sync_cycle + 2 + 2 * 2;
    end
  endfunction

  task check_ports;
    integer release_cycle;
    reg must_know;
    begin
      for (index = 0; index < PORTS; index = index + 1) begin
        port_value = value_of(index);
        release_cycle = released_at(port_on_axi[index]);
        must_know = (port_low_in_reset[index] && cycle >= known_from(index)) ||
                    (release_cycle >= 0 && cycle >= release_cycle + settle_cycles);
        if (must_know && ^port_value === 1'bx && first_unknown[index] < 0.0) begin
          first_unknown[index] = $realtime;
          $display("reset_tb: unknown %0s at %0.3f ns value %b", port_name[index], $realtime, port_value);
        end
        if (port_low_in_reset[index] && release_cycle < 0 && port_value[0] === 1'b1 && first_high[index] < 0.0) begin
          first_high[index] = $realtime;
          $display("reset_tb: high_in_reset %0s at %0.3f ns", port_name[index], $realtime);
        end
        if (release_cycle >= 0 && port_value[0] === 1'b1 && first_rise[index] < 0.0)
          first_rise[index] = $realtime;
      end
    end
  endtask

  // The first window opens within 16 clk_qtr edges of the release of rst_n, and smp_ready is high in its
  // first cycle. A run without it has not clocked the framer, so its other results mean little.
  reg window_missed;

  initial window_missed = 1'b0;

  task check_window;
    begin
      if (rst_cycles + 4 * 16 + 1 <= cycle && first_rise[0] < 0.0 && !window_missed) begin
        window_missed = 1'b1;
        $display("reset_tb: no_window smp_ready at %0.3f ns, not high within 16 clk_qtr edges of the release",
                 $realtime);
      end
    end
  endtask

  // data outputs, reported only
  real eq_data_known;
  real rdata_known;
  real scan_out_known;

  initial begin
    eq_data_known = -1.0;
    rdata_known = -1.0;
    scan_out_known = -1.0;
  end

  task check_data;
    begin
      if (^eq_data === 1'bx)
        eq_data_known = -1.0;
      else if (eq_data_known < 0.0)
        eq_data_known = $realtime;
      if (^s_axi_rdata === 1'bx)
        rdata_known = -1.0;
      else if (rdata_known < 0.0)
        rdata_known = $realtime;
      if (^scan_out === 1'bx)
        scan_out_known = -1.0;
      else if (scan_out_known < 0.0)
        scan_out_known = $realtime;
    end
  endtask

  // sample a quarter period before each rising edge of clk_core
  initial begin
    #0.25;
    forever begin
      check_ports;
      check_window;
      check_data;
      #1.0;
    end
  end

  function integer unknown_bits;
    input [159:0] value;
    input integer width;
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  task report_data;
    input [8*16:1] name;
    input real known_from;
    input integer unknown;
    input integer width;
    begin
      if (known_from >= 0.0)
        $display("reset_tb: data %0s known from %0.3f ns to the end", name, known_from);
      else
        $display("reset_tb: data %0s unknown at the end, %0d of %0d bits", name, unknown, width);
    end
  endtask

  task finish_run;
    integer failures;
    begin
      report_data("eq_data", eq_data_known, unknown_bits(eq_data, 160), 160);
      report_data("s_axi_rdata", rdata_known, unknown_bits({128'd0, s_axi_rdata}, 32), 32);
      report_data("scan_out", scan_out_known, unknown_bits({152'd0, scan_out}, 8), 8);
      for (index = 0; index < PORTS; index = index + 1)
        if (first_rise[index] >= 0.0)
          $display("reset_tb: rise %0s first high after its reset at %0.3f ns", port_name[index], first_rise[index]);
        else
          $display("reset_tb: rise %0s never high after its reset", port_name[index]);
      if (first_rise[0] < 0.0 && !window_missed) begin
        window_missed = 1'b1;
        $display("reset_tb: no_window smp_ready at %0.3f ns, never high after the release", $realtime);
      end
      failures = 0;
      for (index = 0; index < PORTS; index = index + 1)
        if (first_unknown[index] >= 0.0 || first_high[index] >= 0.0 || (index == 0 && window_missed))
          failures = failures + 1;
      $display("reset_tb: done at %0.3f ns, %0d control outputs failed", $realtime, failures);
      $finish;
    end
  endtask

endmodule
