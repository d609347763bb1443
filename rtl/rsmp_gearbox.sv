module rsmp_gearbox (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clk_qtr,
  input  logic         qtr_reset_n,
  input  logic         div_terminal,
  input  logic         kept_valid,
  input  logic         kept_count,
  input  logic [39:0]  kept_data,
  output logic [159:0] eq_data,
  output logic         eq_valid,
  output logic         busy
);

  // packing
  logic [2:0]  pack_count;
  logic [19:0] pack_sample [8];
  logic [19:0] word_sample [8];
  logic        word_done;
  logic [19:0] kept_first;
  logic [19:0] kept_second;

  assign kept_first = kept_data[19:0];
  assign kept_second = kept_data[39:20];
  assign word_done = kept_valid && ((pack_count == 3'd7) || ((pack_count == 3'd6) && kept_count));

  // slot 0 takes the second sample when the first one closes a word
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (kept_valid && (pack_count == 3'(slot))) begin
        pack_sample[slot] <= kept_first;
      end else if (kept_valid && (pack_count == 3'(slot - 1))) begin
        pack_sample[slot] <= kept_second;
      end
    end
  end

  // a word closes with pack_count at 6 or 7, so its slot 0 is always held
  for (genvar slot = 0; slot < 8; slot++) begin : g_word
    if (slot == 0) begin : g_held
      always_comb begin
        word_sample[slot] = pack_sample[slot];
      end
    end else begin : g_filled
      always_comb begin
        if (pack_count == 3'(slot)) begin
          word_sample[slot] = kept_first;
        end else if (pack_count == 3'(slot - 1)) begin
          word_sample[slot] = kept_second;
        end else begin
          word_sample[slot] = pack_sample[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_count <= 3'd0;
    end else if (kept_valid) begin
      pack_count <= pack_count + {1'b0, kept_count, !kept_count};
    end
  end

  // word waiting for the clk_qtr edge
  logic [159:0] present_data;
  logic         present_valid;
  logic         present_toggle;

  always_ff @(posedge clk) begin
    if (word_done) begin
      present_data <= {word_sample[7], word_sample[6], word_sample[5], word_sample[4],
                       word_sample[3], word_sample[2], word_sample[1], word_sample[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      present_valid <= 1'b0;
      present_toggle <= 1'b0;
    end else if (word_done) begin
      present_valid <= 1'b1;
      present_toggle <= !present_toggle;
    end else if (div_terminal) begin
      present_valid <= 1'b0;
    end
  end

  assign busy = present_valid;

  // clk_qtr side
  // present_* to eq_* is a ratio path of one clk_core period. A word is taken only when the toggle differs
  // from the last one taken, so a word left valid by a clk_core gate that closed at the terminal count is
  // never sent twice.
  logic taken_toggle;
  logic take;

  assign take = present_valid && (present_toggle != taken_toggle);

  always_ff @(posedge clk_qtr) begin
    if (!qtr_reset_n) begin
      eq_valid <= 1'b0;
      taken_toggle <= 1'b0;
    end else begin
      eq_valid <= take;
      if (take) begin
        taken_toggle <= present_toggle;
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (take) begin
      eq_data <= present_data;
    end
  end

endmodule
