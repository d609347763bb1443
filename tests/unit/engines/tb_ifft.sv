module tb_ifft;
  import rsmp_pkg::*;

  logic clk = 1'b0;
  logic reset_n;
  logic rot_valid;
  logic rot_first;
  logic rot_last;
  logic [4:0] rot_index;
  logic [27:0] rot_data0;
  logic [27:0] rot_data1;
  logic [1:0] rot_ratio;
  logic [2:0] rot_carry;
  logic inv_valid;
  logic inv_first;
  logic inv_last;
  logic [4:0] inv_index;
  logic [31:0] inv_data0;
  logic [31:0] inv_data1;
  logic [1:0] inv_ratio;
  logic [2:0] inv_carry;
  logic busy;

  always #1 clk = ~clk;

  rsmp_ifft dut (.*);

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
    {rot_valid, rot_first, rot_last, rot_index, rot_data0, rot_data1, rot_ratio, rot_carry} = '0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    while ($fscanf(stimulus, "%h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7]) == 8) begin
      @(negedge clk);
      rot_valid = f[0][0];
      rot_first = f[1][0];
      rot_last = f[2][0];
      rot_index = f[3][4:0];
      rot_data0 = f[4][27:0];
      rot_data1 = f[5][27:0];
      rot_ratio = f[6][1:0];
      rot_carry = f[7][2:0];
    end
    @(negedge clk);
    rot_valid = 1'b0;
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
      $display("PASS rsmp_ifft N=%0d", BLOCK_POINTS);
    else
      $display("FAIL rsmp_ifft N=%0d errors %0d", BLOCK_POINTS, errors + busy_errors);
    $finish;
  end

  always @(posedge clk) begin
    logic [63:0] e [7];
    int limit;
    int latency;
    cycle <= cycle + 1;
    if (reset_n && (blocks_in != blocks_out) && !busy)
      busy_errors++;
    if (reset_n && rot_valid && rot_first) begin
      start_cycle[blocks_in] = cycle;
      blocks_in++;
    end
    if (reset_n && inv_valid) begin
      if ($fscanf(expected, "%h %h %h %h %h %h %h", e[0], e[1], e[2], e[3], e[4], e[5], e[6]) != 7) begin
        $display("FAIL unexpected output word at cycle %0d", cycle);
        errors++;
      end else begin
        if (inv_first != e[0][0] || inv_last != e[1][0] || inv_index != e[2][4:0]
            || inv_data0 != e[3][31:0] || inv_data1 != e[4][31:0]
            || inv_ratio != e[5][1:0] || inv_carry != e[6][2:0]) begin
          errors++;
          if (errors < 20)
            $display("mismatch word %0d cycle %0d: got %b %b %h %h %h %h %h want %b %b %h %h %h %h %h", words, cycle,
                     inv_first, inv_last, inv_index, inv_data0, inv_data1, inv_ratio, inv_carry,
                     e[0][0], e[1][0], e[2][4:0], e[3][31:0], e[4][31:0], e[5][1:0], e[6][2:0]);
        end
      end
      words++;
      if (inv_last) begin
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
