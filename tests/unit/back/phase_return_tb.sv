`timescale 1ns / 1ps

// timing-phase return: sum, saturation, hand-off at return_take, reset
module phase_return_tb;

  logic        clk_root = 1'b0;
  logic        clk_qtr = 1'b0;
  logic [1:0]  div_count = 2'd0;
  logic        qtr_reset_n = 1'b0;
  logic [15:0] tph_phase = '0;
  logic        tph_valid = 1'b0;
  logic        return_take = 1'b0;
  logic [23:0] return_sum;

  rsmp_phase_return dut (
    .clk_qtr     (clk_qtr),
    .qtr_reset_n (qtr_reset_n),
    .tph_phase   (tph_phase),
    .tph_valid   (tph_valid),
    .return_take (return_take),
    .return_sum  (return_sum)
  );

  initial begin
    forever begin
      #0.5;
      clk_root = 1'b1;
      if (div_count == 2'd3) begin
        clk_qtr = 1'b1;
      end
      #0.5;
      div_count = div_count + 2'd1;
      clk_root = 1'b0;
      clk_qtr = 1'b0;
    end
  end

  int errors = 0;
  int edges = 0;
  int hand_offs = 0;
  int saturated = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at qtr edge %0d: %s", edges, message);
    end
  endtask

  // reference, updated at every clk_qtr edge from the values sampled there
  int model_sum = 0;
  int model_return = 0;

  function automatic int saturate(input int value);
    if (value > 8388607) begin
      return 8388607;
    end
    if (value < -8388608) begin
      return -8388608;
    end
    return value;
  endfunction

  always @(posedge clk_qtr) begin
    int total;
    if (!qtr_reset_n) begin
      model_sum = 0;
      model_return = 0;
    end else begin
      total = saturate(model_sum + (tph_valid ? int'($signed(tph_phase)) : 0));
      if (total == 8388607 || total == -8388608) begin
        saturated++;
      end
      if (return_take) begin
        model_return = total;
        model_sum = 0;
        hand_offs++;
      end else begin
        model_sum = total;
      end
    end
    edges++;
  end

  always @(negedge clk_root) begin
    if (edges > 0 && $signed(return_sum) != model_return) begin
      fail($sformatf("return_sum %0d, expected %0d", $signed(return_sum), model_return));
    end
  end

  // returns change at clk_qtr edges; return_take is high in the root cycle ending at a chosen edge
  int take_every = 5;
  int phase_mode = 0;

  always @(posedge clk_qtr) begin
    #0.2;
    tph_valid = $urandom_range(0, 3) != 0;
    case (phase_mode)
      0: tph_phase = 16'($urandom());
      1: tph_phase = 16'sd32767;
      default: tph_phase = -16'sd32768;
    endcase
  end

  always @(negedge clk_root) begin
    return_take = (div_count == 2'd3) && ($urandom_range(1, take_every) == 1);
  end

  initial begin
    repeat (40) @(posedge clk_root);
    #0.2;
    qtr_reset_n = 1'b1;
    repeat (400) @(posedge clk_qtr);

    // long sums into both limits, then back
    take_every = 100000;
    phase_mode = 1;
    repeat (500) @(posedge clk_qtr);
    take_every = 1;
    repeat (3) @(posedge clk_qtr);
    take_every = 100000;
    repeat (400) @(posedge clk_qtr);
    phase_mode = 2;
    repeat (900) @(posedge clk_qtr);
    take_every = 1;
    repeat (3) @(posedge clk_qtr);
    phase_mode = 0;
    take_every = 3;
    repeat (200) @(posedge clk_qtr);

    // reset in mid-sum with returns arriving
    take_every = 100000;
    repeat (20) @(posedge clk_qtr);
    #0.3;
    qtr_reset_n = 1'b0;
    repeat (8) @(posedge clk_qtr);
    #0.3;
    if (return_sum != 24'd0) begin
      fail("return_sum not cleared in reset");
    end
    qtr_reset_n = 1'b1;
    take_every = 1;
    repeat (2) @(posedge clk_qtr);
    take_every = 4;
    repeat (200) @(posedge clk_qtr);

    $display("qtr edges %0d, hand-offs %0d, saturated edges %0d", edges, hand_offs, saturated);
    if (saturated < 100) begin
      fail("saturation not reached");
    end
    if (errors == 0) begin
      $display("PASS phase_return_tb");
    end else begin
      $display("FAIL phase_return_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL phase_return_tb: watchdog");
    $finish;
  end

endmodule
