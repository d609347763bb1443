module rsmp_framer
  import rsmp_pkg::*;
(
  input  logic        clk_root,
  input  logic        root_reset_n,
  input  logic        div_terminal,
  input  logic [39:0] smp_data,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        cfg_pending,
  input  logic [1:0]  cfg_ratio,
  input  logic [63:0] cfg_mask,
  input  logic [15:0] cfg_slope,
  input  logic [6:0]  cfg_stride,
  input  logic [6:0]  cfg_position,
  output logic        cfg_take,
  output logic [1:0]  applied_ratio,
  input  logic        pipe_busy,
  output logic        core_request,
  output logic        return_take,
  output logic        block_dropped,
  output logic        frame_valid,
  output logic        frame_first,
  output logic        frame_last,
  output logic [4:0]  frame_index,
  output logic [39:0] frame_data,
  output logic [1:0]  frame_ratio,
  output logic [63:0] frame_mask,
  output logic [15:0] frame_slope,
  output logic [6:0]  frame_steps,
  output logic        frame_lead,
  output logic        busy
);

  localparam int LAST_WORD = HALF_POINTS - 1;

  // divider count in the cycle two before a restart window opens, so that its slot starts at a terminal count
  localparam int START_QUARTER = (8 - (HALF_POINTS % 4) - 2) % 4;

  // return hand-off at S+RETURN_OFFSET, or two cycles earlier for a slot that starts mid-clk_qtr
  localparam int RETURN_WAIT = RETURN_OFFSET - 2;
  localparam int RETURN_WAIT_SHIFTED = RETURN_OFFSET - 4;

  function automatic logic [5:0] slot_length(input logic [1:0] ratio);
    case (ratio)
      RATIO_2_3: return 6'(slot_cycles(RATIO_2_3));
      RATIO_1: return 6'(slot_cycles(RATIO_1));
      default: return 6'(slot_cycles(RATIO_4_3));
    endcase
  endfunction

  // divider mirror
  logic [1:0] quarter;

  always_ff @(posedge clk_root) begin
    if (div_terminal) begin
      quarter <= 2'd0;
    end else begin
      quarter <= quarter + 2'd1;
    end
  end

  // applied set
  logic [1:0]  applied_ratio_q;
  logic [63:0] applied_mask;
  logic [15:0] applied_slope;
  logic [6:0]  applied_stride;
  logic [6:0]  applied_position;

  // slot sequencer
  logic       running;
  logic [5:0] phase;
  logic [5:0] slot_last;
  logic [5:0] decide_phase;
  logic       drained;
  logic       decide;
  logic       ratio_change;
  logic       opening;
  logic [1:0] next_ratio;
  logic [5:0] next_slot;

  assign ratio_change = cfg_pending && (cfg_ratio != applied_ratio_q);
  assign decide = running ? (phase == decide_phase) : (drained && (quarter == 2'(START_QUARTER)));
  assign next_ratio = cfg_take ? cfg_ratio : applied_ratio_q;
  assign next_slot = slot_length(next_ratio);

  always_ff @(posedge clk_root) begin
    if (!root_reset_n) begin
      running <= 1'b0;
      phase <= 6'd0;
      slot_last <= 6'd0;
      decide_phase <= 6'd0;
      opening <= 1'b0;
      cfg_take <= 1'b0;
    end else begin
      opening <= decide && !(running && ratio_change);
      cfg_take <= decide && !(running && ratio_change) && cfg_pending;

      if (opening && !running) begin
        running <= 1'b1;
        phase <= next_slot - 6'(HALF_POINTS);
        slot_last <= next_slot - 6'd1;
        decide_phase <= (next_slot == 6'(HALF_POINTS)) ? next_slot - 6'd2 : next_slot - 6'(HALF_POINTS) - 6'd2;
      end else if (decide && running && ratio_change) begin
        running <= 1'b0;
      end else if (phase == slot_last) begin
        phase <= 6'd0;
      end else begin
        phase <= phase + 6'd1;
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (!root_reset_n) begin
      applied_ratio_q <= RATIO_4_3;
      applied_mask <= '1;
      applied_slope <= 16'd0;
      applied_stride <= 7'd1;
      applied_position <= 7'd0;
    end else if (opening && cfg_take) begin
      applied_ratio_q <= cfg_ratio;
      applied_mask <= cfg_mask;
      applied_slope <= cfg_slope;
      applied_stride <= cfg_stride;
      applied_position <= cfg_position;
    end
  end

  assign applied_ratio = applied_ratio_q;

  // input window
  logic       ready;
  logic       in_window;
  logic       window_first;
  logic [4:0] window_word;
  logic       window_bank;
  logic       receiving;
  logic       dropped;
  logic       accept;
  logic       lost;
  logic       window_end;
  logic       complete;

  assign accept = in_window && smp_valid && (window_first || (receiving && !dropped));
  assign lost = in_window && !window_first && receiving && !dropped && !smp_valid;
  assign window_end = in_window && (window_word == 5'(LAST_WORD));
  assign complete = window_end && receiving && !dropped && smp_valid;

  always_ff @(posedge clk_root) begin
    if (!root_reset_n) begin
      ready <= 1'b0;
      in_window <= 1'b0;
      window_first <= 1'b0;
      window_word <= 5'd0;
      window_bank <= 1'b0;
      receiving <= 1'b0;
      dropped <= 1'b0;
      block_dropped <= 1'b0;
    end else begin
      window_first <= opening;
      block_dropped <= lost;

      if (opening) begin
        ready <= 1'b1;
      end else if (window_first) begin
        ready <= smp_valid;
      end else if (window_end) begin
        ready <= 1'b0;
      end

      if (opening) begin
        in_window <= 1'b1;
        window_word <= 5'd0;
        window_bank <= !window_bank;
      end else if (window_end) begin
        in_window <= 1'b0;
      end else if (in_window) begin
        window_word <= window_word + 5'd1;
      end

      if (window_end) begin
        receiving <= 1'b0;
      end else if (window_first) begin
        receiving <= smp_valid;
      end

      if (window_end) begin
        dropped <= 1'b0;
      end else if (lost) begin
        dropped <= 1'b1;
      end
    end
  end

  // ready falls at the root edge before the one at which the framer enters reset, so no word is taken into reset
  assign smp_ready = ready && root_reset_n;

  // block store
  logic [39:0] in_data;
  logic [39:0] last_hold;
  logic        in_write;
  logic        hold_load;
  logic [4:0]  in_address;
  logic        in_bank;

  // the input register loads through the whole block without waiting for smp_valid, which arrives late
  always_ff @(posedge clk_root) begin
    if (in_window && (window_first || receiving)) begin
      in_data <= smp_data;
    end
    if (hold_load) begin
      last_hold <= in_data;
    end
  end

  // the last word stays in a register, so the macro is free for the first read at the slot start
  always_ff @(posedge clk_root) begin
    if (!root_reset_n) begin
      in_write <= 1'b0;
      hold_load <= 1'b0;
      in_address <= 5'd0;
      in_bank <= 1'b0;
    end else begin
      in_write <= accept && (window_word != 5'(LAST_WORD));
      hold_load <= complete;
      if (in_window) begin
        in_address <= window_word;
        in_bank <= window_bank;
      end
    end
  end

  // block read
  logic       reading;
  logic [4:0] read_word;
  logic       read_bank;
  logic       read_enable;
  logic       fetch_valid;
  logic       fetch_hold;
  logic [4:0] fetch_word;
  logic       fetch_bank;

  assign read_enable = reading && (read_word != 5'(LAST_WORD));

  always_ff @(posedge clk_root) begin
    if (!root_reset_n) begin
      reading <= 1'b0;
      read_word <= 5'd0;
      read_bank <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_hold <= 1'b0;
      fetch_word <= 5'd0;
      fetch_bank <= 1'b0;
    end else begin
      if (complete) begin
        reading <= 1'b1;
        read_word <= 5'd0;
        read_bank <= window_bank;
      end else if (reading) begin
        reading <= (read_word != 5'(LAST_WORD));
        read_word <= read_word + 5'd1;
      end
      fetch_valid <= reading;
      fetch_hold <= reading && (read_word == 5'(LAST_WORD));
      fetch_word <= read_word;
      fetch_bank <= read_bank;
    end
  end

  logic [45:0] ram_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = in_write && (in_bank == 1'(bank));
    assign bank_read = read_enable && (read_bank == 1'(bank));

    rsmp_sram_32x46 u_sram (
      .clk(clk_root),
      .ce(bank_write || bank_read),
      .we(bank_write),
      .addr(bank_write ? in_address : read_word),
      .wdata({6'd0, in_data}),
      .rdata(ram_rdata[bank])
    );

    always @(posedge clk_root) begin
      if (root_reset_n) begin
        assert (!(bank_write && bank_read));
      end
    end
  end

  // frame stream
  always_ff @(posedge clk_root) begin
    if (fetch_valid) begin
      if (fetch_hold) begin
        frame_data <= last_hold;
      end else begin
        frame_data <= ram_rdata[fetch_bank][39:0];
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (!root_reset_n) begin
      frame_valid <= 1'b0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      frame_index <= 5'd0;
    end else begin
      frame_valid <= fetch_valid;
      frame_first <= fetch_valid && (fetch_word == 5'd0);
      frame_last <= fetch_valid && fetch_hold;
      frame_index <= fetch_word;
    end
  end

  // block descriptor, copied at every slot start because the next window may take a new set at that edge
  // The first block after reset takes position + 1 line steps from tau 0, and every later block the stride.
  logic started;

  always_ff @(posedge clk_root) begin
    if (!root_reset_n) begin
      started <= 1'b0;
      frame_ratio <= RATIO_4_3;
      frame_mask <= '1;
      frame_slope <= 16'd0;
      frame_steps <= 7'd1;
      frame_lead <= 1'b1;
    end else if (window_end) begin
      started <= started || complete;
      frame_ratio <= applied_ratio_q;
      frame_mask <= applied_mask;
      frame_slope <= applied_slope;
      frame_steps <= started ? applied_stride : applied_position + 7'd1;
      frame_lead <= (applied_position == 7'd0);
    end
  end

  // return hand-off timers, one per block between its slot start and S+RETURN_OFFSET
  logic [5:0] return_wait [3];
  logic [2:0] return_active;
  logic [1:0] return_next;
  logic [2:0] return_due;

  always_comb begin
    for (int timer = 0; timer < 3; timer++) begin
      return_due[timer] = return_active[timer] && (return_wait[timer] == 6'd0);
    end
  end

  always_ff @(posedge clk_root) begin
    if (!root_reset_n) begin
      return_active <= 3'd0;
      return_next <= 2'd0;
      return_take <= 1'b0;
      for (int timer = 0; timer < 3; timer++) begin
        return_wait[timer] <= 6'd0;
      end
    end else begin
      return_take <= |return_due;
      for (int timer = 0; timer < 3; timer++) begin
        if (window_end && (return_next == 2'(timer))) begin
          return_active[timer] <= complete;
          return_wait[timer] <= div_terminal ? 6'(RETURN_WAIT) : 6'(RETURN_WAIT_SHIFTED);
        end else if (return_due[timer]) begin
          return_active[timer] <= 1'b0;
        end else if (return_active[timer]) begin
          return_wait[timer] <= return_wait[timer] - 6'd1;
        end
      end
      if (complete) begin
        return_next <= (return_next == 2'd2) ? 2'd0 : return_next + 2'd1;
      end
    end
  end

  // occupancy
  logic holding;
  logic idle_before;

  assign holding = receiving || reading || fetch_valid || frame_valid;

  // two idle cycles in a row, so that a block passing from the frame stream into the forward engine is never missed
  always_ff @(posedge clk_root) begin
    if (!root_reset_n) begin
      idle_before <= 1'b0;
      drained <= 1'b0;
    end else begin
      idle_before <= !holding && !pipe_busy;
      drained <= idle_before && !holding && !pipe_busy;
    end
  end

  assign busy = holding;
  assign core_request = holding || pipe_busy;

endmodule
