module framer_miter (
  input logic        clk_root,
  input logic        root_reset_n,
  input logic        div_terminal,
  input logic [39:0] smp_data,
  input logic        smp_valid,
  input logic        cfg_pending,
  input logic [1:0]  cfg_ratio,
  input logic [63:0] cfg_mask,
  input logic [15:0] cfg_slope,
  input logic [6:0]  cfg_stride,
  input logic [6:0]  cfg_position,
  input logic        pipe_busy
);

  typedef struct packed {
    logic        smp_ready;
    logic        cfg_take;
    logic [1:0]  applied_ratio;
    logic        core_request;
    logic        return_take;
    logic        block_dropped;
    logic        frame_valid;
    logic        frame_first;
    logic        frame_last;
    logic [4:0]  frame_index;
    logic [39:0] frame_data;
    logic [1:0]  frame_ratio;
    logic [63:0] frame_mask;
    logic [15:0] frame_slope;
    logic [6:0]  frame_steps;
    logic        frame_lead;
    logic        busy;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  rsmp_framer gold (
    .clk_root(clk_root),
    .root_reset_n(root_reset_n),
    .div_terminal(div_terminal),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(gold_out.smp_ready),
    .cfg_pending(cfg_pending),
    .cfg_ratio(cfg_ratio),
    .cfg_mask(cfg_mask),
    .cfg_slope(cfg_slope),
    .cfg_stride(cfg_stride),
    .cfg_position(cfg_position),
    .cfg_take(gold_out.cfg_take),
    .applied_ratio(gold_out.applied_ratio),
    .pipe_busy(pipe_busy),
    .core_request(gold_out.core_request),
    .return_take(gold_out.return_take),
    .block_dropped(gold_out.block_dropped),
    .frame_valid(gold_out.frame_valid),
    .frame_first(gold_out.frame_first),
    .frame_last(gold_out.frame_last),
    .frame_index(gold_out.frame_index),
    .frame_data(gold_out.frame_data),
    .frame_ratio(gold_out.frame_ratio),
    .frame_mask(gold_out.frame_mask),
    .frame_slope(gold_out.frame_slope),
    .frame_steps(gold_out.frame_steps),
    .frame_lead(gold_out.frame_lead),
    .busy(gold_out.busy)
  );

  rsmp_framer_mutant mutant (
    .clk_root(clk_root),
    .root_reset_n(root_reset_n),
    .div_terminal(div_terminal),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(mutant_out.smp_ready),
    .cfg_pending(cfg_pending),
    .cfg_ratio(cfg_ratio),
    .cfg_mask(cfg_mask),
    .cfg_slope(cfg_slope),
    .cfg_stride(cfg_stride),
    .cfg_position(cfg_position),
    .cfg_take(mutant_out.cfg_take),
    .applied_ratio(mutant_out.applied_ratio),
    .pipe_busy(pipe_busy),
    .core_request(mutant_out.core_request),
    .return_take(mutant_out.return_take),
    .block_dropped(mutant_out.block_dropped),
    .frame_valid(mutant_out.frame_valid),
    .frame_first(mutant_out.frame_first),
    .frame_last(mutant_out.frame_last),
    .frame_index(mutant_out.frame_index),
    .frame_data(mutant_out.frame_data),
    .frame_ratio(mutant_out.frame_ratio),
    .frame_mask(mutant_out.frame_mask),
    .frame_slope(mutant_out.frame_slope),
    .frame_steps(mutant_out.frame_steps),
    .frame_lead(mutant_out.frame_lead),
    .busy(mutant_out.busy)
  );

  // one power-up state for both
  logic first = 1'b1;

  always_ff @(posedge clk_root) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      `include "framer_state.svh"
    end
  end

  // root edges since power-up, and the staged ratio of the cycle before
  logic [1:0] edges = '0;
  logic [1:0] ratio_before;

  always_ff @(posedge clk_root) begin
    if (edges != 2'd3)
      edges <= edges + 2'd1;
    ratio_before <= cfg_ratio;
  end

  // The synchronizer's last two stages have no reset, so the framer may run from its power-up state for two
  // edges, and its reset is held from the third. control_check proves this from rst_n low at power-up.
  always_comb begin
    if (edges == 2'd2)
      assume (!root_reset_n);
  end

  // The staged ratio is a clk_half register, and after the power-up reset cfg_take rises only at root edges that
  // are not clk_half edges, so the ratio that a window opening takes is the one that the decision before it
  // compared. control_check proves this with the divider and the register block in place.
`ifndef RATIO_FREE
  always_comb begin
    if (edges == 2'd3 && gold_out.cfg_take)
      assume (cfg_ratio == ratio_before);
  end
`endif

  // Every other register of the two framers stays equal in every cycle. Once the power-up reset has passed, the
  // mutant's slot length and phase may differ only while the sequencer is stopped, where neither is read. While it
  // runs, both hold the length of the applied ratio, because a window that opens while it runs keeps that ratio.
  // These invariants let the proof close by induction over three cycles.
  always_comb begin
    `include "framer_equal.svh"
    if (edges == 2'd3) begin
      if (gold.running) begin
        assert (gold.slot_last == mutant.slot_last);
        assert (gold.phase == mutant.phase);
        assert (gold.slot_last == 6'(rsmp_pkg::slot_cycles(gold.applied_ratio_q)) - 6'd1);
        if (gold.cfg_take)
          assert (ratio_before == gold.applied_ratio_q);
      end
      if (gold.opening && !gold.running)
        assert (gold.quarter != 2'(gold.START_QUARTER));
    end
  end

  // reachable: after the power-up reset, a window takes a staged set while the sequencer runs
  always_comb begin
    cover (edges == 2'd3 && gold.running && gold_out.cfg_take);
  end

  // every output in every cycle
  always_comb begin
    assert (gold_out.smp_ready == mutant_out.smp_ready);
    assert (gold_out.cfg_take == mutant_out.cfg_take);
    assert (gold_out.applied_ratio == mutant_out.applied_ratio);
    assert (gold_out.core_request == mutant_out.core_request);
    assert (gold_out.return_take == mutant_out.return_take);
    assert (gold_out.block_dropped == mutant_out.block_dropped);
    assert (gold_out.frame_valid == mutant_out.frame_valid);
    assert (gold_out.frame_first == mutant_out.frame_first);
    assert (gold_out.frame_last == mutant_out.frame_last);
    assert (gold_out.frame_index == mutant_out.frame_index);
    assert (gold_out.frame_data == mutant_out.frame_data);
    assert (gold_out.frame_ratio == mutant_out.frame_ratio);
    assert (gold_out.frame_mask == mutant_out.frame_mask);
    assert (gold_out.frame_slope == mutant_out.frame_slope);
    assert (gold_out.frame_steps == mutant_out.frame_steps);
    assert (gold_out.frame_lead == mutant_out.frame_lead);
    assert (gold_out.busy == mutant_out.busy);
  end

endmodule
