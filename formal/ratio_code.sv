module ratio_code_frame #(
  parameter int RESET_QTR_EDGES = 8,
  parameter int AXI_RESET_QTR_EDGES = 4
) (
  input logic         clk_core,
  input logic         rst_n,
  input logic         div_sync,
  input logic [39:0]  smp_data,
  input logic         smp_valid,
  input logic [15:0]  tph_phase,
  input logic         tph_valid,
  input logic         s_axi_aresetn,
  input logic [7:0]   s_axi_awaddr,
  input logic         s_axi_awvalid,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_wvalid,
  input logic         s_axi_bready,
  input logic [7:0]   s_axi_araddr,
  input logic         s_axi_arvalid,
  input logic         s_axi_rready,
  input logic         scan_clk,
  input logic         scan_mode,
  input logic         scan_en,
  input logic [7:0]   scan_in
);

  import rsmp_pkg::*;

  rsmp dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .div_sync(div_sync),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(),
    .eq_data(),
    .eq_valid(),
    .tph_phase(tph_phase),
    .tph_valid(tph_valid),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(s_axi_rready),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out()
  );

  // values of the previous solver step
  logic       first;
  logic       clk_before;
  logic       rst_before;
  logic       axi_rst_before;
  logic       qtr_before;
  logic       released;
  logic [3:0] held_qtr_edges;
  logic [3:0] low_qtr_edges;
  logic [3:0] held_axi_edges;
  logic [3:0] low_axi_edges;
  logic       qtr_edge;

  step_past #(.INIT(1'b1)) u_first (.d(1'b0), .q(first));
  step_past u_clk (.d(clk_core), .q(clk_before));
  step_past u_rst (.d(rst_n), .q(rst_before));
  step_past u_axi_rst (.d(s_axi_aresetn), .q(axi_rst_before));
  step_past u_qtr (.d(dut.clk_qtr), .q(qtr_before));
  step_past u_released (.d(released || (rst_n && !first)), .q(released));
  step_past #(.WIDTH(4)) u_low (.d(rst_n ? 4'd0 : low_qtr_edges), .q(held_qtr_edges));
  step_past #(.WIDTH(4)) u_axi_low (.d(s_axi_aresetn ? 4'd0 : low_axi_edges), .q(held_axi_edges));

  // clk_qtr edges that have seen each reset low since it was last high, this one included
  assign qtr_edge = dut.clk_qtr && !qtr_before;
  assign low_qtr_edges = (qtr_edge && !rst_before && held_qtr_edges != 4'hf) ? held_qtr_edges + 4'd1 : held_qtr_edges;
  assign low_axi_edges = (qtr_edge && !axi_rst_before && held_axi_edges != 4'hf) ?
                         held_axi_edges + 4'd1 : held_axi_edges;

  // the divider strobe, counted on the root clock, which is clk_core in functional mode
  logic [2:0] low_root_edges = '0;
  logic [2:0] since_strobe = 3'd7;
  logic [1:0] strobe_phase = '0;
  logic       strobe_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst_n)
      low_root_edges <= '0;
    else if (low_root_edges != 3'd7)
      low_root_edges <= low_root_edges + 3'd1;
    if (div_sync)
      since_strobe <= '0;
    else if (since_strobe != 3'd7)
      since_strobe <= since_strobe + 3'd1;
    if (div_sync)
      strobe_seen <= 1'b1;
    strobe_phase <= (div_sync && !strobe_seen) ? 2'd1 : strobe_phase + 2'd1;
  end

  // legal inputs, from the interface specification
  always_comb begin
    assume (!scan_mode);
    assume (!scan_en);

    // one clock edge in every solver step
    if (!first)
      assume (clk_core != clk_before);

    // both resets are asserted at power-up, and every assertion lasts at least its minimum length
    if (first)
      assume (!rst_n);
    if (rst_n && !rst_before)
      assume (low_qtr_edges >= 4'(RESET_QTR_EDGES));
`ifndef AXI_RESET_FREE
    if (first)
      assume (!s_axi_aresetn);
    if (s_axi_aresetn && !axi_rst_before)
      assume (low_axi_edges >= 4'(AXI_RESET_QTR_EDGES));
`endif

    // div_sync is pulsed while rst_n is low, at least four clk_core cycles after it falls and four before it
    // rises, and every strobe comes a multiple of four cycles after the first
    if (!clk_core && div_sync) begin
      assume (!rst_n);
      assume (low_root_edges >= 3'd4);
      assume (!strobe_seen || strobe_phase == 2'd0);
    end
    if (rst_n && !rst_before)
      assume (since_strobe >= 3'd4);
  end

  // pipe_busy comes from clk_gated registers, so it changes only at an edge of that clock
  logic gated_before;
  logic busy_before;

  step_past u_gated (.d(dut.clk_gated), .q(gated_before));
  step_past u_busy (.d(dut.pipe_busy), .q(busy_before));

  always_comb begin
    if (!first && !(dut.clk_gated && !gated_before))
      assume (dut.pipe_busy == busy_before);
  end

  // ratio copies of the register block and the framer
  always_comb begin
    if (released) begin
`ifndef SCHEDULE
      assert (dut.u_regs.ratio_q != 2'd3);
      assert (dut.u_framer.applied_ratio_q != 2'd3);
      assert (dut.u_framer.frame_ratio != 2'd3);
`else
      // proved by the task frame
      assume (dut.u_regs.ratio_q != 2'd3);
`endif
    end
  end

  // The reset and the frame stream as the engines see them, at each edge of the gated clock. These are the
  // assumptions of ratio_code_engines, written as registers because an assertion must see the values before the edge.
  logic [7:0] gated_edges = '0;
  logic [7:0] low_run = '0;
  logic       late_run = 1'b0;
  logic       early_release = 1'b0;
  logic       ended_short = 1'b0;
  logic       frame_open = 1'b0;
  logic [4:0] frame_words = '0;
  logic [5:0] since_first = '0;
  logic       any_block = 1'b0;
  logic [1:0] last_ratio = '0;
  logic       idle_seen = 1'b0;
  logic       bad_form = 1'b0;
  logic       bad_code = 1'b0;
  logic       bad_spacing = 1'b0;
  logic       bad_drain = 1'b0;
  logic       clean;
  logic       frame_valid;
  logic       frame_first;
  logic       frame_last;
  logic [1:0] frame_ratio;

  assign clean = gated_edges >= 8'd6;
  assign frame_valid = dut.frame_valid;
  assign frame_first = dut.frame_first;
  assign frame_last = dut.frame_last;
  assign frame_ratio = dut.frame_ratio;

  always_ff @(posedge dut.clk_gated) begin
    if (gated_edges != '1)
      gated_edges <= gated_edges + 8'd1;
    early_release <= gated_edges >= 8'd2 && gated_edges < 8'd6 && dut.root_reset_n;
    ended_short <= dut.root_reset_n && low_run != '0 && late_run && low_run < 8'd4;
    if (dut.root_reset_n)
      low_run <= '0;
    else if (low_run != '1)
      low_run <= low_run + 8'd1;
    if (!dut.root_reset_n && low_run == '0)
      late_run <= gated_edges >= 8'd2;

    bad_form <= clean && dut.root_reset_n && (((frame_first || frame_last) && !frame_valid) ||
                (frame_open && !(frame_valid && !frame_first && (frame_last == (frame_words == 5'(HALF_POINTS - 1))))) ||
                (!frame_open && frame_valid && !frame_first) || (frame_valid && frame_first && frame_last));
    bad_code <= clean && dut.root_reset_n && frame_valid && frame_first && frame_ratio == 2'd3;
    bad_spacing <= clean && dut.root_reset_n && frame_valid && frame_first && any_block && !idle_seen &&
                   since_first < 6'(slot_cycles(last_ratio));
    bad_drain <= clean && dut.root_reset_n && frame_valid && frame_first && (!any_block || frame_ratio != last_ratio) &&
                 !idle_seen;

    if (!dut.root_reset_n) begin
      frame_open <= 1'b0;
      since_first <= '1;
      any_block <= 1'b0;
      idle_seen <= 1'b1;
    end else begin
      if (since_first != '1)
        since_first <= since_first + 6'd1;
      if (!dut.pipe_busy && !frame_open)
        idle_seen <= 1'b1;
      if (frame_valid && frame_first) begin
        frame_open <= 1'b1;
        frame_words <= 5'd1;
        since_first <= 6'd1;
        any_block <= 1'b1;
        last_ratio <= frame_ratio;
        idle_seen <= 1'b0;
      end else if (frame_valid && frame_last) begin
        frame_open <= 1'b0;
      end else if (frame_valid) begin
        frame_words <= frame_words + 5'd1;
      end
    end
  end

  // the block schedule is a task of its own, because abc pdr decides the rest in a minute
  always_comb begin
`ifndef SCHEDULE
    assert (!early_release);
    assert (!ended_short);
    assert (!bad_form);
    assert (!bad_code);
`else
    assert (!bad_spacing);
    assert (!bad_drain);
`endif
  end

`ifdef SCHEDULE
  // clk_core edges since power-up
  logic [4:0] root_edges = '0;

  always_ff @(posedge clk_core) begin
    if (root_edges != '1)
      root_edges <= root_edges + 5'd1;
  end

  // power-up reset
  always_comb begin
    if (!first && clk_core)
      assert (!clk_before && !qtr_before && !gated_before);
    if (root_edges == '0)
      assert (!released && held_qtr_edges <= 4'd1 && gated_edges == '0 && low_root_edges == '0 &&
              since_strobe == 3'd7 && !strobe_seen && !frame_open && !any_block && !idle_seen);
    if (root_edges != '1)
      assert (gated_edges <= 8'(root_edges));

    // clk_qtr edges come at most once in four clk_core edges, after up to two from the power-up state
    if (!released && root_edges != '1)
      assert (7'(held_qtr_edges) * 7'd4 + 7'(dut.u_clocks.count_q) <= 7'(root_edges) + 7'd10);

    // rst_n spans 8 clk_qtr edges at power-up, so it cannot rise before clk_core edge 18
    if (released)
      assert (root_edges >= 5'd18);
    if (!released && root_edges >= 5'd2)
      assert (!dut.root_reset_n && !dut.u_clocks.u_sync_root.reset_hold);
    if (!released && root_edges >= 5'd3)
      assert (!dut.u_framer.running && !dut.u_framer.opening && !dut.u_framer.cfg_take && !dut.u_framer.in_window &&
              !dut.u_framer.receiving && !dut.u_framer.reading && !dut.u_framer.fetch_valid &&
              !dut.u_framer.frame_valid && !dut.u_framer.idle_before && !dut.u_framer.drained &&
              dut.u_framer.applied_ratio_q == RATIO_4_3);
    if (!released && root_edges >= 5'd10)
      assert (dut.u_clocks.core_enable_q);
    if (!released && root_edges >= 5'd14)
      assert (idle_seen && !any_block && !frame_open);

    // the framer's quarter count follows the divider, except in the four cycles after a strobe, which fall inside rst_n
    if (low_root_edges >= 3'd1)
      assert (!dut.u_clocks.u_sync_root.reset_hold);
    if (low_root_edges >= 3'd2)
      assert (!dut.root_reset_n);
    if (since_strobe <= 3'd3)
      assert (!rst_n && !dut.root_reset_n && !dut.u_clocks.u_sync_root.reset_hold);
    if (root_edges != '0)
      assert (dut.u_framer.quarter == dut.u_clocks.count_q || 5'(dut.u_clocks.count_q) + 5'd1 >= root_edges ||
              (since_strobe <= 3'd3 && dut.u_clocks.count_q == since_strobe[1:0]));
  end

  // block schedule
  logic [5:0] slot_now;
  logic [5:0] last_slot;

  assign slot_now = dut.u_framer.slot_last + 6'd1;
  assign last_slot = 6'(slot_cycles(last_ratio));

  always_comb begin
    if (released) begin
      // slot sequencer against the divider
      if (dut.root_reset_n)
        assert (dut.u_framer.quarter == dut.u_clocks.count_q);
      if (dut.u_framer.opening || dut.u_framer.cfg_take)
        assert (dut.u_clocks.count_q == 2'd3);
      if (dut.u_framer.running) begin
        assert (dut.u_framer.phase[1:0] == dut.u_clocks.count_q);
        assert (dut.u_framer.phase <= dut.u_framer.slot_last);
        assert (slot_now == 6'(slot_cycles(dut.u_framer.applied_ratio_q)));
        assert (dut.u_framer.decide_phase == ((slot_now == 6'd24) ? 6'd22 : 6'd6));
        if (dut.u_framer.in_window)
          assert (7'(dut.u_framer.window_word) + 7'(slot_now) == 7'(dut.u_framer.phase) + 7'd24);
        else
          assert (slot_now == 6'd32 && dut.u_framer.phase < 6'd8);
        if (dut.u_framer.reading)
          assert (6'(dut.u_framer.read_word) == dut.u_framer.phase);
        if (dut.u_framer.cfg_take)
          assert (dut.cfg_ratio == dut.u_framer.applied_ratio_q);
      end

      // the gate stays open while a block is in the framer, and closes only after the monitor saw the engines idle
      if (dut.u_framer.receiving && dut.u_framer.window_word >= 5'd5)
        assert (dut.u_clocks.core_enable_q);
      if (dut.u_framer.reading || dut.u_framer.fetch_valid || dut.u_framer.frame_valid) begin
        assert (dut.u_clocks.core_enable_q);
        assert (dut.u_framer.frame_ratio == dut.u_framer.applied_ratio_q);
      end
      if (!dut.u_clocks.core_enable_q || dut.u_framer.idle_before || dut.u_framer.drained)
        assert (idle_seen);
      if (dut.u_framer.opening && !dut.u_framer.running)
        assert (idle_seen);

      // the monitor's view of the frame stream
      assert (frame_open == (dut.u_framer.frame_valid && !dut.u_framer.frame_first));
      if (frame_open)
        assert (!idle_seen && since_first == 6'(dut.u_framer.frame_index) && last_ratio == dut.u_framer.frame_ratio);
      if (!idle_seen)
        assert (any_block && last_ratio == dut.u_framer.applied_ratio_q);

      // Gated edges since the last first word, against the position of the next block. A first word leaves the
      // framer at phase 2 of a slot, 27 cycles after its window opens.
      if (!idle_seen) begin
        if (dut.u_framer.running)
          assert (7'(since_first) + 7'd2 >= 7'(dut.u_framer.phase) +
                  ((dut.u_framer.phase < 6'd3) ? 7'(slot_now) : 7'd0));
        if (dut.u_framer.in_window)
          assert (7'(since_first) + 7'd26 >= 7'(last_slot) + 7'(dut.u_framer.window_word));
        if (dut.u_framer.reading && dut.u_framer.read_word <= 5'd2)
          assert (7'(since_first) + 7'd2 >= 7'(last_slot) + 7'(dut.u_framer.read_word));
      end
    end
  end
`endif

  // reachable: a block enters the forward engine after the power-up reset
  always_comb begin
    cover (clean && frame_valid && frame_first);
  end

endmodule

module ratio_code_engines #(
  parameter int RESET_EDGES = 4
) (
  input logic        clk,
  input logic        reset_n,
  input logic        frame_valid,
  input logic        frame_first,
  input logic        frame_last,
  input logic [4:0]  frame_index,
  input logic [39:0] frame_data,
  input logic [1:0]  frame_ratio,
  input logic [63:0] frame_mask,
  input logic [15:0] frame_slope,
  input logic [6:0]  frame_steps,
  input logic        frame_lead,
  input logic [23:0] return_sum
);

  import rsmp_pkg::*;

  logic        bin_valid;
  logic        bin_first;
  logic        bin_last;
  logic [4:0]  bin_index;
  logic [27:0] bin_data0;
  logic [27:0] bin_data1;
  logic [1:0]  bin_ratio;
  logic [63:0] bin_mask;
  logic [15:0] bin_slope;
  logic [6:0]  bin_steps;
  logic        bin_lead;
  logic        map_valid;
  logic        map_first;
  logic        map_last;
  logic [4:0]  map_index;
  logic [27:0] map_data0;
  logic [27:0] map_data1;
  logic [1:0]  map_ratio;
  logic [15:0] map_slope;
  logic [6:0]  map_steps;
  logic        map_lead;
  logic        rot_valid;
  logic        rot_first;
  logic        rot_last;
  logic [4:0]  rot_index;
  logic [4:0]  rot_index_early;
  logic [27:0] rot_data0;
  logic [27:0] rot_data1;
  logic [1:0]  rot_ratio;
  logic [2:0]  rot_carry;
  logic        inv_valid;
  logic        inv_first;
  logic        inv_last;
  logic [1:0]  inv_ratio;
  logic        fft_busy;
  logic        mapper_busy;
  logic        ramp_busy;
  logic        ifft_busy;
  logic        pipe_busy;

  rsmp_fft u_fft (
    .clk(clk),
    .reset_n(reset_n),
    .frame_valid(frame_valid),
    .frame_first(frame_first),
    .frame_last(frame_last),
    .frame_index(frame_index),
    .frame_data(frame_data),
    .frame_ratio(frame_ratio),
    .frame_mask(frame_mask),
    .frame_slope(frame_slope),
    .frame_steps(frame_steps),
    .frame_lead(frame_lead),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_index(bin_index),
    .bin_data0(bin_data0),
    .bin_data1(bin_data1),
    .bin_ratio(bin_ratio),
    .bin_mask(bin_mask),
    .bin_slope(bin_slope),
    .bin_steps(bin_steps),
    .bin_lead(bin_lead),
    .busy(fft_busy)
  );

  rsmp_bin_mapper u_bin_mapper (
    .clk(clk),
    .reset_n(reset_n),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_index(bin_index),
    .bin_data0(bin_data0),
    .bin_data1(bin_data1),
    .bin_ratio(bin_ratio),
    .bin_mask(bin_mask),
    .bin_slope(bin_slope),
    .bin_steps(bin_steps),
    .bin_lead(bin_lead),
    .map_valid(map_valid),
    .map_first(map_first),
    .map_last(map_last),
    .map_index(map_index),
    .map_data0(map_data0),
    .map_data1(map_data1),
    .map_ratio(map_ratio),
    .map_slope(map_slope),
    .map_steps(map_steps),
    .map_lead(map_lead),
    .busy(mapper_busy)
  );

  rsmp_ramp u_ramp (
    .clk(clk),
    .reset_n(reset_n),
    .map_valid(map_valid),
    .map_first(map_first),
    .map_last(map_last),
    .map_index(map_index),
    .map_data0(map_data0),
    .map_data1(map_data1),
    .map_ratio(map_ratio),
    .map_slope(map_slope),
    .map_steps(map_steps),
    .map_lead(map_lead),
    .return_sum(return_sum),
    .phase_clipped(),
    .rot_valid(rot_valid),
    .rot_first(rot_first),
    .rot_last(rot_last),
    .rot_index(rot_index),
    .rot_index_early(rot_index_early),
    .rot_data0(rot_data0),
    .rot_data1(rot_data1),
    .rot_ratio(rot_ratio),
    .rot_carry(rot_carry),
    .busy(ramp_busy)
  );

  rsmp_ifft u_ifft (
    .clk(clk),
    .reset_n(reset_n),
    .rot_valid(rot_valid),
    .rot_first(rot_first),
    .rot_last(rot_last),
    .rot_index(rot_index),
    .rot_index_early(rot_index_early),
    .rot_data0(rot_data0),
    .rot_data1(rot_data1),
    .rot_ratio(rot_ratio),
    .rot_carry(rot_carry),
    .inv_valid(inv_valid),
    .inv_first(inv_first),
    .inv_last(inv_last),
    .inv_index(),
    .inv_data0(),
    .inv_data1(),
    .inv_ratio(inv_ratio),
    .inv_carry(),
    .busy(ifft_busy)
  );

  assign pipe_busy = fft_busy | mapper_busy | ramp_busy | ifft_busy;

  // reset as the engines see it, counted in edges of the gated clock
  logic [7:0] edges = '0;
  logic [7:0] low_run = '0;
  logic       late_run = 1'b0;
  logic       clean;

  always_ff @(posedge clk) begin
    if (edges != '1)
      edges <= edges + 8'd1;
    if (reset_n)
      low_run <= '0;
    else if (low_run != '1)
      low_run <= low_run + 8'd1;
    if (!reset_n && low_run == '0)
      late_run <= edges >= 8'd2;
  end

  assign clean = edges >= 8'(RESET_EDGES + 2);

  // frame blocks, descriptor entries written since the reset, and idle engines
  logic       frame_open = 1'b0;
  logic [4:0] frame_words = '0;
  logic [5:0] since_first = '0;
  logic       any_block = 1'b0;
  logic [1:0] last_ratio = '0;
  logic       idle_seen = 1'b0;
  logic       rot_open = 1'b0;
  logic [3:0] fft_written = '0;
  logic [3:0] ifft_written = '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      since_first <= '1;
      any_block <= 1'b0;
      idle_seen <= 1'b1;
      rot_open <= 1'b0;
      fft_written <= '0;
      ifft_written <= '0;
    end else begin
      if (since_first != '1)
        since_first <= since_first + 6'd1;
      if (!pipe_busy && !frame_open)
        idle_seen <= 1'b1;
      if (frame_valid && frame_first) begin
        frame_open <= 1'b1;
        frame_words <= 5'd1;
        since_first <= 6'd1;
        any_block <= 1'b1;
        last_ratio <= frame_ratio;
        idle_seen <= 1'b0;
        fft_written[u_fft.write_pointer] <= 1'b1;
      end else if (frame_valid && frame_last) begin
        frame_open <= 1'b0;
      end else if (frame_valid) begin
        frame_words <= frame_words + 5'd1;
      end
      if (rot_valid && rot_first) begin
        rot_open <= 1'b1;
        ifft_written[u_ifft.write_pointer] <= 1'b1;
      end else if (rot_valid && rot_last) begin
        rot_open <= 1'b0;
      end
    end
  end

  // the frame stream as the framer gives it, proved by ratio_code_frame
  always_comb begin
    if (edges >= 8'd2 && edges < 8'(RESET_EDGES + 2))
      assume (!reset_n);
    if (reset_n && low_run != '0 && late_run)
      assume (low_run >= 8'(RESET_EDGES));
    if (clean && reset_n) begin
      if (frame_first || frame_last)
        assume (frame_valid);
      if (frame_open)
        assume (frame_valid && !frame_first && (frame_last == (frame_words == 5'(HALF_POINTS - 1))));
      else if (frame_valid)
        assume (frame_first);
      if (frame_valid && frame_first) begin
        assume (!frame_last);
        assume (frame_ratio != 2'd3);
        if (any_block && !idle_seen)
          assume (since_first >= 6'(slot_cycles(last_ratio)));
        if (!any_block || frame_ratio != last_ratio)
          assume (idle_seen);
      end
    end
  end

  // tag positions of the forward engine, input to output, as {last, first, valid}
  localparam int FFT_POSITIONS = 37;
  logic [2:0] fft_tags [FFT_POSITIONS];

  always_comb begin
    fft_tags[0] = u_fft.input_tag[2:0];
    for (int i = 1; i <= 18; i++)
      fft_tags[i] = u_fft.g_stages_48.u_stage_24.tag_line[i][2:0];
    for (int i = 1; i <= 6; i++)
      fft_tags[18 + i] = u_fft.g_stages_48.u_stage_8.tag_line[i][2:0];
    for (int i = 1; i <= 4; i++)
      fft_tags[24 + i] = u_fft.g_stages_48.u_stage_4.tag_line[i][2:0];
    for (int i = 1; i <= 3; i++)
      fft_tags[28 + i] = u_fft.g_stages_48.u_stage_2.tag_line[i][2:0];
    for (int i = 1; i <= 4; i++)
      fft_tags[31 + i] = u_fft.combine_tag[i][2:0];
    fft_tags[36] = {bin_last, bin_first, bin_valid};
  end

  // tag positions of the inverse engine, as {ratio, last, first, valid}
  localparam int IFFT_POSITIONS = 63;
  logic [4:0] ifft_tags [IFFT_POSITIONS];
  logic [5:0] line_valid;

  always_comb begin
    ifft_tags[0] = {u_ifft.split_tag[9:8], u_ifft.split_tag[2:0]};
    ifft_tags[1] = {u_ifft.chain_tag[9:8], u_ifft.chain_tag[2:0]};
    for (int i = 1; i <= 18; i++)
      ifft_tags[1 + i] = {u_ifft.g_stages_48.u_stage_32.tag_line[i][9:8], u_ifft.g_stages_48.u_stage_32.tag_line[i][2:0]};
    for (int i = 1; i <= 18; i++)
      ifft_tags[19 + i] = {u_ifft.g_stages_48.u_stage_24.tag_line[i][9:8], u_ifft.g_stages_48.u_stage_24.tag_line[i][2:0]};
    for (int i = 1; i <= 10; i++)
      ifft_tags[37 + i] = {u_ifft.g_stages_48.u_stage_16.tag_line[i][9:8], u_ifft.g_stages_48.u_stage_16.tag_line[i][2:0]};
    for (int i = 1; i <= 6; i++)
      ifft_tags[47 + i] = {u_ifft.g_stages_48.u_stage_8.tag_line[i][9:8], u_ifft.g_stages_48.u_stage_8.tag_line[i][2:0]};
    for (int i = 1; i <= 4; i++)
      ifft_tags[53 + i] = {u_ifft.g_stages_48.u_stage_4.tag_line[i][9:8], u_ifft.g_stages_48.u_stage_4.tag_line[i][2:0]};
    for (int i = 1; i <= 3; i++)
      ifft_tags[57 + i] = {u_ifft.g_stages_48.u_stage_2.tag_line[i][9:8], u_ifft.g_stages_48.u_stage_2.tag_line[i][2:0]};
    ifft_tags[61] = {2'b00, u_ifft.output_tag[1]};
    ifft_tags[62] = {2'b00, u_ifft.output_tag[2]};
    line_valid = '0;
    for (int i = 2; i <= 19; i++)
      line_valid[0] |= ifft_tags[i][0];
    for (int i = 20; i <= 37; i++)
      line_valid[1] |= ifft_tags[i][0];
    for (int i = 38; i <= 47; i++)
      line_valid[2] |= ifft_tags[i][0];
    for (int i = 48; i <= 53; i++)
      line_valid[3] |= ifft_tags[i][0];
    for (int i = 54; i <= 57; i++)
      line_valid[4] |= ifft_tags[i][0];
    for (int i = 58; i <= 60; i++)
      line_valid[5] |= ifft_tags[i][0];
  end

  logic [5:0] bypassed;
  logic [5:0] bypass_due;

  always_comb begin
    bypassed = {u_ifft.g_stages_48.u_stage_2.bypass_stage, u_ifft.g_stages_48.u_stage_4.bypass_stage,
                u_ifft.g_stages_48.u_stage_8.bypass_stage, u_ifft.g_stages_48.u_stage_16.bypass_stage,
                u_ifft.g_stages_48.u_stage_24.bypass_stage, u_ifft.g_stages_48.u_stage_32.bypass_stage};
    bypass_due = {3'b000, !(u_ifft.block_ratio == 2'd0 || u_ifft.block_ratio == 2'd2 || u_ifft.block_ratio == 2'd3),
                  !(u_ifft.block_ratio == 2'd1 || u_ifft.block_ratio == 2'd3),
                  !(u_ifft.block_ratio == 2'd2 || u_ifft.block_ratio == 2'd3)};
  end

  // counts and coverage of the tag lines: a block is counted from its first word in to its last word out
  logic [3:0] fft_lasts;
  logic [3:0] ifft_lasts;
  logic       fft_covered [FFT_POSITIONS];
  logic       ifft_covered [IFFT_POSITIONS];
  logic       ifft_holding;
  logic       ifft_behind_split;

  always_comb begin
    logic seen;

    fft_lasts = '0;
    seen = frame_open;
    for (int i = 0; i < FFT_POSITIONS; i++) begin
      fft_lasts += 4'(fft_tags[i][0] && fft_tags[i][2]);
      seen = seen || (fft_tags[i][0] && fft_tags[i][2]);
      fft_covered[i] = !fft_tags[i][0] || seen;
    end

    ifft_lasts = '0;
    ifft_holding = 1'b0;
    ifft_behind_split = 1'b0;
    seen = rot_open;
    for (int i = 0; i < IFFT_POSITIONS; i++) begin
      ifft_lasts += 4'(ifft_tags[i][0] && ifft_tags[i][2]);
      ifft_holding |= ifft_tags[i][0];
      if (i > 0)
        ifft_behind_split |= ifft_tags[i][0];
      seen = seen || (ifft_tags[i][0] && ifft_tags[i][2]);
      ifft_covered[i] = !ifft_tags[i][0] || seen;
    end
  end

  // ratio codes used after the power-up reset
  always_comb begin
    if (clean) begin
      if (bin_valid && bin_first)
        assert (bin_ratio != 2'd3);
      assert (u_bin_mapper.write_ratio != 2'd3);
      assert (u_bin_mapper.read_ratio != 2'd3);
      if (u_ramp.stage_first[0])
        assert (u_ramp.ratio_in != 2'd3);
      if (u_ramp.stage_first[1] || u_ramp.stage_first[5])
        assert (u_ramp.block_ratio != 2'd3);
      assert (rot_ratio != 2'd3);
      assert (u_ifft.block_ratio != 2'd3);
      if (u_ifft.lane_tag[0])
        assert (u_ifft.lane_tag[9:8] != 2'd3);
      if (inv_valid && inv_first)
        assert (inv_ratio != 2'd3);
    end
  end

  // induction invariants, left out where a bad input must show which use of a code fails
`ifndef USES_ONLY
  always_comb begin
    if (clean) begin
      assert (u_ramp.ratio_in != 2'd3);
      if (u_ramp.stage_first[5:1] != '0)
        assert (u_ramp.block_ratio != 2'd3);

      // forward engine descriptors
      assert (u_fft.occupancy == 3'(fft_lasts) + 3'(frame_open));
      assert (u_fft.occupancy <= 3'd3);
      assert (u_fft.occupancy[1:0] == u_fft.write_pointer - u_fft.read_pointer);
      for (int i = 0; i < 4; i++) begin
        if (fft_written[i])
          assert (u_fft.descriptors[i][89:88] != 2'd3);
        if (3'(i) < u_fft.occupancy)
          assert (fft_written[2'(u_fft.read_pointer + 2'(i))]);
      end
      for (int i = 0; i < FFT_POSITIONS; i++)
        assert (fft_covered[i]);

      // inverse engine tags, stage bypass and descriptors
      for (int i = 0; i < IFFT_POSITIONS; i++) begin
        if (ifft_tags[i][0])
          assert (ifft_tags[i][4:3] != 2'd3);
        assert (ifft_covered[i]);
      end
      for (int s = 0; s < 6; s++) begin
        if (line_valid[s])
          assert (!bypassed[s]);
      end
      if (ifft_behind_split)
        assert (bypassed == bypass_due);
      if (rot_open)
        assert (u_ramp.stage_valid != '0 || map_valid || u_bin_mapper.reading);
      if (reset_n && rot_valid && rot_first)
        assert (!rot_open && !rot_last);
      if (reset_n && rot_valid && rot_last)
        assert (rot_open);
      if (reset_n && rot_valid && rot_first && rot_ratio != u_ifft.block_ratio)
        assert (!ifft_holding);
      assert (u_ifft.occupancy == 3'(ifft_lasts) + 3'(rot_open));
      assert (u_ifft.occupancy[1:0] == u_ifft.write_pointer - u_ifft.read_pointer);
      for (int i = 0; i < 4; i++) begin
        if (ifft_written[i])
          assert (u_ifft.descriptors[i][4:3] != 2'd3);
        if (3'(i) < u_ifft.occupancy)
          assert (ifft_written[2'(u_ifft.read_pointer + 2'(i))]);
      end

      // every block in the engines has the ratio of the last block in, because a ratio change waits for them to drain
      for (int i = 0; i < 4; i++) begin
        if (3'(i) < u_fft.occupancy)
          assert (u_fft.descriptors[2'(u_fft.read_pointer + 2'(i))][89:88] == last_ratio);
        if (3'(i) < u_ifft.occupancy)
          assert (u_ifft.descriptors[2'(u_ifft.read_pointer + 2'(i))][4:3] == last_ratio);
      end
      if (u_bin_mapper.writing)
        assert (u_bin_mapper.write_ratio == last_ratio);
      if (u_bin_mapper.reading || map_valid)
        assert (u_bin_mapper.read_ratio == last_ratio);
      if (u_ramp.stage_valid[0])
        assert (u_ramp.ratio_in == last_ratio);
      if (u_ramp.stage_valid[6:1] != '0)
        assert (u_ramp.block_ratio == last_ratio);
      if (u_ramp.stage_valid[6])
        assert (rot_ratio == last_ratio);
      if (ifft_behind_split)
        assert (u_ifft.block_ratio == last_ratio);
      for (int i = 0; i < IFFT_POSITIONS - 2; i++) begin
        if (ifft_tags[i][0])
          assert (ifft_tags[i][4:3] == last_ratio);
      end

      // idle engines stay idle until the next block
      if (idle_seen && !frame_open)
        assert (!pipe_busy);
    end
  end
`endif

  // reachable: a block leaves the inverse engine after the power-up reset
  always_comb begin
    cover (clean && inv_valid && inv_first);
  end

endmodule
