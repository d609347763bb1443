module rsmp_out_reorder
  import rsmp_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        inv_valid,
  input  logic        inv_first,
  input  logic        inv_last,
  input  logic [4:0]  inv_index,
  input  logic [31:0] inv_data0,
  input  logic [31:0] inv_data1,
  input  logic [1:0]  inv_ratio,
  input  logic [2:0]  inv_carry,
  input  logic [1:0]  div_count,
  output logic        kept_valid,
  output logic        kept_count,
  output logic [39:0] kept_data,
  output logic        busy
);

  // last kept word and slot alignment per ratio
  localparam int LAST_WORD_2_3 = (inverse_points(RATIO_2_3) - kept_start(RATIO_2_3)) / 2 - 1;
  localparam int LAST_WORD_1 = (inverse_points(RATIO_1) - kept_start(RATIO_1)) / 2 - 1;
  localparam int LAST_WORD_4_3 = (inverse_points(RATIO_4_3) - kept_start(RATIO_4_3)) / 2 - 1;
  localparam bit ALIGN_2_3 = (slot_cycles(RATIO_2_3) % 4) != 0;
  localparam bit ALIGN_1 = (slot_cycles(RATIO_1) % 4) != 0;
  localparam bit ALIGN_4_3 = (slot_cycles(RATIO_4_3) % 4) != 0;

  function automatic logic [9:0] round_sample(input logic [15:0] value);
    logic [14:0] rounded;
    rounded = {value[15], value[15:2]} + {14'd0, value[1]};
    if (rounded[14:9] == {6{rounded[9]}}) begin
      return rounded[9:0];
    end
    if (rounded[14]) begin
      return 10'h200;
    end
    return 10'h1ff;
  endfunction

  // block descriptor
  logic [3:0] window_start;
  logic [4:0] last_word;
  logic       align_reads;
  logic [3:0] first_sample;

  always_comb begin
    case (inv_ratio)
      RATIO_2_3: begin
        window_start = 4'(kept_start(RATIO_2_3));
        last_word = 5'(LAST_WORD_2_3);
        align_reads = ALIGN_2_3;
      end
      RATIO_1: begin
        window_start = 4'(kept_start(RATIO_1));
        last_word = 5'(LAST_WORD_1);
        align_reads = ALIGN_1;
      end
      default: begin
        window_start = 4'(kept_start(RATIO_4_3));
        last_word = 5'(LAST_WORD_4_3);
        align_reads = ALIGN_4_3;
      end
    endcase
  end

  // the window ends on an even index for every ratio, so only its first word can hold a single sample
  assign first_sample = window_start - {inv_carry[2], inv_carry};

  logic [4:0] block_first_word;
  logic       block_single;
  logic [4:0] block_last_word;
  logic       block_align;

  always_ff @(posedge clk) begin
    if (inv_valid && inv_first) begin
      block_first_word <= {2'd0, first_sample[3:1]};
      block_single <= first_sample[0];
      block_last_word <= last_word;
      block_align <= align_reads;
    end
  end

  // write side
  logic write_bank;
  logic write_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_bank <= 1'b0;
      write_open <= 1'b0;
    end else if (inv_valid) begin
      write_open <= !inv_last;
      if (inv_last) begin
        write_bank <= !write_bank;
      end
    end
  end

  // read sequencer
  logic       read_pending;
  logic       read_started;
  logic       read_bank;
  logic [4:0] read_address;
  logic [4:0] read_last;
  logic       read_single;
  logic       read_align;
  logic       read_parity;
  logic       read_go;

  // At a slot that is not a multiple of four cycles, blocks arrive here in two divider phases two cycles
  // apart. The first read then waits for the decision cycle at count 0 or 3, whichever has the parity of
  // its natural cycle, so the wait is 0 or 2 cycles and every block's reads keep the same distance to the
  // clk_qtr edge. Kept words then reach the gearbox at count 2 or 3, close to the transfer.
  assign read_go = read_pending && (read_started || !read_align || (div_count == {read_parity, read_parity}));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_started <= 1'b0;
    end else if (inv_valid && inv_last) begin
      read_pending <= 1'b1;
      read_started <= 1'b0;
    end else if (read_go) begin
      read_started <= 1'b1;
      if (read_address == read_last) begin
        read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inv_valid && inv_last) begin
      read_bank <= write_bank;
      read_address <= block_first_word;
      read_last <= block_last_word;
      read_single <= block_single;
      read_align <= block_align;
      read_parity <= !div_count[0];
    end else if (read_go) begin
      read_address <= read_address + 5'd1;
    end
  end

  // macro pins, registered
  logic [39:0] write_samples;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        write_here;
    logic        read_here;
    logic        enable;
    logic        write;
    logic [4:0]  address;
    logic [45:0] read_data;

    assign write_here = inv_valid && (write_bank == 1'(bank));
    assign read_here = read_go && (read_bank == 1'(bank));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= write_here || read_here;
        write <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        address <= inv_index;
      end else if (read_here) begin
        address <= read_address;
      end
    end

    rsmp_sram_32x46 u_sram (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata ({6'd0, write_samples}),
      .rdata (read_data)
    );
  end

  // rounding to 10 bits
  always_ff @(posedge clk) begin
    if (inv_valid) begin
      write_samples[39:30] <= round_sample(inv_data1[31:16]);
      write_samples[29:20] <= round_sample(inv_data1[15:0]);
      write_samples[19:10] <= round_sample(inv_data0[31:16]);
      write_samples[9:0] <= round_sample(inv_data0[15:0]);
    end
  end

  // read data tracking
  logic issue_valid;
  logic issue_bank;
  logic issue_single;
  logic data_valid;
  logic data_bank;
  logic data_single;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      data_valid <= 1'b0;
      kept_valid <= 1'b0;
    end else begin
      issue_valid <= read_go;
      data_valid <= issue_valid;
      kept_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      issue_bank <= read_bank;
      issue_single <= read_single && !read_started;
    end
    if (issue_valid) begin
      data_bank <= issue_bank;
      data_single <= issue_single;
    end
  end

  // kept samples out
  logic [39:0] read_word;

  assign read_word = data_bank ? g_bank[1].read_data[39:0] : g_bank[0].read_data[39:0];

  always_ff @(posedge clk) begin
    if (data_valid) begin
      kept_count <= !data_single;
      kept_data[39:20] <= read_word[39:20];
      kept_data[19:0] <= data_single ? read_word[39:20] : read_word[19:0];
    end
  end

  assign busy = write_open || read_pending || g_bank[0].enable || g_bank[1].enable || data_valid || kept_valid;

endmodule
