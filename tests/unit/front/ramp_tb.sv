`timescale 1ns / 1ps

module ramp_tb;
  import rsmp_pkg::*;

  localparam int MAX_BLOCKS = 256;
  localparam int RAMP_DELAY = 7;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk = !clk;

  logic        map_valid = 1'b0;
  logic        map_first = 1'b0;
  logic        map_last = 1'b0;
  logic [4:0]  map_index = '0;
  logic [27:0] map_data0 = '0;
  logic [27:0] map_data1 = '0;
  logic [1:0]  map_ratio = '0;
  logic [15:0] map_slope = '0;
  logic [6:0]  map_stride = '0;
  logic [23:0] return_sum = '0;
  logic        phase_clipped;
  logic        rot_valid;
  logic        rot_first;
  logic        rot_last;
  logic [4:0]  rot_index;
  logic [27:0] rot_data0;
  logic [27:0] rot_data1;
  logic [1:0]  rot_ratio;
  logic [2:0]  rot_carry;
  logic        busy;

  rsmp_ramp dut (.*);

  logic [127:0] desc [MAX_BLOCKS];
  logic [55:0]  inputs [MAX_BLOCKS * MAX_HALF_INVERSE];
  logic [55:0]  expect_word [MAX_BLOCKS * MAX_HALF_INVERSE];
  logic [31:0]  counts [2];

  int blocks;
  int errors = 0;
  int checked = 0;
  int cycle = 0;
  int first_cycle [$];
  int out_block = 0;
  int out_word = 0;
  int expect_base = 0;
  int clipped_seen = 0;
  int clipped_expected = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (map_valid && map_first) first_cycle.push_back(cycle);
    if (phase_clipped) clipped_seen++;
  end

  always @(posedge clk) begin
    if (reset_n && rot_valid) begin
      automatic logic [127:0] d = desc[out_block];
      automatic int words = inverse_points(d[65:64]) / 2;
      if (rot_first != (out_word == 0) || rot_last != (out_word == words - 1) || rot_index != 5'(out_word)) begin
        $display("BENCH FAIL ramp block %0d word %0d: first %b last %b index %0d", out_block, out_word, rot_first, rot_last, rot_index);
        errors++;
      end
      if (rot_first) begin
        automatic int taken = first_cycle.pop_front();
        if (cycle != taken + RAMP_DELAY) begin
          $display("BENCH FAIL ramp block %0d: delay %0d", out_block, cycle - taken);
          errors++;
        end
        if (rot_ratio != d[65:64] || rot_carry != d[58:56]) begin
          $display("BENCH FAIL ramp block %0d: ratio %0d carry %0d, expected %0d %0d", out_block, rot_ratio, $signed(rot_carry), d[65:64], $signed(d[58:56]));
          errors++;
        end
        if (dut.tau != d[47:32]) begin
          $display("BENCH FAIL ramp block %0d: tau %h expected %h", out_block, dut.tau, d[47:32]);
          errors++;
        end
      end
      if ({rot_data1, rot_data0} !== expect_word[expect_base + out_word]) begin
        $display("BENCH FAIL ramp block %0d q %0d: got %h expected %h", out_block, out_word, {rot_data1, rot_data0}, expect_word[expect_base + out_word]);
        errors++;
      end
      checked++;
      if (out_word == words - 1) begin
        out_word = 0;
        out_block++;
        expect_base += words;
      end else begin
        out_word++;
      end
    end
  end

  initial begin
    int position;
    logic [1:0] previous_ratio;

    $readmemh("counts.hex", counts);
    $readmemh("ramp_desc.hex", desc);
    $readmemh("ramp_in.hex", inputs);
    $readmemh("ramp_expect.hex", expect_word);
    blocks = counts[1];
    repeat (5) @(posedge clk);
    reset_n <= 1'b1;
    repeat (3) @(posedge clk);
    position = 0;
    previous_ratio = desc[0][65:64];
    for (int b = 0; b < blocks; b++) begin
      automatic logic [1:0] ratio = desc[b][65:64];
      automatic int words = inverse_points(ratio) / 2;
      automatic int slot = slot_cycles(ratio);
      automatic int gap = desc[b][127:120];
      clipped_expected += desc[b][48];
      if (ratio != previous_ratio) begin
        while (busy) @(posedge clk);
      end
      previous_ratio = ratio;
      for (int w = 0; w < words; w++) begin
        map_valid <= 1'b1;
        map_first <= (w == 0);
        map_last <= (w == words - 1);
        map_index <= 5'(w);
        {map_data1, map_data0} <= inputs[position];
        map_ratio <= (w == 0) ? ratio : 2'(~ratio);
        map_slope <= (w == 0) ? desc[b][95:80] : 16'($urandom);
        map_stride <= (w == 0) ? desc[b][78:72] : 7'($urandom);
        // the sum is read only with the first bin
        return_sum <= (w == 0) ? desc[b][119:96] : 24'($urandom);
        position++;
        @(posedge clk);
      end
      map_valid <= 1'b0;
      map_first <= 1'b0;
      map_last <= 1'b0;
      return_sum <= 24'($urandom);
      repeat (slot - words + gap * slot) @(posedge clk);
    end
    while (busy) @(posedge clk);
    repeat (5) @(posedge clk);
    if (out_block != blocks) begin
      $display("BENCH FAIL ramp: %0d of %0d blocks out", out_block, blocks);
      errors++;
    end
    if (clipped_seen != clipped_expected) begin
      $display("BENCH FAIL ramp: %0d clip pulses, expected %0d", clipped_seen, clipped_expected);
      errors++;
    end
    $display("ramp N=%0d: %0d blocks, %0d words checked, %0d clipped, %0d errors", BLOCK_POINTS, blocks, checked, clipped_seen, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL ramp watchdog");
    $finish;
  end

endmodule
