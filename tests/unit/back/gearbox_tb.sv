`timescale 1ns / 1ps

// gearbox alone: packing across block sizes, idle gaps with clk_core stopped, resets
module gearbox_tb;

  logic         clk_root = 1'b0;
  logic         clk_gated = 1'b0;
  logic         clk_qtr = 1'b0;
  logic [1:0]   div_count = 2'd0;
  int           cycle = 0;
  logic         reset_n = 1'b0;
  logic         qtr_reset_n = 1'b0;

  logic         kept_valid = 1'b0;
  logic         kept_count = 1'b0;
  logic [39:0]  kept_data = '0;
  logic [159:0] eq_data;
  logic         eq_valid;
  logic         busy;

  rsmp_gearbox dut (
    .clk          (clk_gated),
    .reset_n      (reset_n),
    .clk_qtr      (clk_qtr),
    .qtr_reset_n  (qtr_reset_n),
    .div_terminal (div_count == 2'd3),
    .kept_valid   (kept_valid),
    .kept_count   (kept_count),
    .kept_data    (kept_data),
    .eq_data      (eq_data),
    .eq_valid     (eq_valid),
    .busy         (busy)
  );

  // Root gate model. Normally the gate decides at each terminal count, from busy and the stimulus, whether
  // the next four edges (up to and including the next terminal count) pass. In hostile mode it ignores busy
  // and its groups start at the terminal count, so a word can be taken while clk_core is stopped.
  bit gate_open = 1'b0;
  bit hostile = 1'b0;
  bit stimulus_active = 1'b0;
  int gated_edges = 0;
  int root_edges = 0;

  initial begin
    forever begin
      #0.5;
      if (hostile && div_count == 2'd3) begin
        gate_open = stimulus_active || !reset_n;
      end
      clk_root = 1'b1;
      if (gate_open) begin
        clk_gated = 1'b1;
        gated_edges++;
      end
      if (div_count == 2'd3) begin
        clk_qtr = 1'b1;
      end
      root_edges++;
      if (!hostile && div_count == 2'd3) begin
        gate_open = stimulus_active || busy || !reset_n;
      end
      #0.5;
      div_count = div_count + 2'd1;
      cycle = cycle + 1;
      clk_root = 1'b0;
      clk_gated = 1'b0;
      clk_qtr = 1'b0;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  logic [19:0] expected [$];
  int          accept_cycle [$];
  int          samples_sent = 0;
  int          samples_total = 0;
  int          words_seen = 0;
  int          latency_max = 0;
  int          accepted = 0;
  int          delivered = 0;

  // one kept word per gated edge; the word driven after an edge is taken at the next one
  task automatic send_word(input bit two);
    logic [19:0] first;
    logic [19:0] second;
    first = 20'($urandom());
    second = 20'($urandom());
    kept_valid = 1'b1;
    kept_count = two;
    kept_data = {second, first};
    expected.push_back(first);
    if (two) begin
      expected.push_back(second);
    end
    samples_sent += two ? 2 : 1;
    samples_total += two ? 2 : 1;
    @(posedge clk_gated);
    #0.1;
    accept_cycle.push_back(cycle);
    accepted += 1;
    if (two) begin
      accept_cycle.push_back(cycle);
      accepted += 1;
    end
  endtask

  // a block as the reorder sends it: a single sample first when the window starts on an odd index
  task automatic send_block(input int samples, input bit random_holes);
    int left;
    stimulus_active = 1'b1;
    @(posedge clk_gated);
    #0.1;
    left = samples;
    if (samples % 2 == 1) begin
      send_word(1'b0);
      left--;
    end
    while (left > 0) begin
      if (random_holes && $urandom_range(0, 5) == 0) begin
        kept_valid = 1'b0;
        @(posedge clk_gated);
        #0.1;
      end else if (random_holes && $urandom_range(0, 7) == 0) begin
        send_word(1'b0);
        left--;
      end else begin
        send_word(1'b1);
        left -= 2;
      end
    end
    kept_valid = 1'b0;
    stimulus_active = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_root);
    #0.1;
  endtask

  // output words
  bit reset_seen = 1'b1;

  always @(posedge clk_qtr) begin
    if (qtr_reset_n && eq_valid) begin
      for (int s = 0; s < 8; s++) begin
        if (expected.size() == 0) begin
          fail("word with no sample expected");
        end else begin
          if (eq_data[20 * s +: 20] !== expected[0]) begin
            fail($sformatf("word %0d sample %0d: got %h, expected %h", words_seen, s, eq_data[20 * s +: 20],
                           expected[0]));
          end
          if (s == 7 && cycle - 4 - accept_cycle[0] > latency_max) begin
            latency_max = cycle - 4 - accept_cycle[0];
          end
          void'(expected.pop_front());
          void'(accept_cycle.pop_front());
        end
      end
      delivered += 8;
      words_seen++;
    end
    if (!qtr_reset_n && !reset_seen && eq_valid) begin
      fail("eq_valid high in reset");
    end
    reset_seen = qtr_reset_n;
  end

  // a complete word keeps busy high until it is taken
  always @(negedge clk_root) begin
    if (!hostile && reset_n && qtr_reset_n && (accepted - delivered - (eq_valid ? 8 : 0) >= 8) && !busy) begin
      fail("busy low while a word waits");
    end
  end

  task automatic check_drained(input string step);
    idle(12);
    if (expected.size() >= 8 || expected.size() != samples_sent % 8) begin
      fail($sformatf("%s: %0d samples left of %0d sent", step, expected.size(), samples_sent));
    end
    if (!hostile && busy) begin
      fail($sformatf("%s: busy after the words left", step));
    end
  endtask

  task automatic restart();
    reset_n = 1'b0;
    qtr_reset_n = 1'b0;
    kept_valid = 1'b0;
    idle(16);
    expected.delete();
    accept_cycle.delete();
    samples_sent = 0;
    accepted = 0;
    delivered = 0;
    reset_n = 1'b1;
    qtr_reset_n = 1'b1;
    idle(4);
  endtask

  int sizes [9] = '{48, 47, 49, 36, 35, 37, 24, 25, 23};

  initial begin
    restart();

    // ratio 4/3 blocks of 47, 48 and 49 in every slot, then with gaps
    for (int n = 0; n < 12; n++) begin
      send_block(sizes[n % 3], 1'b0);
      idle(32 - (sizes[n % 3] + 1) / 2);
    end
    check_drained("full rate");
    for (int n = 0; n < 12; n++) begin
      send_block(sizes[$urandom_range(0, 2)], 1'b0);
      idle($urandom_range(0, 70));
    end
    check_drained("gaps");

    // leftovers wait across long idle spans with the clock stopped
    for (int n = 0; n < 6; n++) begin
      send_block(sizes[3 + n % 3], 1'b0);
      idle(200);
      if (gated_edges > 0 && busy) begin
        fail("busy with only a partial word");
      end
    end
    check_drained("idle");
    for (int n = 0; n < 40; n++) begin
      send_block(sizes[$urandom_range(0, 8)], 1'b1);
      idle($urandom_range(0, 12) == 0 ? 100 : $urandom_range(0, 6));
    end
    check_drained("random");

    // gate that ignores busy
    hostile = 1'b1;
    for (int n = 0; n < 40; n++) begin
      send_block(sizes[$urandom_range(0, 8)], 1'b1);
      idle($urandom_range(0, 30));
    end
    check_drained("hostile gate");
    hostile = 1'b0;

    // reset in mid-traffic, then a block in the first cycle after it
    fork
      send_block(48, 1'b0);
      begin
        idle(9);
        reset_n = 1'b0;
        qtr_reset_n = 1'b0;
      end
    join
    restart();
    send_block(49, 1'b0);
    send_block(47, 1'b0);
    check_drained("after reset");

    $display("samples %0d, words %0d, gated edges %0d of %0d, latency last sample to eq launch max %0d cycles",
             samples_total, words_seen, gated_edges, root_edges, latency_max);
    if (latency_max > 4) begin
      fail("a complete word waited more than four cycles");
    end
    if (errors == 0) begin
      $display("PASS gearbox_tb");
    end else begin
      $display("FAIL gearbox_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL gearbox_tb: watchdog");
    $finish;
  end

endmodule
