  // scenario files
  logic [127:0] block_line [MAX_BLOCKS];
  logic [39:0] input_word [MAX_INPUT];
  logic [159:0] expected_word [MAX_WORDS];
  logic [31:0] count_line [2];
  string scenario = "";
  string path_names [4] = '{"counts.hex", "blocks.hex", "samples.hex", "expected.hex"};
  int num_blocks = 0;
  int num_words = 0;

  // block descriptors and what the specification derives from them
  int gap_of [MAX_BLOCKS];
  config_t set_of [MAX_BLOCKS];
  int return_of [MAX_BLOCKS];
  int tau_of [MAX_BLOCKS];
  int carry_of [MAX_BLOCKS];
  bit clip_of [MAX_BLOCKS];
  int points_of [MAX_BLOCKS];
  int kept_of [MAX_BLOCKS];
  int kept_from [MAX_BLOCKS];
  int kept_before [MAX_BLOCKS + 1];

  // what one pass of a scenario saw
  int end_block = 0;
  int words_expected = 0;
  int accept_edge [MAX_BLOCKS];
  int window_of [MAX_BLOCKS];
  int handoff_edge [MAX_BLOCKS];
  int last_word_edge [MAX_BLOCKS];
  int apply_edge [MAX_BLOCKS];
  bit cfg_done [MAX_BLOCKS];
  int cfg_edge [MAX_BLOCKS];
  int delivered [MAX_BLOCKS];
  int word_edge [MAX_WORDS];
  int word_index = 0;
  bit collect_on = 1'b0;
  bit scenario_abort = 1'b0;
  int threads_alive = 0;
  int window_base = 0;
  int extra_windows = 0;
  int mismatches = 0;
  int total_mismatches = 0;
  bit keep_going = 1'b0;

  // options of a pass
  bit idle_spans = 1'b0;
  int idle_count = 0;
  int sweep_mode = 0;
  bit returns_edges = 1'b0;
  bit first_cycle_return = 1'b0;
  int first_block_return = 0;

  // results over the run
  int latency_max = -1;
  int latency_block = -1;
  bit moved_data = 1'b0;
  int passes = 0;
  bit [31:0] slot_offsets_seen = '0;
  bit [31:0] window_offsets_seen = '0;
  bit [15:0] return_phases_seen = '0;

  function automatic int signed_field(logic [31:0] value, int width);
    logic [31:0] shifted;
    shifted = value << (32 - width);
    return $signed(shifted) >>> (32 - width);
  endfunction

  task automatic load_scenario(string name);
    string folder;
    string path;
    int handle;
    int tau;
    int wide;
    int steps;
    int step;
    int carry;
    logic [127:0] line;
    folder = {"tests/cases/", (BLOCK_POINTS == 36) ? "n36_" : "", name, "/"};
    foreach (count_line[i])
      count_line[i] = '0;
    foreach (path_names[i]) begin
      path = {folder, path_names[i]};
      handle = $fopen(path, "r");
      if (handle == 0)
        fail($sformatf("scenario file %s is missing", path));
      $fclose(handle);
    end
    $readmemh({folder, "counts.hex"}, count_line);
    num_blocks = int'(count_line[0]);
    num_words = int'(count_line[1]);
    if (num_blocks < 1 || num_blocks > MAX_BLOCKS || num_words > MAX_WORDS)
      fail($sformatf("scenario %s: %0d blocks and %0d words do not fit the bench", name, num_blocks, num_words));
    $readmemh({folder, "blocks.hex"}, block_line, 0, num_blocks - 1);
    $readmemh({folder, "samples.hex"}, input_word, 0, num_blocks * HALF_POINTS - 1);
    if (num_words > 0)
      $readmemh({folder, "expected.hex"}, expected_word, 0, num_words - 1);
    scenario = name;

    // tau, carry and kept window of every block
    tau = 0;
    kept_before[0] = 0;
    for (int b = 0; b < num_blocks; b++) begin
      line = block_line[b];
      gap_of[b] = int'(line[127:120]);
      set_of[b].ratio = line[119:118];
      set_of[b].stride = line[117:111];
      set_of[b].slope = line[110:95];
      set_of[b].mask = line[94:31];
      return_of[b] = signed_field({8'b0, line[30:7]}, 24);
      set_of[b].position = line[6:0];
      if (set_of[b].ratio == 2'd3)
        fail($sformatf("scenario %s: block %0d has ratio code 3", name, b));

      // a pass starts from rst_n, so block 0 takes the line steps up to its position
      steps = (b == 0) ? int'(set_of[b].position) + 1 : int'(set_of[b].stride);
      wide = tau + steps * signed_field({16'b0, set_of[b].slope}, 16) + return_of[b];
      tau = signed_field(wide, 16);
      tau_of[b] = tau;
      step = signed_field({16'b0, set_of[b].slope}, 16) + ((set_of[b].position == 0) ? return_of[b] : 0);
      carry = -((tau - step + 32768) >>> 16);
      clip_of[b] = carry > CARRY_LIMIT || carry < -CARRY_LIMIT;
      if (carry > CARRY_LIMIT)
        carry = CARRY_LIMIT;
      if (carry < -CARRY_LIMIT)
        carry = -CARRY_LIMIT;
      carry_of[b] = carry;
      points_of[b] = inverse_points(set_of[b].ratio);
      kept_from[b] = kept_start(set_of[b].ratio) - carry;
      kept_of[b] = points_of[b] - 2 * kept_start(set_of[b].ratio) + carry;
      kept_before[b + 1] = kept_before[b] + kept_of[b];
    end
    if (kept_before[num_blocks] / 8 != num_words)
      fail($sformatf("scenario %s: the kept windows give %0d samples, so %0d words, but counts.hex says %0d",
                     name, kept_before[num_blocks], kept_before[num_blocks] / 8, num_words));
    $display("scenario %s: %0d blocks, %0d words", name, num_blocks, num_words);
  endtask

  // a pass sends blocks [0, blocks) of the loaded scenario
  task automatic pass_init(int blocks);
    end_block = (blocks < 0 || blocks > num_blocks) ? num_blocks : blocks;
    words_expected = kept_before[end_block] / 8;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      accept_edge[b] = -1;
      window_of[b] = -1;
      handoff_edge[b] = -1;
      last_word_edge[b] = -1;
      apply_edge[b] = -1;
      cfg_done[b] = 1'b0;
      cfg_edge[b] = -1;
      delivered[b] = 0;
    end
    word_index = 0;
    mismatches = 0;
    extra_windows = 0;
    scenario_abort = 1'b0;
    window_base = window_count;
    collect_on = 1'b1;
    passes++;
  endtask

  // samples in: windows, handshakes and the take of the applied set
  int window_count = 0;
  int window_cycle = 0;
  int last_open = -1;
  bit window_took_block = 1'b0;
  bit ready_before = 1'b0;
  bit schedule_known = 1'b0;
  logic [1:0] window_ratio = 2'd2;
  int sending_block = -1;
  int words_taken = 0;

  always @(posedge probe) begin : samples_in
    int upcoming;
    bit opens;
    bit ratio_change;
    int open_edge;
    upcoming = edge_count + 1;
    if (!rst_n) begin
      ready_before = 1'b0;
      window_cycle = 0;
      schedule_known = 1'b0;
    end
    else begin
      opens = smp_ready && (!ready_before || window_cycle == HALF_POINTS);
      if (opens) begin
        open_edge = upcoming - 1;
        window_count++;
        window_took_block = smp_valid;
        if (first_window_deadline >= 0) begin
          if (open_edge > first_window_deadline)
            fail($sformatf("first window after rst_n opened at edge %0d, later than 16 clk_qtr edges (edge %0d)",
                           open_edge, first_window_deadline));
          first_window_deadline = -1;
        end

        // the take of a pending set
        ratio_change = 1'b0;
        if (apply_pending && apply_land_edge < open_edge) begin
          ratio_change = staged_shadow.ratio != applied_shadow.ratio;
          applied_shadow = staged_shadow;
          apply_pending = 1'b0;
          apply_take_edge = open_edge;
        end

        // slot schedule
        if (!schedule_known || ratio_change) begin
          if (!qtr_edge(open_edge + HALF_POINTS))
            fail($sformatf("first slot after reset or a ratio change starts at edge %0d, not at a terminal count",
                           open_edge + HALF_POINTS));
          if (schedule_known && open_edge - last_open < slot_cycles(window_ratio))
            fail($sformatf("window after a ratio change opened %0d cycles after the last, less than a slot",
                           open_edge - last_open));
        end
        else if (open_edge - last_open != slot_cycles(window_ratio))
          fail($sformatf("window opened %0d cycles after the last one, the slot is %0d",
                         open_edge - last_open, slot_cycles(window_ratio)));
        schedule_known = 1'b1;
        window_ratio = applied_shadow.ratio;
        last_open = open_edge;
        window_cycle = 1;
      end
      else if (window_cycle != 0) begin
        window_cycle = (window_cycle == HALF_POINTS) ? 0 : window_cycle + 1;
        if (window_cycle >= 2 && !window_took_block && smp_ready)
          fail("smp_ready stayed high after the first cycle of an empty window");
        if (window_cycle >= 2 && window_took_block && !smp_ready)
          fail($sformatf("smp_ready fell in cycle %0d of a window that took a block", window_cycle));
      end

      if (smp_valid && smp_ready) begin
        if (sending_block < 0 || words_taken >= HALF_POINTS)
          fail("a word was taken with no block presented");
        if (words_taken == 0) begin
          if (!opens)
            fail($sformatf("block %0d started outside the first cycle of a window", sending_block));
          if (applied_shadow !== set_of[sending_block])
            fail($sformatf("bench: block %0d entered a window whose applied set (ratio %0d, mask %h, slope %0d, stride %0d, position %0d) is not its own (ratio %0d, mask %h, slope %0d, stride %0d, position %0d); apply pending %0d from edge %0d",
                           sending_block, applied_shadow.ratio, applied_shadow.mask, applied_shadow.slope, applied_shadow.stride,
                           applied_shadow.position, set_of[sending_block].ratio, set_of[sending_block].mask,
                           set_of[sending_block].slope, set_of[sending_block].stride, set_of[sending_block].position,
                           apply_pending, apply_land_edge));
          accept_edge[sending_block] = upcoming;
          window_of[sending_block] = window_count;
          handoff_edge[sending_block] = qtr_floor(upcoming + HALF_POINTS - 1 + RETURN_OFFSET);
        end
        words_taken++;
        if (words_taken == HALF_POINTS)
          last_word_edge[sending_block] = upcoming;
        moved_data = 1'b1;
        progress();
      end
      ready_before = smp_ready;
    end
  end

  // distributor
  task automatic distribute();
    int base;
    int raise_edge;
    int held;
    threads_alive++;
    for (int b = 0; b < end_block; b++) begin
      base = (b == 0) ? window_base : window_of[b - 1];
      raise_edge = -1;
      if (idle_spans && b > 0 && gap_of[b] >= 3) begin
        raise_edge = last_word_edge[b - 1] + 1000 + idle_count % 4;
        idle_count++;
        trace($sformatf("block %0d: smp_valid low from edge %0d to edge %0d", b, last_word_edge[b - 1], raise_edge));
      end
      held = (raise_edge < 0) ? held_slots(b) : 0;
      if (held > 0)
        $display("note: scenario %s block %0d goes %0d slots after block %0d, not %0d, so its returns of %0d get %0d clk_qtr edges",
                 scenario, b, gap_of[b] + 1 + held, b - 1, gap_of[b] + 1, return_of[b],
                 return_edges(b, gap_of[b] + 1 + held));
      // a set that lands at the edge where a window opens is for the next window
      while (!(window_count >= base + ((raise_edge < 0) ? gap_of[b] + held : 0) && cfg_done[b] && cfg_edge[b] < edge_count
               && edge_count >= raise_edge)) begin
        smp_valid = 1'b0;
        sending_block = -1;
        at_drive();
        if (scenario_abort) begin
          threads_alive--;
          return;
        end
      end
      if (raise_edge < 0 && b > 0 && window_count > base + gap_of[b] + held) begin
        extra_windows += window_count - (base + gap_of[b] + held);
        trace($sformatf("block %0d goes %0d windows late", b, window_count - (base + gap_of[b] + held)));
      end
      sending_block = b;
      words_taken = 0;
      while (words_taken < HALF_POINTS) begin
        smp_valid = 1'b1;
        smp_data = input_word[b * HALF_POINTS + words_taken];
        at_drive();
        if (scenario_abort) begin
          threads_alive--;
          return;
        end
      end
    end
    smp_valid = 1'b0;
    sending_block = -1;
    threads_alive--;
  endtask

  // opening of block k's window, from the slot schedule, when it can be known ahead
  function automatic int predict_window(int k);
    if (k < 1 || accept_edge[k - 1] < 0 || set_of[k].ratio != set_of[k - 1].ratio || idle_spans || !cfg_done[k])
      return -1;
    return accept_edge[k - 1] - 1 + (gap_of[k] + held_slots(k) + 1) * slot_cycles(set_of[k - 1].ratio);
  endfunction

  function automatic int window_edge(int k);
    return (accept_edge[k] >= 0) ? accept_edge[k] - 1 : predict_window(k);
  endfunction

  task automatic wait_apply_taken();
    logic [31:0] data;
    int accepted;
    bit completed;
    do begin
      axi_read(REG_CONTROL, data, accepted, completed);
      if (!completed || scenario_abort)
        return;
      if (data[0] === 1'b0 && apply_pending)
        fail($sformatf("CONTROL.apply read 0 at edge %0d before any window took the set", accepted));
      if (data[0] === 1'b1 && !apply_pending && accepted > apply_take_edge + 8)
        fail($sformatf("CONTROL.apply still read 1 at edge %0d, the window at edge %0d took the set",
                       accepted, apply_take_edge));
    end while (data[0] !== 1'b0);
  endtask

  task automatic write_changes(config_t target, input int finish_edge);
    logic [7:0] addresses [5];
    logic [31:0] values [5];
    int count;
    int landed;
    bit completed;
    count = 0;
    if (target.mask[31:0] != staged_shadow.mask[31:0]) begin
      addresses[count] = REG_MASK_LOW;
      values[count] = target.mask[31:0];
      count++;
    end
    if (target.mask[63:32] != staged_shadow.mask[63:32]) begin
      addresses[count] = REG_MASK_HIGH;
      values[count] = target.mask[63:32];
      count++;
    end
    if (target.ratio != staged_shadow.ratio) begin
      addresses[count] = REG_RATIO;
      values[count] = {30'b0, target.ratio};
      count++;
    end
    if (target.slope != staged_shadow.slope) begin
      addresses[count] = REG_SLOPE;
      values[count] = {16'b0, target.slope};
      count++;
    end
    if (target.stride != staged_shadow.stride || target.position != staged_shadow.position) begin
      addresses[count] = REG_STRIDE;
      values[count] = stride_value(target);
      count++;
    end
    // a write takes two clk_half cycles, so start early enough to end at finish_edge
    if (finish_edge >= 0)
      while (edge_count + 4 * count < finish_edge && !scenario_abort)
        to_half_drive();
    for (int i = 0; i < count; i++) begin
      axi_write(addresses[i], values[i], 4'hF, (finish_edge >= 0) ? 0 : pick(0, 2), landed, completed);
      if (!completed)
        return;
    end
  endtask

  // configuration: staged registers, then apply, landing after the previous block's window opened
  task automatic configure();
    int target;
    int earliest;
    int open;
    int chosen;
    int span;
    int landed;
    bit completed;
    threads_alive++;
    for (int b = 0; b < end_block; b++) begin
      if (scenario_abort)
        break;
      if (set_of[b] == (apply_pending ? staged_shadow : applied_shadow)) begin
        cfg_done[b] = 1'b1;
        continue;
      end
      if (apply_pending)
        wait_apply_taken();
      if (scenario_abort)
        break;

      // where the apply should land, counted from the opening of the previous block's window
      target = -1;
      open = -1;
      if (b > 0 && sweep_mode != 0) begin
        span = (sweep_mode == 1) ? slot_cycles(set_of[b - 1].ratio) / 2 : HALF_POINTS / 2;
        while (window_edge(b - 1) < 0 && !scenario_abort)
          at_drive();
        open = window_edge(b - 1);
        earliest = edge_count + 3 + 4 * config_writes(set_of[b]);
        chosen = -1;
        for (int k = 0; k < span && chosen < 0; k++)
          if (open + 2 * k >= earliest && !offset_seen(sweep_mode, k))
            chosen = k;
        if (chosen < 0)
          chosen = (earliest - open + 1) / 2;
        if (chosen < 0)
          chosen = 0;
        if (chosen >= span)
          chosen = span - 1;
        target = open + 2 * chosen;
      end
      write_changes(set_of[b], (target >= 0) ? target - 2 : -1);
      if (scenario_abort)
        break;
      if (b > 0 && target < 0)
        while (accept_edge[b - 1] < 0 && !scenario_abort)
          at_drive();
      if (target >= 0)
        while (edge_count < target - 2 && !scenario_abort)
          at_drive();
      if (scenario_abort)
        break;
      apply_block = b;
      axi_write(REG_CONTROL, 32'h1, 4'h1, (target >= 0) ? 0 : pick(0, 2), landed, completed);
      apply_block = -1;
      if (!completed)
        break;
      apply_edge[b] = landed;
      trace($sformatf("apply for block %0d landed at edge %0d, target %0d, previous window %0d", b, landed, target,
                      (b > 0) ? window_edge(b - 1) : -1));
      if (b > 0 && accept_edge[b - 1] >= 0 && landed < accept_edge[b - 1] - 1)
        fail($sformatf("bench: apply for block %0d landed at edge %0d, before the window of block %0d", b, landed, b - 1));
      if (target >= 0)
        note_offset(b, landed, open);
      cfg_done[b] = 1'b1;
    end
    threads_alive--;
  endtask

  function automatic int config_writes(config_t target);
    int count;
    count = 0;
    count += (target.mask[31:0] != staged_shadow.mask[31:0]) ? 1 : 0;
    count += (target.mask[63:32] != staged_shadow.mask[63:32]) ? 1 : 0;
    count += (target.ratio != staged_shadow.ratio) ? 1 : 0;
    count += (target.slope != staged_shadow.slope) ? 1 : 0;
    count += (target.stride != staged_shadow.stride || target.position != staged_shadow.position) ? 1 : 0;
    return count;
  endfunction

  function automatic bit offset_seen(int mode, int k);
    return (mode == 1) ? slot_offsets_seen[k] : window_offsets_seen[k];
  endfunction

  task automatic note_offset(int b, int landed, int open);
    int offset;
    offset = (landed - open) / 2;
    if (landed < open)
      return;
    if (sweep_mode == 1 && set_of[b - 1].ratio == RATIO_4_3 && offset < slot_cycles(RATIO_4_3) / 2)
      slot_offsets_seen[offset] = 1'b1;
    if (sweep_mode == 2 && offset < HALF_POINTS / 2)
      window_offsets_seen[offset] = 1'b1;
  endtask

  // timing-phase returns: every block gets exactly its listed sum, split over the clk_qtr edges that belong to it
  int wake_offsets [7] = '{1, 2, 3, 7, 15, 31, 50};
  int wake_pieces = 0;

  function automatic bit wake_point(int since);
    foreach (wake_offsets[i])
      if (since == 4 * wake_offsets[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int signed_pick(int low, int high);
    return pick(low, high) * ((pick(0, 1) == 1) ? 1 : -1);
  endfunction

  // the returns sum saturates at 24 bits
  localparam int RETURN_TOP = (1 << (RETURN_SUM_BITS - 1)) - 1;
  localparam int RETURN_BOTTOM = -(1 << (RETURN_SUM_BITS - 1));
  localparam int RAIL_NEAR = 1 << (RETURN_SUM_BITS - 2);
  localparam int RAIL_OVERSHOOT = 4;

  function automatic int return_add(int sum, int piece);
    int total;
    total = sum + piece;
    if (total > RETURN_TOP)
      return RETURN_TOP;
    if (total < RETURN_BOTTOM)
      return RETURN_BOTTOM;
    return total;
  endfunction

  function automatic bit rail_block(int b);
    return return_of[b] > RAIL_NEAR || return_of[b] < -RAIL_NEAR;
  endfunction

  localparam int RETURN_PIECE = 24000;
  localparam int RETURN_FULL = 32767;

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // clk_qtr edges that take returns for block b when it comes the given number of slots after block b - 1
  function automatic int return_edges(int b, int slots);
    int start;
    start = accept_edge[b - 1] - 1 + HALF_POINTS + slots * slot_cycles(set_of[b - 1].ratio);
    return (qtr_floor(start + RETURN_OFFSET) - handoff_edge[b - 1]) / 4;
  endfunction

  // Hold a block back by whole slots when full-scale returns at the edges of its slot cannot make up its listed sum,
  // because the returns sampled in the empty slots go to it as after any idle span. At N = 36 an 18-cycle slot has
  // only four or five clk_qtr edges. A ratio change drains the pipeline, which leaves edges enough.
  function automatic int held_slots(int b);
    if (b < 1 || accept_edge[b - 1] < 0 || idle_spans || set_of[b].ratio != set_of[b - 1].ratio)
      return 0;
    for (int held = 0; held < 4; held++)
      if (magnitude(return_of[b]) <= RETURN_FULL * return_edges(b, gap_of[b] + 1 + held))
        return held;
    return 4;
  endfunction

  // pieces of 24000, or even shares where the edges left are too few for that
  function automatic int large_piece(int rest, int left);
    int size;
    size = RETURN_PIECE;
    if (magnitude(rest) > RETURN_PIECE * (left - 1) + RETURN_FULL)
      size = (magnitude(rest) + left - 1) / left;
    if (size > RETURN_FULL)
      size = RETURN_FULL;
    return (rest > 0) ? size : -size;
  endfunction

  task automatic drive_returns();
    int b;
    int sample_edge;
    int left;
    int rest;
    int piece;
    int words_before;
    int idle_from;
    bit send;
    bit counted;
    int rail_pieces;
    threads_alive++;
    b = 0;
    idle_from = -1;
    rail_pieces = 0;
    forever begin
      to_qtr_drive();
      tph_valid = 1'b0;
      tph_phase = 16'(pick(0, 65535));
      if (scenario_abort)
        break;
      sample_edge = edge_count + 4;

      // ignored while rst_n is low, and summed into nothing that a block sees
      if (!rst_n) begin
        tph_valid = 1'b1;
        tph_phase = 16'(signed_pick(20000, 32767));
        continue;
      end
      if (first_cycle_return) begin
        first_cycle_return = 1'b0;
        tph_valid = 1'b1;
        tph_phase = 16'(signed_pick(500, 3000));
        continue;
      end
      if (rst_rise_edge < 0 || sample_edge <= rst_rise_edge + 24)
        continue;
      if (first_block_return != 0 && b == 0) begin
        tph_valid = 1'b1;
        tph_phase = 16'(first_block_return);
        trace($sformatf("uncounted return %0d at edge %0d for block 0", first_block_return, sample_edge));
        first_block_return = 0;
        continue;
      end

      while (b < end_block && accept_edge[b] >= 0 && handoff_edge[b] < sample_edge) begin
        if (delivered[b] != return_of[b])
          fail($sformatf("bench: block %0d got returns of %0d, listed %0d", b, delivered[b], return_of[b]));
        b++;
        idle_from = -1;
        rail_pieces = 0;
      end
      if (b >= end_block)
        break;

      // returns while the slice is idle, 1 to 50 clk_qtr cycles after the last word of the blocks before
      if (b > 0 && idle_from < 0 && accept_edge[b] < 0) begin
        words_before = kept_before[b] / 8;
        if (words_before > 0 && word_index >= words_before && edge_count > word_edge[words_before - 1] + 40)
          idle_from = -2;
        else if (words_before > 0 && word_index >= words_before)
          idle_from = word_edge[words_before - 1];
      end

      rest = return_of[b] - delivered[b];
      left = (accept_edge[b] >= 0) ? (handoff_edge[b] - sample_edge) / 4 + 1 : 1000;
      send = 1'b0;
      piece = 0;
      if (left == 1) begin
        if (rest > 32767 || rest < -32768)
          fail($sformatf("bench: %0d of the returns of block %0d are left for its last clk_qtr edge", rest, b));
        send = rest != 0 || pick(0, 3) == 0;
        piece = rest;
      end
      // a block listed near a rail gets full-scale returns until the sum sits in the rail and has overflowed it a few times
      else if (rail_block(b) && rail_pieces < RAIL_OVERSHOOT) begin
        send = 1'b1;
        piece = (return_of[b] > 0) ? 32767 : -32768;
        if (delivered[b] == ((return_of[b] > 0) ? RETURN_TOP : RETURN_BOTTOM))
          rail_pieces++;
      end
      else if (magnitude(rest) > RETURN_PIECE) begin
        send = 1'b1;
        piece = large_piece(rest, left);
      end
      else if (idle_from >= 0 && accept_edge[b] < 0 && wake_point(sample_edge - idle_from)) begin
        send = 1'b1;
        piece = signed_pick(1, 6000);
        wake_pieces++;
      end
      else if (returns_edges && left == 2) begin
        send = 1'b1;
        piece = rest - signed_pick(500, 6000);
      end
      else if (returns_edges && b > 0 && sample_edge == handoff_edge[b - 1] + 4) begin
        send = 1'b1;
        piece = signed_pick(500, 6000);
      end
      else if (pick(0, 3) == 0) begin
        send = 1'b1;
        piece = pick(-3000, 3000);
      end
      if (send) begin
        tph_valid = 1'b1;
        tph_phase = 16'(piece);
        delivered[b] = return_add(delivered[b], piece);
        trace($sformatf("return %0d at edge %0d for block %0d", piece, sample_edge, b));
        if (accept_edge[b] >= 0 && left <= 16)
          return_phases_seen[left - 1] = 1'b1;
      end
    end
    tph_valid = 1'b0;
    threads_alive--;
  endtask

  // equalizer output
  logic eq_valid_before = 1'b0;
  logic [159:0] eq_data_before = '0;
  bit eq_watch = 1'b0;

  always @(posedge probe) begin : equalizer_out
    int upcoming;
    upcoming = edge_count + 1;
    if (eq_watch && !qtr_edge(edge_count) && rst_n && (eq_valid !== eq_valid_before || eq_data !== eq_data_before))
      fail("eq_valid or eq_data changed at a clk_core edge that is not a clk_qtr edge");
    eq_valid_before = eq_valid;
    eq_data_before = eq_data;
    if (eq_watch && qtr_edge(upcoming)) begin
      if (!rst_n && eq_valid && rst_low_qtr_edges >= READY_FALL_EDGES)
        fail($sformatf("eq_valid high at the clk_qtr edge %0d after rst_n was asserted", rst_low_qtr_edges + 1));
      if (eq_valid)
        take_word(upcoming);
    end
  end

  task automatic take_word(int upcoming);
    if (!collect_on)
      fail("eq_valid high with no block sent");
    if (word_index >= words_expected)
      fail($sformatf("scenario %s: word %0d is one more than the %0d expected from %0d blocks",
                     scenario, word_index, words_expected, end_block));
    if (eq_data !== expected_word[word_index]) begin
      mismatches++;
      total_mismatches++;
      if (mismatches <= 4)
        report_mismatch(word_index, upcoming);
      if (mismatches >= 4 && !keep_going)
        fail($sformatf("scenario %s: eq_data differs from the model", scenario));
    end
    word_edge[word_index] = upcoming;
    word_index++;
    progress();
  endtask

  task automatic report_mismatch(int index, int upcoming);
    int first_block;
    int last_block;
    first_block = 0;
    while (first_block + 1 <= end_block && kept_before[first_block + 1] <= 8 * index)
      first_block++;
    last_block = first_block;
    while (last_block + 1 < end_block && kept_before[last_block + 1] <= 8 * index + 7)
      last_block++;
    $display("MISMATCH scenario %s word %0d at clk_qtr edge %0d (blocks %0d to %0d)", scenario, index, upcoming,
             first_block, last_block);
    for (int b = first_block; b <= last_block; b++)
      $display("  block %0d: stride %0d, position %0d, slope %0d, returns %0d, expected tau_code %0d and carry %0d",
               b, set_of[b].stride, set_of[b].position, signed_field({16'b0, set_of[b].slope}, 16), return_of[b],
               tau_of[b], carry_of[b]);
    for (int s = 0; s < 8; s++)
      if (eq_data[20 * s +: 20] !== expected_word[index][20 * s +: 20])
        $display("  sample %0d: got I %0d Q %0d, expected I %0d Q %0d", s,
                 $signed(eq_data[20 * s +: 10]), $signed(eq_data[20 * s + 10 +: 10]),
                 $signed(expected_word[index][20 * s +: 10]), $signed(expected_word[index][20 * s + 10 +: 10]));
  endtask

  // latency of every kept sample whose word was completed by blocks in consecutive slots
  task automatic measure_latency();
    int word;
    int last;
    int position;
    int latency;
    bit steady;
    for (int b = 0; b < end_block; b++) begin
      if (accept_edge[b] < 0)
        break;
      for (int i = 0; i < kept_of[b]; i++) begin
        word = (kept_before[b] + i) / 8;
        if (word >= word_index)
          break;
        last = b;
        while (last + 1 < end_block && kept_before[last + 1] <= 8 * word + 7)
          last++;
        steady = 1'b1;
        for (int k = b + 1; k <= last; k++)
          if (accept_edge[k] < 0 || accept_edge[k] - accept_edge[k - 1] != slot_cycles(set_of[k - 1].ratio))
            steady = 1'b0;
        if (!steady)
          continue;
        position = (kept_from[b] + i) * BLOCK_POINTS / points_of[b];
        // word_edge is the clk_qtr edge at which the equalizer takes the word; it is presented one clk_qtr period earlier
        latency = word_edge[word] - 4 - (accept_edge[b] + position / 2);
        if (latency > latency_max) begin
          latency_max = latency;
          latency_block = b;
        end
        if (latency > LATENCY_LIMIT)
          fail($sformatf("scenario %s block %0d sample %0d: latency %0d cycles, over %0d", scenario, b,
                         kept_from[b] + i, latency, LATENCY_LIMIT));
      end
    end
  endtask

  // one pass: start the threads, then optionally wait for every word
  task automatic pass_start(int blocks);
    pass_init(blocks);
    fork
      distribute();
      configure();
      drive_returns();
    join_none
    #0;
  endtask

  task automatic pass_finish();
    int quiet;
    phase_name = $sformatf("scenario %s", scenario);
    while (threads_alive > 0)
      at_drive();
    while (word_index < words_expected) begin
      if (edge_count - progress_edge > WORD_WAIT_LIMIT)
        fail($sformatf("scenario %s: %0d of %0d words came out, and none in the last %0d cycles", scenario,
                       word_index, words_expected, WORD_WAIT_LIMIT));
      at_drive();
    end
    quiet = 0;
    while (quiet < 400) begin
      at_drive();
      quiet++;
    end
    if (mismatches > 0 && !keep_going)
      fail($sformatf("scenario %s: %0d words differ from the model", scenario, mismatches));
    if (mismatches > 0)
      $display("scenario %s: %0d of %0d words differ from the model", scenario, mismatches, word_index);
    measure_latency();
    if (extra_windows > 0)
      $display("note: scenario %s left %0d more empty slots than listed while the set was programmed", scenario,
               extra_windows);
    for (int b = 0; b < end_block; b++)
      if (clip_of[b])
        clipped_seen = 1'b1;
    $display("scenario %s: %0d blocks, %0d words matched, last word at edge %0d", scenario, end_block, word_index,
             (word_index > 0) ? word_edge[word_index - 1] : -1);
  endtask

  // stop a pass that a reset interrupts
  task automatic pass_abort();
    scenario_abort = 1'b1;
    while (threads_alive > 0)
      at_drive();
    smp_valid = 1'b0;
    sending_block = -1;
    tph_valid = 1'b0;
  endtask
