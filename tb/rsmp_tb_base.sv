  // time base
  // Inputs change at the falling edge of clk_core and outputs are sampled a quarter period before the rising
  // edge, so no value is read or written in the same time step as a design register.
  real period_ns = 1.0;
  int edge_count = 0;
  int sync_edge = -1;
  logic probe = 1'b0;
  realtime drive_time = -1.0;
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
  int rst_fall_edge = 0;
  int rst_rise_edge = -1;
  int rst_low_qtr_edges = 0;
  int axi_low_qtr_edges = 0;
  int first_window_deadline = -1;

  // outputs are judged once the power-on reset has reached the synchronizers
  bit reset_acted = 1'b0;

  always @(posedge clk_core) begin
    if (reset_acted && !rst_n && smp_ready)
      fail("smp_ready high while rst_n is low");
    if (reset_acted && !s_axi_aresetn && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail("an AXI ready or valid output is high while s_axi_aresetn is low");
    if (div_sync) begin
      if (rst_n)
        fail("bench pulsed div_sync while rst_n was high");
      if (sync_edge < 0)
        sync_edge = edge_count;
      else if ((edge_count - sync_edge) % 4 != 0)
        fail("bench pulsed div_sync out of phase with the first strobe");
    end
  end

  always @(negedge rst_n) begin
    rst_fall_edge = edge_count;
    #(period_ns * 0.02);
    if (smp_ready)
      fail("smp_ready did not fall at once when rst_n was asserted");
  end

  always @(negedge s_axi_aresetn) begin
    #(period_ns * 0.02);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail("AXI readies did not fall at once when s_axi_aresetn was asserted");
  end

  // the first window after rst_n opens within 16 clk_qtr edges
  always @(posedge rst_n) begin
    rst_rise_edge = edge_count;
    if (sync_edge >= 0)
      first_window_deadline = qtr_floor(edge_count) + 4 * FIRST_WINDOW_EDGES;
  end

  // clk_qtr edges taken so far with each reset low
  always @(posedge clk_core) begin
    if (qtr_edge(edge_count)) begin
      rst_low_qtr_edges = rst_n ? 0 : rst_low_qtr_edges + 1;
      axi_low_qtr_edges = s_axi_aresetn ? 0 : axi_low_qtr_edges + 1;
    end
  end

  // random numbers
  int seed = 1;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction
