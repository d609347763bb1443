module tb_fft;
  import rsmp_pkg::*;

  logic clk = 1'b0;
  logic reset_n;
  logic frame_valid;
  logic frame_first;
  logic frame_last;
  logic [4:0] frame_index;
  logic [39:0] frame_data;
  logic [1:0] frame_ratio;
  logic [63:0] frame_mask;
  logic [15:0] frame_slope;
  logic [6:0] frame_stride;
  logic bin_valid;
  logic bin_first;
  logic bin_last;
  logic [4:0] bin_index;
  logic [27:0] bin_data0;
  logic [27:0] bin_data1;
  logic [1:0] bin_ratio;
  logic [63:0] bin_mask;
  logic [15:0] bin_slope;
  logic [6:0] bin_stride;
  logic busy;

  always #1 clk = ~clk;

  rsmp_fft dut (.*);

  string folder;
  int stimulus;
  int expected;
  int limits;
  int cycle = 0;
  int errors = 0;
  int words = 0;
  int blocks_in = 0;
  int blocks_out = 0;
  int worst = 0;
  int busy_errors = 0;
  int start_cycle [int];
  int worst_by_limit [int];

  initial begin
    logic [63:0] f [9];
    if (!$value$plusargs("folder=%s", folder))
      folder = ".";
    stimulus = $fopen({folder, "/stimulus.txt"}, "r");
    expected = $fopen({folder, "/expected.txt"}, "r");
    limits = $fopen({folder, "/limits.txt"}, "r");
    if (stimulus == 0 || expected == 0 || limits == 0) begin
      $display("FAIL cannot open vectors in %s", folder);
      $finish;
    end
    reset_n = 1'b0;
    {frame_valid, frame_first, frame_last, frame_index, frame_data} = '0;
    {frame_ratio, frame_mask, frame_slope, frame_stride} = '0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    while ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8]) == 9) begin
      @(negedge clk);
      frame_valid = f[0][0];
      frame_first = f[1][0];
      frame_last = f[2][0];
      frame_index = f[3][4:0];
      frame_data = f[4][39:0];
      frame_ratio = f[5][1:0];
      frame_mask = f[6];
      frame_slope = f[7][15:0];
      frame_stride = f[8][6:0];
    end
    @(negedge clk);
    frame_valid = 1'b0;
    repeat (4) @(negedge clk);
    if ($fscanf(expected, "%h", f[0]) == 1) begin
      $display("FAIL expected words left over after %0d", words);
      errors++;
    end
    if (busy) begin
      $display("FAIL busy high after drain");
      errors++;
    end
    if (blocks_out != blocks_in) begin
      $display("FAIL %0d blocks in, %0d out", blocks_in, blocks_out);
      errors++;
    end
    $display("words %0d blocks %0d worst_latency %0d busy_errors %0d", words, blocks_out, worst, busy_errors);
    foreach (worst_by_limit[limit])
      $display("latency limit %0d worst %0d", limit, worst_by_limit[limit]);
    if (errors == 0 && busy_errors == 0)
      $display("PASS rsmp_fft N=%0d", BLOCK_POINTS);
    else
      $display("FAIL rsmp_fft N=%0d errors %0d", BLOCK_POINTS, errors + busy_errors);
    $finish;
  end

  always @(posedge clk) begin
    logic [63:0] e [9];
    int limit;
    int latency;
    cycle <= cycle + 1;
    if (reset_n && (blocks_in != blocks_out) && !busy)
      busy_errors++;
    if (reset_n && frame_valid && frame_first) begin
      start_cycle[blocks_in] = cycle;
      blocks_in++;
    end
    if (reset_n && bin_valid) begin
      if ($fscanf(expected, "%h %h %h %h %h %h %h %h %h", e[0], e[1], e[2], e[3], e[4], e[5], e[6], e[7], e[8]) != 9) begin
        $display("FAIL unexpected output word at cycle %0d", cycle);
        errors++;
      end else begin
        if (bin_first != e[0][0] || bin_last != e[1][0] || bin_index != e[2][4:0]
            || bin_data0 != e[3][27:0] || bin_data1 != e[4][27:0]
            || bin_ratio != e[5][1:0] || bin_mask != e[6] || bin_slope != e[7][15:0] || bin_stride != e[8][6:0]) begin
          errors++;
          if (errors < 20)
            $display("mismatch word %0d cycle %0d: got %b %b %h %h %h %h want %b %b %h %h %h %h", words, cycle,
                     bin_first, bin_last, bin_index, bin_data0, bin_data1, bin_ratio,
                     e[0][0], e[1][0], e[2][4:0], e[3][27:0], e[4][27:0], e[5][1:0]);
        end
      end
      words++;
      if (bin_last) begin
        latency = cycle - start_cycle[blocks_out];
        if ($fscanf(limits, "%d", limit) != 1)
          limit = 0;
        if (latency > worst)
          worst = latency;
        if (!worst_by_limit.exists(limit) || latency > worst_by_limit[limit])
          worst_by_limit[limit] = latency;
        if (latency > limit) begin
          $display("FAIL block %0d latency %0d over %0d", blocks_out, latency, limit);
          errors++;
        end
        blocks_out++;
      end
    end
  end

endmodule
