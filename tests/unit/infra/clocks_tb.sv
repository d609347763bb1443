`timescale 1ns / 1ps

module clocks_tb;

  logic       clk_core = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       rst_n = 1'b0;
  logic       s_axi_aresetn = 1'b0;
  logic       div_sync = 1'b0;
  logic       core_request = 1'b0;
  logic       clk_root;
  logic       clk_gated;
  logic       clk_half;
  logic       clk_qtr;
  logic [1:0] div_count;
  logic       div_terminal;
  logic       root_reset_n;
  logic       root_ready_allow;
  logic       qtr_reset_n;
  logic       qtr_ready_allow;
  logic       half_reset_n;
  logic       half_ready_allow;

  int errors = 0;
  int checks = 0;

  rsmp_clocks dut (.*);

  always #0.5 clk_core = ~clk_core;
  always #5 scan_clk = ~scan_clk;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("MISS %0t %s", $time, what);
    end
  endtask

  // one root edge; returns with the signals settled 0.1 ns after it
  task automatic root_edge();
    @(posedge clk_core);
    #0.1;
  endtask

  task automatic root_edges(input int count);
    repeat (count) root_edge();
  endtask

  // clock shape checker, active outside scan mode
  logic [1:0] last_count;
  bit         shape_on = 1'b0;
  logic       last_gated;
  bit         gated_seen_reset;
  int         gated_reset_edges = 0;
  int         gated_edges = 0;
  bit         request_at_terminal;
  bit         reset_at_terminal;
  bit         expect_gated;
  bit         expect_known = 1'b0;
  bit         div_sync_seen;

  always @(posedge clk_core) begin
    #0.1;
    if (shape_on) begin
      expect_true(div_count == last_count + 2'd1 || (div_count == 2'd0 && div_sync_seen), "divider counts up");
      expect_true(clk_qtr == (div_count == 2'd0), "clk_qtr rises at the terminal count only");
      expect_true(clk_half == (div_count[0] == 1'b0), "clk_half rises at every second edge");
      expect_true(div_terminal == (div_count == 2'd3), "div_terminal marks count 3");
      // the idle gate is unknown in a four-state simulator until the first terminal count
      if (div_count == 2'd1) begin
        if (expect_known) begin
          expect_true(clk_gated == expect_gated, "idle gate follows request or reset at the terminal count");
        end
      end else if (!$isunknown(last_gated)) begin
        expect_true(clk_gated === last_gated, "idle gate changes only after a terminal count");
      end
      if (clk_gated) begin
        gated_edges++;
      end
      if (clk_gated && !root_reset_n) begin
        gated_reset_edges++;
      end
    end
    last_count = div_count;
    last_gated = clk_gated;
  end

  // inputs as seen at a terminal edge decide the next group of four
  always @(posedge clk_core) begin
    div_sync_seen = div_sync && !root_reset_n;
    if (div_terminal) begin
      expect_gated = core_request || !root_reset_n;
      expect_known = 1'b1;
    end
  end

  // asynchronous assertion of a ready_allow
  task automatic check_async_assert_root();
    @(posedge clk_core);
    #0.3;
    rst_n = 1'b0;
    #0.01;
    expect_true(root_ready_allow == 1'b0, "root ready_allow falls at once");
    expect_true(root_reset_n == 1'b1, "root reset waits for a clock edge");
    root_edge();
    expect_true(root_reset_n == 1'b1, "root reset still released after one edge");
    root_edge();
    expect_true(root_reset_n == 1'b0, "root reset asserted after two edges");
  endtask

  task automatic check_release_root();
    @(posedge clk_core);
    #0.3;
    rst_n = 1'b1;
    root_edge();
    expect_true(root_ready_allow == 1'b0, "root ready_allow held after one edge");
    root_edge();
    expect_true(root_ready_allow == 1'b1, "root ready_allow released after two edges");
    expect_true(root_reset_n == 1'b0, "root reset held after two edges");
    root_edge();
    expect_true(root_reset_n == 1'b0, "root reset held after three edges");
    root_edge();
    expect_true(root_reset_n == 1'b1, "root reset released after four edges");
  endtask

  int qtr_edges_after;
  int half_edges_after;
  always @(posedge clk_qtr) qtr_edges_after++;
  always @(posedge clk_half) half_edges_after++;

  initial begin
    // power up in reset, align the divider
    root_edges(5);
    div_sync = 1'b1;
    root_edge();
    div_sync = 1'b0;
    expect_true(div_count == 2'd0, "div_sync clears the counter in reset");
    last_count = div_count;
    last_gated = clk_gated;
    root_edges(3);
    shape_on = 1'b1;
    root_edges(40);
    expect_true(root_reset_n == 1'b0 && qtr_reset_n == 1'b0 && half_reset_n == 1'b0, "every domain in reset");

    // a second strobe in reset, in phase
    root_edges(3);
    while (div_count != 2'd3) root_edge();
    div_sync = 1'b1;
    root_edge();
    div_sync = 1'b0;
    expect_true(div_count == 2'd0, "in-phase strobe keeps the count");

    // release both resets
    check_release_root();
    s_axi_aresetn = 1'b1;
    root_edges(40);
    expect_true(qtr_reset_n == 1'b1 && half_reset_n == 1'b1 && half_ready_allow == 1'b1, "qtr and half domains released");

    // strobe outside reset is ignored
    while (div_count != 2'd1) root_edge();
    div_sync = 1'b1;
    root_edge();
    div_sync = 1'b0;
    expect_true(div_count == 2'd2, "div_sync ignored outside reset");

    // idle gate closes, then opens on request
    root_edges(12);
    expect_true(clk_gated == 1'b0 && !dut.core_enable_q, "idle gate closed without a request");
    gated_edges = 0;
    root_edges(20);
    expect_true(gated_edges == 0, "no gated edge while idle");
    while (div_count != 2'd2) root_edge();
    core_request = 1'b1;
    root_edges(2);
    core_request = 1'b0;
    // request seen at that terminal edge: a group of four edges passes
    gated_edges = 0;
    root_edges(9);
    expect_true(gated_edges == 4, $sformatf("one group of four gated edges, saw %0d", gated_edges));

    // request that falls before the terminal count opens nothing
    while (div_count != 2'd0) root_edge();
    core_request = 1'b1;
    root_edges(2);
    core_request = 1'b0;
    gated_edges = 0;
    root_edges(12);
    expect_true(gated_edges == 0, "request dropped before the terminal count is not seen");

    // rst_n alone, minimum length, gate closed beforehand
    gated_reset_edges = 0;
    check_async_assert_root();
    qtr_edges_after = 0;
    while (qtr_edges_after < 8) root_edge();
    check_release_root();
    $display("INFO clk_gated edges seen in reset: %0d", gated_reset_edges);
    expect_true(gated_reset_edges >= 8, "clk_core domain sees its reset through the open gate");
    expect_true(half_reset_n == 1'b1 && half_ready_allow == 1'b1, "rst_n leaves the half domain");
    root_edges(20);

    // qtr domain synchronizer
    @(posedge clk_core);
    #0.3;
    rst_n = 1'b0;
    #0.01;
    expect_true(qtr_ready_allow == 1'b0, "qtr ready_allow falls at once");
    qtr_edges_after = 0;
    while (qtr_edges_after < 2) begin
      expect_true(qtr_reset_n == 1'b1, "qtr reset waits for two clk_qtr edges");
      root_edge();
    end
    expect_true(qtr_reset_n == 1'b0, "qtr reset asserted after two clk_qtr edges");
    root_edges(40);
    @(posedge clk_core);
    #0.3;
    rst_n = 1'b1;
    qtr_edges_after = 0;
    while (qtr_edges_after < 4) begin
      expect_true(qtr_reset_n == 1'b0, "qtr reset held for four clk_qtr edges");
      expect_true(qtr_ready_allow == (qtr_edges_after >= 2), "qtr ready_allow released after two clk_qtr edges");
      root_edge();
    end
    expect_true(qtr_reset_n == 1'b1, "qtr reset released after four clk_qtr edges");

    // half domain synchronizer
    @(posedge clk_core);
    #0.3;
    s_axi_aresetn = 1'b0;
    #0.01;
    expect_true(half_ready_allow == 1'b0, "half ready_allow falls at once");
    half_edges_after = 0;
    while (half_edges_after < 2) begin
      expect_true(half_reset_n == 1'b1, "half reset waits for two clk_half edges");
      root_edge();
    end
    expect_true(half_reset_n == 1'b0, "half reset asserted after two clk_half edges");
    expect_true(root_reset_n == 1'b1 && qtr_reset_n == 1'b1, "s_axi_aresetn leaves the other domains");
    root_edges(20);
    @(posedge clk_core);
    #0.3;
    s_axi_aresetn = 1'b1;
    half_edges_after = 0;
    while (half_edges_after < 4) begin
      expect_true(half_reset_n == 1'b0, "half reset held for four clk_half edges");
      expect_true(half_ready_allow == (half_edges_after >= 2), "half ready_allow released after two clk_half edges");
      root_edge();
    end
    expect_true(half_reset_n == 1'b1, "half reset released after four clk_half edges");

    // shift mode: scan clock on every root gate, synchronizers bypassed
    shape_on = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #0.01;
    expect_true(root_reset_n == 1'b0 && root_ready_allow == 1'b0 && qtr_reset_n == 1'b0 && qtr_ready_allow == 1'b0,
                "scan bypass asserts root and qtr");
    expect_true(half_reset_n == 1'b0 && half_ready_allow == 1'b0, "scan bypass asserts half");
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    #0.01;
    expect_true(root_reset_n && root_ready_allow && qtr_reset_n && qtr_ready_allow && half_reset_n && half_ready_allow,
                "scan bypass releases");
    repeat (6) begin
      @(posedge scan_clk);
      #0.1;
      expect_true(clk_root && clk_gated && clk_half && clk_qtr, "every root gate passes scan_clk");
      @(negedge scan_clk);
      #0.1;
      expect_true(!clk_root && !clk_gated && !clk_half && !clk_qtr, "scan clock low on every root gate");
    end

    // capture: test enable low, gates follow their enables on scan_clk
    scan_en = 1'b0;
    repeat (8) begin
      @(posedge scan_clk);
      #0.1;
      expect_true(clk_qtr == (div_count == 2'd0), "clk_qtr divided in capture");
    end

    $display("INFO %0d checks", checks);
    if (errors == 0) begin
      $display("UNIT PASS clocks");
    end else begin
      $display("UNIT FAIL clocks: %0d misses", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("UNIT FAIL clocks: watchdog");
    $finish;
  end

endmodule
