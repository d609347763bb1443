`timescale 1ns / 1ps

module framer_tb;
  import rsmp_pkg::*;

  localparam int HALF = HALF_POINTS;
  localparam int PIPE_TAIL = 130;
  localparam int RUN_CYCLES = 12000;
  localparam int RESET_AT = 7000;

  logic clk_root = 1'b0;

  always #0.5 clk_root = !clk_root;

  logic        root_reset_n = 1'b0;
  logic        root_ready_allow = 1'b0;
  logic [1:0]  div_count = 2'd0;
  logic        div_terminal;
  logic [39:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        cfg_pending = 1'b0;
  logic [1:0]  cfg_ratio = RATIO_4_3;
  logic [63:0] cfg_mask = '1;
  logic [15:0] cfg_slope = '0;
  logic [6:0]  cfg_stride = 7'd1;
  logic        cfg_take;
  logic [1:0]  applied_ratio;
  logic        pipe_busy = 1'b0;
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
  logic [6:0]  frame_stride;
  logic        busy;

  assign div_terminal = (div_count == 2'd3);

  rsmp_framer dut (.*);

  typedef struct {
    int          slot;
    logic [39:0] words [HALF];
    logic [1:0]  ratio;
    logic [63:0] mask;
    logic [15:0] slope;
    logic [6:0]  stride;
  } block_t;

  function automatic int slot_of(input logic [1:0] ratio);
    return slot_cycles(ratio);
  endfunction

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL framer cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk_root) div_count <= div_count + 2'd1;

  // distributor, driven at the falling edge from the window position of the cycle
  int          position = -1;
  int          action = 0;
  int          drop_word = 0;
  bit          window_opened = 1'b0;
  int          block_serial = 0;
  logic [39:0] sent [HALF];

  // register model: applied set follows cfg_take
  logic [1:0]  model_ratio = RATIO_4_3;
  logic [63:0] model_mask = '1;
  logic [15:0] model_slope = '0;
  logic [6:0]  model_stride = 7'd1;
  int          next_config = 400;
  int          pipe_until = 0;
  bit          in_reset = 1'b1;
  bit          traffic_off = 1'b0;

  bit take_seen = 1'b0;

  always @(negedge clk_root) begin
    automatic int previous = position;

    if (take_seen) begin
      cfg_pending = 1'b0;
      take_seen = 1'b0;
    end

    window_opened = smp_ready && (previous == -1 || previous == HALF - 1);
    if (window_opened) begin
      position = 0;
    end else if (previous >= 0 && previous < HALF - 1) begin
      position = previous + 1;
    end else begin
      position = -1;
    end

    if (window_opened) begin
      automatic int draw = $urandom_range(99);
      action = (draw < 65) ? 0 : (draw < 80) ? 1 : (draw < 90) ? 2 : 3;
      drop_word = $urandom_range(HALF - 1, 1);
      block_serial++;
    end

    smp_valid = 1'b0;
    smp_data = {$urandom, $urandom};
    if (position >= 0 && !in_reset && !traffic_off) begin
      case (action)
        0: smp_valid = 1'b1;
        2: smp_valid = (position != drop_word) && ($urandom_range(1) == 1 || position < drop_word);
        default: smp_valid = 1'b0;
      endcase
    end
    if (smp_valid) begin
      smp_data = {8'(block_serial), 5'(position), 27'($urandom)};
      sent[position] = smp_data;
    end

    // staged set changes only at clk_half edges
    if (div_count == 2'd0 || div_count == 2'd2) begin
      if (cycle >= next_config && !cfg_pending) begin
        cfg_pending = 1'b1;
        cfg_ratio = ($urandom_range(1) == 1) ? 2'($urandom_range(2)) : model_ratio;
        cfg_mask = {$urandom, $urandom};
        cfg_slope = 16'($urandom);
        cfg_stride = 7'($urandom);
        next_config = cycle + 150 + $urandom_range(600);
      end
    end
    pipe_busy = (cycle < pipe_until);
  end

  // monitor
  block_t  expected [$];
  block_t  current;
  int      return_due [$];
  int      accepted = 0;
  bit      receiving = 1'b0;
  bit      lost = 1'b0;
  int      drops_expected = 0;
  int      drops_seen = 0;
  int      frames_checked = 0;
  int      blocks_checked = 0;
  int      returns_seen = 0;
  int      frame_word = 0;
  block_t  frame_block;
  int      last_first = -1;
  int      first_after_reset = -1;
  int      reset_release = -1;
  logic [1:0] window_ratio = RATIO_4_3;
  bit      restart = 1'b1;
  int      busy_free = 0;
  int      takes = 0;
  int      restarts = 0;
  int      empty_windows = 0;

  always @(posedge clk_root) begin
    if (!in_reset) begin
      if (root_reset_n && !pipe_busy && !busy) begin
        busy_free++;
      end else begin
        busy_free = 0;
      end

      // cfg_take only before a window opens, at a clk_half edge
      if (cfg_take) begin
        if (div_count != 2'd1 && div_count != 2'd3) fail("cfg_take not at a clk_half edge");
        if (cfg_ratio != model_ratio) restart = 1'b1;
        model_ratio = cfg_ratio;
        model_mask = cfg_mask;
        model_slope = cfg_slope;
        model_stride = cfg_stride;
        take_seen = 1'b1;
        takes++;
      end

      if (window_opened) begin
        if (first_after_reset < 0) begin
          first_after_reset = cycle;
          if (cycle - reset_release > 60) fail($sformatf("first window %0d cycles after reset", cycle - reset_release));
        end
        if (!smp_valid) empty_windows++;
        if (restart) begin
          restarts++;
          if (((cycle + HALF) % 4) != 0) fail("restarted slot not at a terminal count");
          if (last_first >= 0 && busy_free < 2) fail("window opened before the pipeline drained");
        end else if (last_first >= 0 && cycle - last_first != slot_of(model_ratio)) begin
          fail($sformatf("window spacing %0d, slot %0d", cycle - last_first, slot_of(model_ratio)));
        end
        if (((cycle + HALF) % 4) != 0 && ((cycle + HALF) % 4 != 2 || slot_of(model_ratio) % 4 == 0)) fail("slot start off the clk_qtr grid");
        if (applied_ratio != model_ratio) fail("applied_ratio");
        restart = 1'b0;
        last_first = cycle;
        current.slot = cycle + HALF;
        current.ratio = model_ratio;
        current.mask = model_mask;
        current.slope = model_slope;
        current.stride = model_stride;
        receiving = smp_valid;
        lost = 1'b0;
        accepted = 0;
      end

      // handshake inside a window
      if (position >= 0) begin
        if (position > 0 && receiving && !smp_ready) fail("ready fell inside a block");
        if (position > 0 && !receiving && smp_ready) fail("ready high in an empty window");
        if (smp_valid && smp_ready && receiving && !lost) begin
          current.words[accepted] = smp_data;
          accepted++;
        end else if (receiving && !lost && !smp_valid) begin
          lost = 1'b1;
          drops_expected++;
        end
        if (position == HALF - 1 && receiving && !lost) begin
          automatic int terminal_edge = ((current.slot % 4) == 0) ? current.slot + RETURN_OFFSET : current.slot + RETURN_OFFSET - 2;
          expected.push_back(current);
          return_due.push_back(terminal_edge - 1);
        end
        if (position > 0 && receiving && !core_request) fail("core_request low while a block arrives");
      end else if (smp_ready) begin
        fail("ready outside a window");
      end

      if (block_dropped) drops_seen++;

      if (return_take) begin
        returns_seen++;
        if (return_due.size() == 0 || return_due[0] != cycle) begin
          fail($sformatf("unexpected return_take, due %0d", (return_due.size() > 0) ? return_due[0] : -1));
        end else begin
          void'(return_due.pop_front());
        end
      end
      if (return_due.size() > 0 && return_due[0] < cycle) begin
        fail("missed return_take");
        void'(return_due.pop_front());
      end

      // frame stream
      if (frame_valid) begin
        pipe_until = cycle + PIPE_TAIL;
        if (frame_first) begin
          if (expected.size() == 0) begin
            fail("frame without a block");
          end else begin
            frame_block = expected.pop_front();
            if (cycle != frame_block.slot + 2) fail($sformatf("first frame word at S+%0d", cycle - frame_block.slot));
            if (frame_ratio != frame_block.ratio || frame_mask != frame_block.mask || frame_slope != frame_block.slope || frame_stride != frame_block.stride) begin
              fail("frame descriptor");
            end
          end
          frame_word = 0;
        end
        if (frame_index != 5'(frame_word) || frame_last != (frame_word == HALF - 1)) fail("frame index or last");
        if (frame_data !== frame_block.words[frame_word]) fail($sformatf("frame word %0d: %h expected %h", frame_word, frame_data, frame_block.words[frame_word]));
        if (!busy) fail("busy low while a frame word leaves");
        frames_checked++;
        if (frame_word == HALF - 1) blocks_checked++;
        frame_word++;
      end
    end else if (smp_ready) begin
      fail("ready high in reset");
    end
    cycle++;
  end

  initial begin
    repeat (20) @(posedge clk_root);
    root_ready_allow <= 1'b1;
    repeat (2) @(posedge clk_root);
    root_reset_n <= 1'b1;
    in_reset = 1'b0;
    reset_release = cycle;

    repeat (RESET_AT) @(posedge clk_root);

    // reset in mid traffic: the ready gate falls at once, the synchronous reset two edges later
    #0.3;
    root_ready_allow = 1'b0;
    #0.2;
    in_reset = 1'b1;
    repeat (2) @(posedge clk_root);
    root_reset_n <= 1'b0;
    repeat (32) @(posedge clk_root);
    expected.delete();
    return_due.delete();
    position = -1;
    root_ready_allow <= 1'b1;
    model_ratio = RATIO_4_3;
    model_mask = '1;
    model_slope = '0;
    model_stride = 7'd1;
    restart = 1'b1;
    last_first = -1;
    first_after_reset = -1;
    pipe_until = 0;
    receiving = 1'b0;
    drops_expected = drops_seen;
    repeat (2) @(posedge clk_root);
    root_reset_n <= 1'b1;
    in_reset = 1'b0;
    reset_release = cycle;

    repeat (RUN_CYCLES - RESET_AT) @(posedge clk_root);
    traffic_off = 1'b1;
    repeat (PIPE_TAIL) @(posedge clk_root);
    if (expected.size() != 0) fail($sformatf("%0d blocks never framed", expected.size()));
    if (return_due.size() != 0) fail($sformatf("%0d return hand-offs missing", return_due.size()));
    if (drops_seen != drops_expected) fail($sformatf("%0d drop pulses, expected %0d", drops_seen, drops_expected));
    $display("framer N=%0d: %0d blocks, %0d words, %0d empty, %0d returns, %0d drops, %0d takes, %0d restarts, %0d errors", BLOCK_POINTS, blocks_checked, frames_checked, empty_windows, returns_seen, drops_seen, takes, restarts, errors);
    if (errors == 0 && blocks_checked > 100) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
