  // resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    applied_shadow = RESET_SET;
    clipped_seen = 1'b0;
    dropped_seen = 1'b0;
  endtask

  task automatic assert_axi_reset();
    s_axi_aresetn = 1'b0;
    staged_shadow = RESET_SET;
    apply_pending = 1'b0;
  endtask

  // a random point of a cycle from its falling edge, never the rising edge, where the design and the bench could take
  // the reset in either order
  task automatic off_edge_delay();
    #(period_ns * ((pick(0, 1) == 1) ? pick(5, 45) : pick(55, 95)) / 100.0);
  endtask

  // wait until the reset has been low at the given number of clk_qtr edges, then a random time short of the next
  task automatic wait_reset_length(bit axi, int edges);
    while ((axi ? axi_low_qtr_edges : rst_low_qtr_edges) < edges)
      at_drive();
    while (!qtr_edge(edge_count))
      at_drive();
    #(period_ns * (pick(0, 2) + pick(5, 45) / 100.0));
  endtask

  task automatic power_on();
    phase_name = "power-on reset";
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    cycles(3);
    reset_acted = 1'b1;
    div_sync = 1'b1;
    at_drive();
    div_sync = 1'b0;

    // eq_valid is defined from the second clk_qtr edge after the strobe starts the divided clocks
    for (int count = 0; count < 2; count++) begin
      at_drive();
      while (!qtr_edge(edge_count))
        at_drive();
    end
    eq_watch = 1'b1;
    while (rst_low_qtr_edges < RESET_EDGES)
      at_drive();
    s_axi_aresetn = 1'b1;
    progress();
  endtask

  // a pass from reset: rst_n is held while the pass starts, so the block 0 set is written in reset
  task automatic fresh_pass(string name, int blocks);
    phase_name = $sformatf("reset before %s", name);
    if (scenario != name)
      load_scenario(name);
    if (rst_n) begin
      at_drive();
      assert_core_reset();
    end
    while (rst_low_qtr_edges < RESET_SETTLE_EDGES)
      at_drive();
    pass_start(blocks);
    while (rst_low_qtr_edges < RESET_EDGES)
      at_drive();
    at_drive();
    rst_n = 1'b1;
    phase_name = $sformatf("scenario %s", name);
    progress();
  endtask

  task automatic full_pass(string name);
    fresh_pass(name, -1);
    pass_finish();
  endtask

  task automatic check_status_after_pass();
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data !== status_value(1'b0))
      fail($sformatf("STATUS read 0x%08h after scenario %s, expected 0x%08h", data, scenario, status_value(1'b0)));
  endtask

  // the figures of the workload
  task automatic workload_figures();
    int first;
    int last;
    int span;
    int words;
    real input_rate;
    real output_rate;
    first = accept_edge[0];
    last = accept_edge[end_block - 1];
    input_rate = real'((end_block - 1) * (BLOCK_POINTS - OVERLAP)) / real'(last - first);
    span = (end_block - 1) * slot_cycles(RATIO_4_3);
    words = 0;
    for (int w = 0; w < word_index; w++)
      if (word_edge[w] < word_edge[0] + span)
        words++;
    output_rate = real'(8 * words) / real'(span);
    $display("FIGURE block_points %0d", BLOCK_POINTS);
    $display("FIGURE input_rate %0.16f", input_rate);
    $display("FIGURE output_rate %0.16f", output_rate);
    $display("FIGURE load_start_ns %0.1f", real'(first) * period_ns);
    $display("FIGURE load_end_ns %0.1f", real'(word_edge[word_index - 1]) * period_ns);
    if (last - first != (end_block - 1) * slot_cycles(RATIO_4_3))
      fail($sformatf("workload blocks took %0d cycles, not one slot each", last - first));
  endtask

  task automatic test_workload();
    full_pass("workload");
    check_status_after_pass();
    workload_figures();
  endtask

  // STATUS.busy reads 1 while blocks are in the pipeline
  task automatic test_single(string name);
    logic [31:0] data;
    fresh_pass(name, -1);
    while (accept_edge[end_block / 2] < 0)
      at_drive();
    reg_read(REG_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS read 0x%08h in mid-stream, busy is not set", data));
    pass_finish();
    check_status_after_pass();
  endtask

  // apply lands at every clk_half offset of a slot, mask halves just ahead of it
  localparam int SLOT_OFFSETS = slot_cycles(RATIO_4_3) / 2;
  localparam int WINDOW_OFFSETS = HALF_POINTS / 2;
  localparam logic [31:0] ALL_SLOT_OFFSETS = (32'd1 << SLOT_OFFSETS) - 1;
  localparam logic [31:0] ALL_WINDOW_OFFSETS = (32'd1 << WINDOW_OFFSETS) - 1;

  task automatic test_apply_mask();
    sweep_mode = 1;
    for (int pass = 0; pass < 4 && slot_offsets_seen != ALL_SLOT_OFFSETS; pass++) begin
      full_pass("mask");
      check_status_after_pass();
    end
    $display("apply offsets in a slot at ratio 4/3 (clk_half cycles): %b", slot_offsets_seen);
    if (slot_offsets_seen != ALL_SLOT_OFFSETS)
      fail("apply did not land at every clk_half offset of a slot");
  endtask

  // apply of a new ratio lands in every clk_half cycle of the previous block's window
  task automatic test_ratio_change();
    sweep_mode = 2;
    for (int pass = 0; pass < 5 && window_offsets_seen != ALL_WINDOW_OFFSETS; pass++) begin
      full_pass("ratio_change");
      check_status_after_pass();
    end
    $display("ratio apply offsets in a window (clk_half cycles): %b", window_offsets_seen);
    if (window_offsets_seen != ALL_WINDOW_OFFSETS)
      fail("a ratio change did not land in every clk_half cycle of a window");
  endtask

  // tau starts from 0 after rst_n, so the first block takes the slope and the returns sent before its hand-off
  task automatic test_first_tau();
    void'($value$plusargs("block0_return=%d", first_block_return));
    full_pass("first_tau");
    check_status_after_pass();
  endtask

  // this slice at one position of a line of four, then at the others for a shorter span
  task automatic test_line();
    string names [4] = '{"line", "line_p0", "line_p1", "line_p3"};
    foreach (names[i]) begin
      full_pass(names[i]);
      check_status_after_pass();
    end
  endtask

  task automatic test_line_returns();
    full_pass("line_returns");
    check_status_after_pass();

    // position 0 and others in turn, each set taken at the slot start of the block before
    full_pass("position_change");
    check_status_after_pass();
    for (int b = 1; b < end_block; b++)
      if (apply_edge[b] >= accept_edge[b - 1] - 1 + HALF_POINTS)
        fail($sformatf("bench: apply for block %0d landed at edge %0d, after the slot start of block %0d at edge %0d",
                       b, apply_edge[b], b - 1, accept_edge[b - 1] - 1 + HALF_POINTS));
  endtask

  task automatic test_carry();
    full_pass("carry");
    check_status_after_pass();
    reg_write(REG_CONTROL, 32'h2);
    clipped_seen = 1'b0;
    check_status_after_pass();
  endtask

  task automatic test_returns();
    returns_edges = 1'b1;
    full_pass("returns");
    check_status_after_pass();
    $display("returns at clk_qtr edges before the hand-off: %b", return_phases_seen);
    if (return_phases_seen[slot_cycles(RATIO_4_3) / 4 - 1:0] != '1)
      fail("returns did not reach every clk_qtr edge of a slot");
    full_pass("idle");
    check_status_after_pass();
    $display("returns while idle: %0d", wake_pieces);
    if (wake_pieces < 7)
      fail("fewer returns while idle than planned");

    // returns summed into both rails across long idle spans, then cleared from STATUS
    full_pass("saturate");
    check_status_after_pass();
    reg_write(REG_CONTROL, 32'h2);
    clipped_seen = 1'b0;
    check_status_after_pass();
  endtask

  task automatic test_idle();
    logic [31:0] data;
    int quiet_checks;
    idle_spans = 1'b1;
    fresh_pass("idle", -1);
    quiet_checks = 0;
    // busy reads 0 once the pipeline has drained in an idle span
    for (int b = 1; b < end_block; b++) begin
      if (gap_of[b] < 3)
        continue;
      while (word_index < kept_before[b] / 8)
        at_drive();
      cycles(60);
      if (accept_edge[b] < 0 && sending_block < 0 && kept_before[b] % 8 == 0) begin
        reg_read(REG_STATUS, data);
        if (accept_edge[b] < 0 && data[1] !== 1'b0)
          fail($sformatf("STATUS.busy read 1 in the idle span before block %0d", b));
        quiet_checks++;
      end
    end
    pass_finish();
    check_status_after_pass();
    if (quiet_checks == 0)
      fail("no idle span was long enough to read STATUS");
  endtask

  // AXI traffic that checks itself against the register model
  bit traffic_on = 1'b0;
  int traffic_done = 0;

  // expected values are taken before the access, because an s_axi_aresetn asserted after the response clears the
  // model before the task returns
  task automatic axi_traffic(bit with_status);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value;
    logic [7:0] address;
    int accepted;
    int landed;
    bit completed;
    while (traffic_on) begin
      case (pick(0, with_status ? 3 : 2))
        0: begin
          axi_read(REG_IDENT, data, accepted, completed);
          if (completed && data !== IDENT_VALUE)
            fail($sformatf("IDENT read 0x%08h during traffic", data));
        end
        1: begin
          address = (pick(0, 1) == 1) ? REG_SLOPE : REG_MASK_HIGH;
          value = $urandom;
          axi_write(address, value, 4'(pick(1, 15)), pick(0, 2), landed, completed);
          expected = staged_value(address);
          axi_read(address, data, accepted, completed);
          if (completed && data !== expected)
            fail($sformatf("0x%02h read 0x%08h during traffic, expected 0x%08h", address, data, expected));
        end
        2: begin
          expected = staged_value(REG_STRIDE);
          axi_read(REG_STRIDE, data, accepted, completed);
          if (completed && data !== expected)
            fail($sformatf("STRIDE read 0x%08h during traffic, expected 0x%08h", data, expected));
        end
        default: begin
          axi_read(REG_STATUS, data, accepted, completed);
          if (completed && data[3:2] !== applied_shadow.ratio)
            fail($sformatf("STATUS.ratio read %0d during traffic, the applied ratio is %0d", data[3:2],
                           applied_shadow.ratio));
        end
      endcase
      traffic_done++;
      if (!s_axi_aresetn)
        at_drive();
    end
  endtask

  // rst_n while a pass runs: the pass stops, the next one starts in the reset and is checked whole
  task automatic interrupt_core(string name, int blocks, bit with_axi);
    logic [31:0] data;
    int accepted;
    bit completed;
    trace($sformatf("%s asserted at %0t, eq_valid %0d, smp_ready %0d, word %0d of block %0d", with_axi ? "both resets" : "rst_n",
                    $realtime, eq_valid, smp_ready, words_taken, sending_block));
    assert_core_reset();
    if (with_axi)
      assert_axi_reset();
    pass_abort();
    while (rst_low_qtr_edges < RESET_SETTLE_EDGES)
      at_drive();
    pass_start(blocks);
    fork
      begin
        if (with_axi) begin
          wait_reset_length(1'b1, RESET_EDGES);
          s_axi_aresetn = 1'b1;
          first_access_after_axi_reset();
        end
      end
      begin
        wait_reset_length(1'b0, RESET_EDGES);
        rst_n = 1'b1;
        first_cycle_return = 1'b1;
        trace($sformatf("rst_n released at %0t after %0d clk_qtr edges", $realtime, rst_low_qtr_edges));
        if (!with_axi && cfg_done[end_block - 1]) begin
          axi_read(REG_STATUS, data, accepted, completed);
          if (!completed || accepted > rst_rise_edge + 8)
            fail("an AXI read in the first cycle after rst_n was not taken at once");
          if (data[3:2] !== applied_shadow.ratio)
            fail($sformatf("STATUS.ratio read %0d right after rst_n, expected %0d", data[3:2], applied_shadow.ratio));
        end
      end
    join
    progress();
  endtask

  int axi_rise_edge = -1;

  task automatic first_access_after_axi_reset();
    logic [31:0] data;
    int accepted;
    bit completed;
    axi_rise_edge = edge_count;
    axi_read(REG_RATIO, data, accepted, completed);
    if (!completed)
      fail("the read after s_axi_aresetn did not complete");
    if (accepted > qtr_floor(axi_rise_edge) + 4 * AXI_RESET_EDGES)
      fail($sformatf("the read after s_axi_aresetn was accepted %0d cycles after the release", accepted - axi_rise_edge));
    if (data !== 32'd2)
      fail($sformatf("RATIO read 0x%08h after s_axi_aresetn, expected the reset value 2", data));
  endtask

  task automatic at_cycle_offset(real fraction);
    @(posedge clk_core);
    #(period_ns * fraction);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int start;
    real fraction;

    // s_axi_aresetn alone in mid-traffic: the applied set stays, the stream equals the undisturbed one
    phase_name = "s_axi_aresetn alone";
    fresh_pass("ratio_1", -1);
    while (!cfg_done[end_block - 1] || threads_alive > 2 || apply_pending)
      at_drive();
    for (int round = 0; round < 2; round++) begin
      traffic_on = 1'b1;
      fork
        axi_traffic(1'b1);
      join_none
      while (accept_edge[8 + 5 * round] < 0)
        at_drive();

      // at a random point, then 20 ps before a clk_half edge with a request presented
      if (round == 0) begin
        cycles(pick(0, 23));
        off_edge_delay();
      end
      else begin
        do
          at_sample();
        while (!(half_edge(edge_count + 1) && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)));
        #(period_ns * 0.23);
      end
      trace("s_axi_aresetn asserted");
      assert_axi_reset();
      traffic_on = 1'b0;
      wait_reset_length(1'b1, AXI_RESET_EDGES);
      s_axi_aresetn = 1'b1;
      trace("s_axi_aresetn released");
      first_access_after_axi_reset();
      trace("first access done");
      expect_read(REG_CONTROL, 32'h0, "after s_axi_aresetn");
      expect_read(REG_MASK_LOW, 32'hFFFF_FFFF, "after s_axi_aresetn");
      expect_read(REG_SLOPE, 32'h0, "after s_axi_aresetn");
      expect_read(REG_STRIDE, 32'h1, "after s_axi_aresetn");
      reg_read(REG_STATUS, data);
      if (data[3:2] !== 2'd1)
        fail($sformatf("STATUS.ratio read %0d after s_axi_aresetn, the applied ratio 1 must stay", data[3:2]));
    end
    pass_finish();

    // rst_n alone, asserted in each clk_core cycle of a clk_qtr period while eq_valid is high
    fresh_pass("workload", 14);
    for (int phase = 0; phase < 4; phase++) begin
      phase_name = $sformatf("rst_n with eq_valid, cycle %0d of clk_qtr", phase);
      start = 3 + pick(0, 20);
      while (word_index < start)
        at_drive();
      fraction = pick(5, 95) / 100.0;
      forever begin
        @(posedge clk_core);
        if (phase_of(edge_count, 4) != phase)
          continue;
        #(period_ns * fraction);
        if (eq_valid)
          break;
      end
      interrupt_core("workload", 14, 1'b0);
    end

    // rst_n 20 ps before the clk_qtr edge at which the equalizer takes a word
    phase_name = "rst_n just before an equalizer edge";
    start = 3 + pick(0, 20);
    while (word_index < start)
      at_drive();
    do
      at_sample();
    while (!(qtr_edge(edge_count + 1) && eq_valid));
    #(period_ns * 0.23);
    interrupt_core("workload", 14, 1'b0);

    // rst_n at sub-cycle offsets inside a window, the last 20 ps before an edge: no handshake once it has acted
    for (int step = 0; step < 5; step++) begin
      phase_name = $sformatf("rst_n inside a window, step %0d", step);
      fraction = (step < 4) ? 0.1 + 0.25 * step : 0.98;
      start = pick(1, HALF_POINTS - 2);
      while (!(sending_block >= 2 && words_taken == start))
        at_drive();
      at_cycle_offset(fraction);
      interrupt_core("workload", 14, 1'b0);
    end

    // both resets together at their minimum length from a random point
    phase_name = "both resets";
    while (accept_edge[3] < 0)
      at_drive();
    cycles(pick(0, 97));
    off_edge_delay();
    interrupt_core("workload", 14, 1'b1);
    expect_read(REG_MASK_HIGH, 32'hFFFF_FFFF, "after both resets");

    // rst_n alone with an in-phase div_sync strobe during AXI traffic
    phase_name = "rst_n with div_sync";
    while (!cfg_done[end_block - 1] || accept_edge[2] < 0 || apply_pending)
      at_drive();
    traffic_on = 1'b1;
    fork
      axi_traffic(1'b0);
    join_none
    cycles(pick(10, 60));
    off_edge_delay();
    assert_core_reset();
    pass_abort();
    while (rst_low_qtr_edges < 2)
      at_drive();
    while (phase_of(edge_count + 1, 4) != 0)
      at_drive();
    div_sync = 1'b1;
    at_drive();
    div_sync = 1'b0;
    while (rst_low_qtr_edges < RESET_SETTLE_EDGES)
      at_drive();
    collect_on = 1'b0;
    wait_reset_length(1'b0, RESET_EDGES);
    rst_n = 1'b1;
    cycles(200);
    traffic_on = 1'b0;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || s_axi_bready || s_axi_rready)
      at_drive();
    cycles(8);
    if (traffic_done < 10)
      fail("too little AXI traffic around the div_sync strobe");
    full_pass("workload");
    check_status_after_pass();
  endtask

  // registers
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [7:0] address;
    logic [3:0] strobe;
    int landed;
    int accepted;
    bit completed;
    logic [7:0] rw_registers [5] = '{REG_RATIO, REG_MASK_LOW, REG_MASK_HIGH, REG_SLOPE, REG_STRIDE};
    phase_name = "register reset values";
    load_scenario("workload");
    at_drive();
    rst_n = 1'b1;
    expect_read(REG_IDENT, IDENT_VALUE, "IDENT");
    expect_read(REG_CONTROL, 32'h0, "reset value");
    expect_read(REG_RATIO, 32'h2, "reset value");
    expect_read(REG_MASK_LOW, 32'hFFFF_FFFF, "reset value");
    expect_read(REG_MASK_HIGH, 32'hFFFF_FFFF, "reset value");
    expect_read(REG_SLOPE, 32'h0, "reset value");
    expect_read(REG_STRIDE, 32'h1, "reset value");
    expect_read(REG_STATUS, 32'h8, "reset value");

    // byte strobes and field widths
    phase_name = "wstrb";
    for (int i = 0; i < 40; i++) begin
      address = rw_registers[i % 5];
      value = $urandom;
      strobe = 4'(pick(0, 15));
      axi_write(address, value, strobe, pick(0, 2), landed, completed);
      expect_read(address, staged_value(address), $sformatf("write of 0x%08h with wstrb %b", value, strobe));
    end
    // apply and clear_status sit in byte 0, so a write without that byte must not set apply
    axi_write(REG_CONTROL, 32'h0000_0003, 4'b1110, 0, landed, completed);
    expect_read(REG_CONTROL, 32'h0, "apply written with byte 0 masked");
    reg_write(REG_RATIO, 32'h1);
    reg_write(REG_RATIO, 32'h3);
    expect_read(REG_RATIO, 32'h1, "a ratio write of 3");

    // read-only and undefined addresses
    phase_name = "undefined addresses";
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_IDENT, 32'h0);
    expect_read(REG_IDENT, IDENT_VALUE, "IDENT after a write");
    for (int a = 8'h20; a < 256; a += 4) begin
      axi_write(8'(a), $urandom, 4'hF, pick(0, 2), landed, completed);
      expect_read(8'(a), 32'h0, "undefined address");
    end
    foreach (rw_registers[i])
      expect_read(rw_registers[i], staged_value(rw_registers[i]), "after writes to undefined addresses");

    // address and data in either order, with gaps
    phase_name = "write orders";
    for (int i = 0; i < 24; i++) begin
      address = rw_registers[i % 5];
      value = $urandom;
      bready_hold = (i % 3) * 30;
      rready_hold = (i % 2) * 40;
      axi_write(address, value, 4'hF, 1 + i % 2, landed, completed);
      expect_read(address, staged_value(address), "write with address and data apart");
    end
    bready_hold = 0;
    rready_hold = 0;

    // a read and a write to one address in the same clk_half cycle
    phase_name = "read and write together";
    for (int i = 0; i < 20; i++) begin
      logic [31:0] read_data;
      int read_edge;
      int write_edge;
      int skew;
      address = rw_registers[i % 5];
      value = $urandom;
      old_value = staged_value(address);
      skew = i % 3;
      fork
        axi_write(address, value, 4'hF, 0, write_edge, completed);
        begin
          repeat (skew) to_half_drive();
          axi_read(address, read_data, read_edge, completed);
        end
      join
      if (read_edge <= write_edge && read_data !== old_value)
        fail($sformatf("read of 0x%02h accepted at edge %0d with the write at %0d returned 0x%08h, not the old 0x%08h",
                       address, read_edge, write_edge, read_data, old_value));
      if (read_edge > write_edge && read_data !== staged_value(address))
        fail($sformatf("read of 0x%02h after the write returned 0x%08h, not 0x%08h", address, read_data,
                       staged_value(address)));
    end

    // apply waits while rst_n is low; s_axi_aresetn alone clears it and leaves the applied set
    phase_name = "apply in reset";
    at_drive();
    assert_core_reset();
    reg_write(REG_MASK_LOW, 32'hFFFF_FFFF);
    reg_write(REG_MASK_HIGH, 32'hFFFF_FFFF);
    reg_write(REG_SLOPE, 32'h0);
    reg_write(REG_STRIDE, 32'h1);
    reg_write(REG_RATIO, 32'h0);
    reg_write(REG_CONTROL, 32'h1);
    expect_read(REG_CONTROL, 32'h1, "apply pending while rst_n is low");
    expect_read(REG_STATUS, 32'h9, "apply pending while rst_n is low");
    cycles(20);
    assert_axi_reset();
    wait_reset_length(1'b1, AXI_RESET_EDGES);
    s_axi_aresetn = 1'b1;
    first_access_after_axi_reset();
    expect_read(REG_CONTROL, 32'h0, "apply after s_axi_aresetn");
    at_drive();
    rst_n = 1'b1;
    cycles(4 * 4 * FIRST_WINDOW_EDGES);
    expect_read(REG_STATUS, 32'h8, "no apply left after s_axi_aresetn");

    // a pending apply is taken by the first window after rst_n
    at_drive();
    assert_core_reset();
    reg_write(REG_RATIO, 32'h1);
    reg_write(REG_CONTROL, 32'h1);
    expect_read(REG_STATUS, 32'h9, "apply pending while rst_n is low");
    cycles(40);
    at_drive();
    rst_n = 1'b1;
    cycles(4 * 4 * FIRST_WINDOW_EDGES);
    expect_read(REG_CONTROL, 32'h0, "apply after the first window");
    expect_read(REG_STATUS, 32'h4, "ratio 1 applied by the first window");

    // a block whose valid falls is dropped whole
    phase_name = "dropped block";
    at_drive();
    assert_core_reset();
    reg_write(REG_RATIO, 32'h2);
    reg_write(REG_CONTROL, 32'h1);
    cycles(40);
    at_drive();
    rst_n = 1'b1;
    collect_on = 1'b0;
    end_block = 1;
    sending_block = 0;
    words_taken = 0;
    smp_valid = 1'b1;
    while (words_taken < 5) begin
      smp_data = input_word[words_taken];
      at_drive();
    end
    smp_valid = 1'b0;
    sending_block = -1;
    cycles(400);
    dropped_seen = 1'b1;
    expect_read(REG_STATUS, 32'h28, "after a dropped block");
    reg_write(REG_CONTROL, 32'h2);
    expect_read(REG_STATUS, 32'h8, "after clear_status");

    // the slice carries on as from reset
    phase_name = "blocks after the dropped one";
    pass_start(12);
    pass_finish();
    check_status_after_pass();
  endtask

  task automatic finish_run();
    if (total_mismatches > 0)
      fail($sformatf("%0d words differ from the model", total_mismatches));
    if (moved_data)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("run %s: %0d passes, %0d AXI writes, %0d AXI reads, %0d clk_core cycles, largest latency %0d (block %0d)",
             test_name, passes, axi_writes, axi_reads, edge_count, latency_max, latency_block);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "ratio_1": test_single("ratio_1");
      "ratio_2_3": test_single("ratio_2_3");
      "impulse": test_single("impulse");
      "ratio_change": test_ratio_change();
      "apply_mask": test_apply_mask();
      "carry": test_carry();
      "returns": test_returns();
      "first_tau": test_first_tau();
      "line": test_line();
      "line_returns": test_line_returns();
      "idle": test_idle();
      "resets": test_resets();
      "axi": test_axi();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // one run may chain tests, as in +test=first_tau+line, because sign-off takes at most twelve runs
  initial begin : main
    string name;
    int from;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    test_name = name;
    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    power_on();
    from = 0;
    for (int i = 0; i <= name.len(); i++)
      if (i == name.len() || name[i] == "+") begin
        run_test(name.substr(from, i - 1));
        from = i + 1;
      end
    finish_run();
  end
