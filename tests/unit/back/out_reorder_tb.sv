`timescale 1ns / 1ps

// output reorder and gearbox together: kept window, rounding, read phase and packing
module out_reorder_tb;
  import rsmp_pkg::*;

  logic         clk = 1'b0;
  logic         clk_qtr = 1'b0;
  logic [1:0]   div_count = 2'd0;
  int           cycle = 0;
  logic         reset_n = 1'b0;
  logic         qtr_reset_n = 1'b0;

  logic         inv_valid = 1'b0;
  logic         inv_first = 1'b0;
  logic         inv_last = 1'b0;
  logic [4:0]   inv_index = '0;
  logic [31:0]  inv_data0 = '0;
  logic [31:0]  inv_data1 = '0;
  logic [1:0]   inv_ratio = '0;
  logic [2:0]   inv_carry = '0;

  logic         kept_valid;
  logic         kept_count;
  logic [39:0]  kept_data;
  logic         reorder_busy;
  logic [159:0] eq_data;
  logic         eq_valid;
  logic         gearbox_busy;

  rsmp_out_reorder dut_reorder (
    .clk        (clk),
    .reset_n    (reset_n),
    .inv_valid  (inv_valid),
    .inv_first  (inv_first),
    .inv_last   (inv_last),
    .inv_index  (inv_index),
    .inv_data0  (inv_data0),
    .inv_data1  (inv_data1),
    .inv_ratio  (inv_ratio),
    .inv_carry  (inv_carry),
    .div_count  (div_count),
    .kept_valid (kept_valid),
    .kept_count (kept_count),
    .kept_data  (kept_data),
    .busy       (reorder_busy)
  );

  rsmp_gearbox dut_gearbox (
    .clk          (clk),
    .reset_n      (reset_n),
    .clk_qtr      (clk_qtr),
    .qtr_reset_n  (qtr_reset_n),
    .div_terminal (div_count == 2'd3),
    .kept_valid   (kept_valid),
    .kept_count   (kept_count),
    .kept_data    (kept_data),
    .eq_data      (eq_data),
    .eq_valid     (eq_valid),
    .busy         (gearbox_busy)
  );

  // root clock with clk_qtr at the terminal count; counters change at the falling edge
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      if (div_count == 2'd3) begin
        clk_qtr = 1'b1;
      end
      #0.5;
      div_count = div_count + 2'd1;
      cycle = cycle + 1;
      clk = 1'b0;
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

  // reference rounding
  function automatic logic [9:0] round_ref(input int value);
    int rounded;
    rounded = (value + 2) >>> 2;
    if (rounded > 511) begin
      rounded = 511;
    end
    if (rounded < -512) begin
      rounded = -512;
    end
    return 10'(rounded);
  endfunction

  function automatic int random_output();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 5) begin
      return $urandom_range(0, 4200) - 2100;
    end
    if (pick < 6) begin
      return $signed(16'($urandom()));
    end
    if (pick < 7) begin
      return ($urandom_range(0, 1) == 1) ? 32767 : -32768;
    end
    return $urandom_range(0, 400) - 200;
  endfunction

  // expected streams
  logic [19:0] kept_expected [$];
  logic        kept_single_expected [$];
  logic [19:0] eq_expected [$];
  int          eq_sample_cycle [$];
  int          block_last_cycle [$];
  int          block_first_kept [$];
  int          kept_total = 0;

  task automatic drive_idle();
    inv_valid = 1'b0;
    inv_first = 1'b0;
    inv_last = 1'b0;
  endtask

  // one block of the inverse engine, K/2 words from cycle start, index order permuted like the engine
  task automatic send_block(input logic [1:0] ratio, input int carry, input int start, input bit gap);
    int points;
    int half;
    int first;
    int stop;
    int out_i [64];
    int out_q [64];
    int j;
    points = inverse_points(ratio);
    half = points / 2;
    first = kept_start(ratio) - carry;
    stop = points - kept_start(ratio);
    for (int m = 0; m < points; m++) begin
      out_i[m] = random_output();
      out_q[m] = random_output();
    end
    while (cycle < start) begin
      @(negedge clk);
    end
    for (int m = first; m < stop; m++) begin
      kept_expected.push_back({round_ref(out_q[m]), round_ref(out_i[m])});
      kept_single_expected.push_back((m == first) && (first % 2 == 1));
      kept_total++;
    end
    for (int step = 0; step < half; step++) begin
      j = (5 * step + 3) % half;
      inv_valid = 1'b1;
      inv_first = (step == 0);
      inv_last = (step == half - 1);
      inv_index = 5'(j);
      inv_data0 = {16'(out_q[2 * j]), 16'(out_i[2 * j])};
      inv_data1 = {16'(out_q[2 * j + 1]), 16'(out_i[2 * j + 1])};
      inv_ratio = (step == 0) ? ratio : 2'(~ratio);
      inv_carry = (step == 0) ? 3'(carry) : 3'(~carry);
      if (step == half - 1) begin
        block_last_cycle.push_back(cycle);
      end
      @(negedge clk);
      if (gap && step == half - 4) begin
        drive_idle();
        repeat (2) @(negedge clk);
      end
    end
    drive_idle();
  endtask

  // kept stream check
  int kept_seen = 0;
  bit expect_first = 1'b1;

  always @(posedge clk) begin
    if (reset_n && kept_valid) begin
      for (int s = 0; s < (kept_count ? 2 : 1); s++) begin
        if (kept_expected.size() == 0) begin
          fail("kept sample with none expected");
        end else begin
          if (kept_single_expected[0] != (kept_count == 1'b0)) begin
            fail($sformatf("kept_count %0d where a %s word was expected", kept_count,
                           kept_single_expected[0] ? "single" : "pair"));
          end
          if (kept_data[20 * s +: 20] !== kept_expected[0]) begin
            fail($sformatf("kept sample %0d: got %h, expected %h", kept_seen, kept_data[20 * s +: 20],
                           kept_expected[0]));
          end
          eq_expected.push_back(kept_expected[0]);
          eq_sample_cycle.push_back(cycle);
          void'(kept_expected.pop_front());
          void'(kept_single_expected.pop_front());
          kept_seen++;
        end
      end
    end
  end

  // busy must cover every sample from the cycle after its block's first word

  always @(posedge clk) begin
    if (reset_n && (kept_expected.size() > 0) && !reorder_busy && !inv_valid) begin
      fail("reorder busy low while it holds samples");
    end
  end

  // a complete word must keep the gearbox busy until the clk_qtr side takes it
  always @(negedge clk) begin
    if (qtr_reset_n && reset_n && (eq_expected.size() - (eq_valid ? 8 : 0) >= 8) && !gearbox_busy) begin
      fail("gearbox busy low while a word waits");
    end
  end

  // packed words
  int words_seen = 0;
  int gearbox_latency_max = 0;
  int gearbox_latency_min = 1000;

  always @(posedge clk_qtr) begin
    if (qtr_reset_n && eq_valid) begin
      for (int s = 0; s < 8; s++) begin
        if (eq_expected.size() == 0) begin
          fail("eq word with no sample expected");
        end else begin
          if (eq_data[20 * s +: 20] !== eq_expected[0]) begin
            fail($sformatf("eq word %0d sample %0d: got %h, expected %h", words_seen, s,
                           eq_data[20 * s +: 20], eq_expected[0]));
          end
          if (s == 7) begin
            if (cycle - 4 - eq_sample_cycle[0] > gearbox_latency_max) begin
              gearbox_latency_max = cycle - 4 - eq_sample_cycle[0];
            end
            if (cycle - 4 - eq_sample_cycle[0] < gearbox_latency_min) begin
              gearbox_latency_min = cycle - 4 - eq_sample_cycle[0];
            end
          end
          void'(eq_expected.pop_front());
          void'(eq_sample_cycle.pop_front());
        end
      end
      words_seen++;
    end
  end

  // first kept word of each block, against the last write of that block
  bit in_block = 1'b0;
  int wait_cycles [$];
  int kept_phase [$];

  always @(posedge clk) begin
    if (reset_n && kept_valid && !in_block) begin
      in_block = 1'b1;
      block_first_kept.push_back(cycle);
    end
    if (reset_n && !kept_valid) begin
      in_block = 1'b0;
    end
  end

  task automatic drain();
    int guard;
    guard = 0;
    while ((reorder_busy || gearbox_busy || kept_expected.size() > 0) && guard < 400) begin
      @(negedge clk);
      guard++;
    end
    repeat (8) @(negedge clk);
    if (reorder_busy || gearbox_busy) begin
      fail("busy stays high after the blocks drained");
    end
  endtask

  // checks the read start of the blocks sent since the last call
  task automatic check_read_phase(input logic [1:0] ratio, input int offset);
    int wait_count;
    int phase;
    int first_phase;
    bit aligned;
    aligned = (slot_cycles(ratio) % 4) != 0;
    first_phase = -1;
    if (block_last_cycle.size() != block_first_kept.size()) begin
      fail($sformatf("%0d blocks written, %0d read", block_last_cycle.size(), block_first_kept.size()));
    end
    while (block_last_cycle.size() > 0 && block_first_kept.size() > 0) begin
      wait_count = block_first_kept[0] - block_last_cycle[0] - 4;
      phase = block_first_kept[0] % 4;
      if (!aligned && wait_count != 0) begin
        fail($sformatf("ratio %0d offset %0d: read waited %0d cycles", ratio, offset, wait_count));
      end
      if (aligned) begin
        if (wait_count != 0 && wait_count != 2) begin
          fail($sformatf("ratio %0d offset %0d: read waited %0d cycles", ratio, offset, wait_count));
        end
        if (first_phase < 0) begin
          first_phase = phase;
        end
        if (phase != first_phase || (phase != 2 && phase != 3)) begin
          fail($sformatf("ratio %0d offset %0d: first kept word at phase %0d", ratio, offset, phase));
        end
      end
      void'(block_last_cycle.pop_front());
      void'(block_first_kept.pop_front());
    end
  endtask

  // blocks of one ratio in consecutive and skipped slots, every carry
  task automatic run_ratio(input logic [1:0] ratio, input int offset);
    int slot;
    int start;
    int carries [14];
    slot = slot_cycles(ratio);
    start = ((cycle + 8) / 4) * 4;
    for (int n = 0; n < 7; n++) begin
      carries[n] = n - 3;
      carries[n + 7] = $urandom_range(0, 6) - 3;
    end
    for (int n = 0; n < 14; n++) begin
      if (n == 9 || n == 12) begin
        start += slot * $urandom_range(1, 3);
      end
      send_block(ratio, carries[n], start + offset, n == 8 || n == 11);
      start += slot;
    end
    drain();
    check_read_phase(ratio, offset);
  endtask

  initial begin
    $display("BLOCK_POINTS %0d", BLOCK_POINTS);
    drive_idle();
    repeat (12) @(negedge clk);
    reset_n = 1'b1;
    qtr_reset_n = 1'b1;
    repeat (10) @(negedge clk);

    for (int ratio = 0; ratio < 3; ratio++) begin
      for (int offset = 5; offset < 9; offset++) begin
        run_ratio(2'(ratio), offset);
      end
    end

    // reset in the middle of a block, then traffic again
    fork
      send_block(RATIO_4_3, 1, ((cycle + 8) / 4) * 4, 1'b0);
      begin
        repeat (30) @(negedge clk);
        reset_n = 1'b0;
        qtr_reset_n = 1'b0;
      end
    join
    repeat (12) @(negedge clk);
    if (kept_valid || eq_valid || reorder_busy || gearbox_busy) begin
      fail("outputs active during reset");
    end
    kept_expected.delete();
    kept_single_expected.delete();
    eq_expected.delete();
    eq_sample_cycle.delete();
    block_last_cycle.delete();
    block_first_kept.delete();
    reset_n = 1'b1;
    qtr_reset_n = 1'b1;
    repeat (4) @(negedge clk);
    run_ratio(RATIO_1, 6);
    run_ratio(RATIO_4_3, 7);

    repeat (20) @(negedge clk);
    if (eq_expected.size() >= 8) begin
      fail($sformatf("%0d samples left in the gearbox", eq_expected.size()));
    end
    $display("kept samples %0d, words %0d, left %0d", kept_seen, words_seen, eq_expected.size());
    $display("gearbox latency, last sample of a word to eq launch: %0d to %0d cycles", gearbox_latency_min,
             gearbox_latency_max);
    if (errors == 0) begin
      $display("PASS out_reorder_tb");
    end else begin
      $display("FAIL out_reorder_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL out_reorder_tb: watchdog");
    $finish;
  end

endmodule
