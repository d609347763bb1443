  // time base
  // Inputs change at the falling edge of clk_core and outputs are sampled a quarter period before the rising
  // edge, so no value is read or written in the same time step as a design register.
  real period_ns = 1.0;
  int edge_count = 0;
  int sync_edge = -1;
  logic probe = 1'b0;
  realtime drive_time = -1.0;
  realtime core_rise = -1.0;
  realtime half_rise = -1.0;
  realtime qtr_rise = -1.0;
  string test_name = "";
  int stall_limit = STALL_LIMIT;
  int cycle_limit = 400000;
  int progress_edge = 0;
  string phase_name = "start";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.25) probe = 1'b1;
      #(period_ns * 0.25) begin
        edge_count = edge_count + 1;
        core_rise = $realtime;
        if (sync_edge < 0 || half_edge(edge_count))
          half_rise = $realtime;
        if (sync_edge < 0 || qtr_edge(edge_count))
          qtr_rise = $realtime;
        clk_core = 1'b1;
      end
      #(period_ns * 0.25) probe = 1'b0;
      #(period_ns * 0.25) begin
        clk_core = 1'b0;
        drive_time = $realtime;
      end
    end
  end

  function automatic int phase_of(int edge_index, int modulus);
    int distance;
    distance = edge_index - sync_edge;
    return ((distance % modulus) + modulus) % modulus;
  endfunction

  function automatic bit qtr_edge(int edge_index);
    return sync_edge >= 0 && phase_of(edge_index, 4) == 0;
  endfunction

  function automatic bit half_edge(int edge_index);
    return sync_edge >= 0 && phase_of(edge_index, 2) == 0;
  endfunction

  // the last clk_qtr edge at or before an edge
  function automatic int qtr_floor(int edge_index);
    return edge_index - phase_of(edge_index, 4);
  endfunction

  task automatic at_sample();
    @(posedge probe);
  endtask

  task automatic at_drive();
    @(negedge clk_core);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic to_qtr_drive();
    do @(negedge clk_core); while (!qtr_edge(edge_count));
  endtask

  task automatic to_half_drive();
    do @(negedge clk_core); while (!half_edge(edge_count));
  endtask

  // stays where it is when already at the falling edge after a clk_half edge
  task automatic align_half_drive();
    if (!($realtime == drive_time && half_edge(edge_count)))
      to_half_drive();
  endtask

  task automatic to_half_sample();
    do @(posedge probe); while (!half_edge(edge_count + 1));
  endtask

  // verdict
  task automatic fail(string text);
    $display("BENCH FAIL %s: %s (clk_core edge %0d, %0t)", test_name, text, edge_count, $realtime);
    $finish;
    // the time step still completes, so nothing after the verdict may run
    forever #(period_ns);
  endtask

  bit verbose = 1'b0;

  function automatic void trace(string text);
    if (verbose)
      $display("%0d: %s", edge_count, text);
  endfunction

  function automatic void progress();
    progress_edge = edge_count;
  endfunction

  initial begin
    forever begin
      @(negedge clk_core);
      if (edge_count - progress_edge > stall_limit)
        fail($sformatf("watchdog: no progress for %0d cycles in %s", stall_limit, phase_name));
      if (edge_count > cycle_limit)
        fail($sformatf("watchdog: run longer than %0d cycles in %s", cycle_limit, phase_name));
    end
  end

  // reset state seen at the ports
  int rst_rise_edge = -1;
  int rst_low_core_edges = 0;
  int rst_low_qtr_edges = 0;
  int axi_low_qtr_edges = 0;
  int axi_low_half_edges = 0;
  int first_window_deadline = -1;

  // outputs are judged once the power-on reset has reached the synchronizers
  bit reset_acted = 1'b0;

  always @(posedge clk_core) begin
    if (div_sync) begin
      if (rst_n)
        fail("bench pulsed div_sync while rst_n was high");
      if (sync_edge < 0)
        sync_edge = edge_count;
      else if ((edge_count - sync_edge) % 4 != 0)
        fail("bench pulsed div_sync out of phase with the first strobe");
    end
  end

  // outputs timed by their own clock
  // Kit flops settle 10 ps after their clock, so a change up to 50 ps after an edge belongs to that edge.
  function automatic bit just_after(realtime rise);
    return rise >= 0.0 && $realtime - rise < period_ns * 0.05;
  endfunction

  always @(smp_ready)
    if (reset_acted && !just_after(core_rise))
      fail($sformatf("smp_ready went to %0d %0.3f ns after the last clk_core edge, not at an edge", smp_ready,
                     $realtime - core_rise));

  always @(eq_valid)
    if (reset_acted && !just_after(qtr_rise))
      fail($sformatf("eq_valid went to %0d %0.3f ns after the last clk_qtr edge, not at an edge", eq_valid,
                     $realtime - qtr_rise));

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_arready or s_axi_rvalid)
    if (reset_acted && !just_after(half_rise))
      fail($sformatf("an AXI ready or valid output changed %0.3f ns after the last clk_half edge, not at an edge",
                     $realtime - half_rise));

  // outputs fall right after the second edge of their clock once the reset is asserted
  always @(posedge probe) begin
    if (reset_acted && !rst_n && rst_low_core_edges >= READY_FALL_EDGES) begin
      if (smp_valid && smp_ready)
        fail($sformatf("a word was accepted at clk_core edge %0d, edge %0d after rst_n was asserted", edge_count + 1,
                       rst_low_core_edges + 1));
      if (smp_ready)
        fail($sformatf("smp_ready high at clk_core edge %0d after rst_n was asserted", rst_low_core_edges + 1));
    end
    if (reset_acted && !s_axi_aresetn && axi_low_half_edges >= READY_FALL_EDGES
        && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("an AXI ready or valid output is high %0d clk_half edges into s_axi_aresetn", axi_low_half_edges));
  end

  // the first window after rst_n opens within 16 clk_qtr edges
  always @(posedge rst_n) begin
    rst_rise_edge = edge_count;
    if (sync_edge >= 0)
      first_window_deadline = qtr_floor(edge_count) + 4 * FIRST_WINDOW_EDGES;
  end

  // edges of each clock taken so far with each reset low
  always @(posedge clk_core) begin
    rst_low_core_edges = rst_n ? 0 : rst_low_core_edges + 1;
    if (qtr_edge(edge_count)) begin
      rst_low_qtr_edges = rst_n ? 0 : rst_low_qtr_edges + 1;
      axi_low_qtr_edges = s_axi_aresetn ? 0 : axi_low_qtr_edges + 1;
    end
    if (half_edge(edge_count))
      axi_low_half_edges = s_axi_aresetn ? 0 : axi_low_half_edges + 1;
  end

  // random numbers
  int seed = 1;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction
