`timescale 1ns / 1ps

module mapper_tb;
  import rsmp_pkg::*;

  localparam int MAX_BLOCKS = 256;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk = !clk;

  logic        bin_valid = 1'b0;
  logic        bin_first = 1'b0;
  logic        bin_last = 1'b0;
  logic [4:0]  bin_index = '0;
  logic [27:0] bin_data0 = '0;
  logic [27:0] bin_data1 = '0;
  logic [1:0]  bin_ratio = '0;
  logic [63:0] bin_mask = '0;
  logic [15:0] bin_slope = '0;
  logic [6:0]  bin_stride = '0;
  logic        map_valid;
  logic        map_first;
  logic        map_last;
  logic [4:0]  map_index;
  logic [27:0] map_data0;
  logic [27:0] map_data1;
  logic [1:0]  map_ratio;
  logic [15:0] map_slope;
  logic [6:0]  map_stride;
  logic        busy;

  rsmp_bin_mapper dut (.*);

  logic [127:0] desc [MAX_BLOCKS];
  logic [63:0]  bin_words [MAX_BLOCKS * HALF_POINTS];
  logic [55:0]  expect_word [MAX_BLOCKS * MAX_HALF_INVERSE];
  logic [31:0]  counts [2];

  int blocks;
  int errors = 0;
  int checked = 0;
  int cycle = 0;
  int last_bin_cycle [$];
  int read_block = 0;
  int read_word = 0;
  int expect_base = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (bin_valid && bin_last) last_bin_cycle.push_back(cycle);
  end

  function automatic int half_k(input logic [1:0] ratio);
    return inverse_points(ratio) / 2;
  endfunction

  // checker
  always @(posedge clk) begin
    if (reset_n && map_valid) begin
      automatic logic [127:0] d = desc[read_block];
      automatic int words = half_k(d[33:32]);
      if (map_first != (read_word == 0) || map_last != (read_word == words - 1) || map_index != 5'(read_word)) begin
        $display("BENCH FAIL mapper block %0d word %0d: first %b last %b index %0d", read_block, read_word, map_first, map_last, map_index);
        errors++;
      end
      if (map_first) begin
        automatic int written = last_bin_cycle.pop_front();
        if (cycle != written + 2) begin
          $display("BENCH FAIL mapper block %0d: first map word %0d cycles after the last bin", read_block, cycle - written);
          errors++;
        end
        if (map_ratio != d[33:32] || map_slope != d[63:48] || map_stride != d[46:40]) begin
          $display("BENCH FAIL mapper block %0d: descriptor", read_block);
          errors++;
        end
      end
      if ({map_data1, map_data0} !== expect_word[expect_base + read_word]) begin
        $display("BENCH FAIL mapper block %0d q %0d: got %h expected %h", read_block, read_word, {map_data1, map_data0}, expect_word[expect_base + read_word]);
        errors++;
      end
      checked++;
      if (read_word == words - 1) begin
        read_word = 0;
        read_block++;
        expect_base += words;
      end else begin
        read_word++;
      end
    end
  end

  initial begin
    int position;
    logic [1:0] previous_ratio;

    $readmemh("counts.hex", counts);
    $readmemh("mapper_desc.hex", desc);
    $readmemh("mapper_bins.hex", bin_words);
    $readmemh("mapper_expect.hex", expect_word);
    blocks = counts[0];
    repeat (5) @(posedge clk);
    reset_n <= 1'b1;
    repeat (3) @(posedge clk);
    position = 0;
    previous_ratio = desc[0][33:32];
    for (int b = 0; b < blocks; b++) begin
      automatic logic [1:0] ratio = desc[b][33:32];
      automatic int slot = slot_cycles(ratio);
      automatic int gap = desc[b][31:24];
      if (ratio != previous_ratio) begin
        while (busy) @(posedge clk);
        repeat (3) @(posedge clk);
      end
      previous_ratio = ratio;
      for (int w = 0; w < HALF_POINTS; w++) begin
        bin_valid <= 1'b1;
        bin_first <= (w == 0);
        bin_last <= (w == HALF_POINTS - 1);
        bin_index <= bin_words[position][60:56];
        bin_data0 <= bin_words[position][27:0];
        bin_data1 <= bin_words[position][55:28];
        bin_ratio <= (w == 0) ? ratio : 2'd3;
        bin_mask <= (w == 0) ? desc[b][127:64] : ~desc[b][127:64];
        bin_slope <= (w == 0) ? desc[b][63:48] : 16'hdead;
        bin_stride <= (w == 0) ? desc[b][46:40] : 7'h55;
        position++;
        @(posedge clk);
      end
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_last <= 1'b0;
      repeat (slot - HALF_POINTS + gap * slot) @(posedge clk);
    end
    while (busy) @(posedge clk);
    repeat (5) @(posedge clk);
    if (read_block != blocks) begin
      $display("BENCH FAIL mapper: %0d of %0d blocks read", read_block, blocks);
      errors++;
    end
    $display("mapper N=%0d: %0d blocks, %0d words checked, %0d errors", BLOCK_POINTS, blocks, checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL mapper watchdog");
    $finish;
  end

endmodule
