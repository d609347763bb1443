`timescale 1ns / 1ps

module chain_tb;
  import rsmp_pkg::*;

  localparam int RAMP_DELAY = 7;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic [1:0] div_count = 2'd0;

  always #0.5 clk = !clk;
  always @(posedge clk) div_count <= div_count + 2'd1;

  logic        smp_valid = 1'b0;
  logic [39:0] smp_data = '0;
  logic        smp_ready;
  logic        cfg_pending = 1'b0;
  logic [1:0]  cfg_ratio = RATIO_4_3;
  logic        cfg_take;
  logic [1:0]  applied_ratio;
  logic        core_request;
  logic        return_take;
  logic        block_dropped;
  logic        framer_busy;
  logic        frame_valid, frame_first, frame_last;
  logic [4:0]  frame_index;
  logic [39:0] frame_data;
  logic [1:0]  frame_ratio;
  logic [63:0] frame_mask;
  logic [15:0] frame_slope;
  logic [6:0]  frame_stride;
  logic        bin_valid, bin_first, bin_last;
  logic [4:0]  bin_index;
  logic [27:0] bin_data0, bin_data1;
  logic [1:0]  bin_ratio;
  logic [63:0] bin_mask;
  logic [15:0] bin_slope;
  logic [6:0]  bin_stride;
  logic        fft_busy;
  logic        map_valid, map_first, map_last;
  logic [4:0]  map_index;
  logic [27:0] map_data0, map_data1;
  logic [1:0]  map_ratio;
  logic [15:0] map_slope;
  logic [6:0]  map_stride;
  logic        mapper_busy;
  logic        phase_clipped;
  logic        rot_valid, rot_first, rot_last;
  logic [4:0]  rot_index;
  logic [27:0] rot_data0, rot_data1;
  logic [1:0]  rot_ratio;
  logic [2:0]  rot_carry;
  logic        ramp_busy;

  rsmp_framer u_framer (
    .clk_root(clk), .root_reset_n(reset_n), .root_ready_allow(reset_n), .div_terminal(div_count == 2'd3),
    .smp_data, .smp_valid, .smp_ready, .cfg_pending, .cfg_ratio, .cfg_mask('1), .cfg_slope(16'd0), .cfg_stride(7'd1),
    .cfg_take, .applied_ratio, .pipe_busy(fft_busy || mapper_busy || ramp_busy), .core_request, .return_take,
    .block_dropped, .frame_valid, .frame_first, .frame_last, .frame_index, .frame_data, .frame_ratio, .frame_mask,
    .frame_slope, .frame_stride, .busy(framer_busy)
  );

  rsmp_fft u_fft (
    .clk, .reset_n, .frame_valid, .frame_first, .frame_last, .frame_index, .frame_data, .frame_ratio, .frame_mask,
    .frame_slope, .frame_stride, .bin_valid, .bin_first, .bin_last, .bin_index, .bin_data0, .bin_data1, .bin_ratio,
    .bin_mask, .bin_slope, .bin_stride, .busy(fft_busy)
  );

  rsmp_bin_mapper u_bin_mapper (
    .clk, .reset_n, .bin_valid, .bin_first, .bin_last, .bin_index, .bin_data0, .bin_data1, .bin_ratio, .bin_mask,
    .bin_slope, .bin_stride, .map_valid, .map_first, .map_last, .map_index, .map_data0, .map_data1, .map_ratio,
    .map_slope, .map_stride, .busy(mapper_busy)
  );

  rsmp_ramp u_ramp (
    .clk, .reset_n, .map_valid, .map_first, .map_last, .map_index, .map_data0, .map_data1, .map_ratio, .map_slope,
    .map_stride, .return_sum(24'd0), .phase_clipped, .rot_valid, .rot_first, .rot_last, .rot_index, .rot_data0,
    .rot_data1, .rot_ratio, .rot_carry, .busy(ramp_busy)
  );

  int cycle = 0;
  int position = -1;
  int errors = 0;
  int blocks = 0;
  int frame_slots [$];
  int map_slots [$];
  int rot_slots [$];
  int last_bin = -1;
  int ratio_blocks [3] = '{0, 0, 0};
  int rot_offset [3] = '{-1, -1, -1};
  int map_offset = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL chain cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(negedge clk) begin
    automatic bit first = smp_ready && (position == -1 || position == HALF_POINTS - 1);

    position = first ? 0 : (position >= 0 && position < HALF_POINTS - 1) ? position + 1 : -1;
    smp_valid = (position >= 0) && (first || smp_valid);
    smp_data = {$urandom, $urandom};
  end

  // cycle offsets of every block from its slot start S
  always @(posedge clk) begin
    if (smp_valid && smp_ready && position == HALF_POINTS - 1) begin
      frame_slots.push_back(cycle + 1);
      map_slots.push_back(cycle + 1);
      rot_slots.push_back(cycle + 1);
    end
    if (frame_valid && frame_first && cycle != frame_slots.pop_front() + 2) fail("first frame word not at S+2");
    if (bin_valid && bin_last) last_bin = cycle;
    if (map_valid && map_first) begin
      automatic int slot = map_slots.pop_front();
      if (cycle != last_bin + 2) fail("first map word not two cycles after the last bin");
      map_offset = cycle - slot;
      // the ramp registers the first bin, and with it the returns sum, at the edge that ends this cycle
      if (cycle + 1 < slot + RETURN_OFFSET + 2) fail($sformatf("first bin taken at S+%0d", cycle + 1 - slot));
    end
    if (rot_valid && rot_first) begin
      automatic int slot = rot_slots.pop_front();
      if (rot_offset[rot_ratio] >= 0 && rot_offset[rot_ratio] != cycle - slot) fail("first rotated bin offset changed");
      rot_offset[rot_ratio] = cycle - slot;
      ratio_blocks[rot_ratio]++;
      blocks++;
    end
    cycle++;
  end

  task automatic apply_ratio(input logic [1:0] ratio);
    @(negedge clk);
    wait (div_count == 2'd0 || div_count == 2'd2);
    cfg_ratio = ratio;
    cfg_pending = 1'b1;
    @(posedge clk);
    while (!cfg_take) @(posedge clk);
    @(negedge clk);
    cfg_pending = 1'b0;
  endtask

  initial begin
    repeat (10) @(posedge clk);
    reset_n <= 1'b1;
    repeat (300) @(posedge clk);
    apply_ratio(RATIO_1);
    repeat (300) @(posedge clk);
    apply_ratio(RATIO_2_3);
    repeat (300) @(posedge clk);
    apply_ratio(RATIO_4_3);
    repeat (300) @(posedge clk);
    if (ratio_blocks[0] < 5 || ratio_blocks[1] < 5 || ratio_blocks[2] < 5) fail("too few blocks at some ratio");
    $display("chain N=%0d: %0d blocks, first map word at S+%0d, first rotated bin at S+%0d, %0d errors", BLOCK_POINTS, blocks, map_offset, rot_offset[0], errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
