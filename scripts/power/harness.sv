`timescale 1ns/1ps

module power_harness (
  input logic clk_core,
  output logic full_window,
  output logic idle_window,
  output logic finished
);
  localparam int HALF_POINTS = 24;
  localparam int RETURN_OFFSET = 60;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_WORDS = MAX_BLOCKS * 8;
  localparam int RESET_RELEASE = 48;
  localparam int AXI_RESET_RELEASE = 40;

  // design ports
  logic rst_n = 1'b0;
  logic div_sync = 1'b0;
  logic [39:0] smp_data = '0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  wire [159:0] eq_data;
  wire eq_valid;
  logic [15:0] tph_phase = '0;
  logic tph_valid = 1'b0;
  logic s_axi_aresetn = 1'b0;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [7:0] scan_out;

  rsmp dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .div_sync(div_sync),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .eq_data(eq_data),
    .eq_valid(eq_valid),
    .tph_phase(tph_phase),
    .tph_valid(tph_valid),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(8'h00),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'h0000_0000),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(8'h00),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // scenario
  logic [127:0] block_line [MAX_BLOCKS];
  logic [39:0] input_word [MAX_BLOCKS * HALF_POINTS];
  logic [159:0] expected_word [MAX_WORDS];
  logic [31:0] count_line [2];
  int num_blocks = 0;
  int num_words = 0;
  int full_start_block = 12;
  int full_cycles = 1024;
  int drain_cycles = 600;
  int idle_cycles = 1024;
  string folder = "tests/cases/workload";

  initial begin
    void'($value$plusargs("scenario=%s", folder));
    void'($value$plusargs("full_start_block=%d", full_start_block));
    void'($value$plusargs("full_cycles=%d", full_cycles));
    void'($value$plusargs("drain_cycles=%d", drain_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $readmemh({folder, "/counts.hex"}, count_line);
    num_blocks = int'(count_line[0]);
    num_words = int'(count_line[1]);
    if (num_blocks < 1 || num_blocks > MAX_BLOCKS || num_words > MAX_WORDS) begin
      $display("HARNESS ERROR scenario %s: %0d blocks and %0d words do not fit", folder, num_blocks, num_words);
      $finish;
    end
    $readmemh({folder, "/blocks.hex"}, block_line, 0, num_blocks - 1);
    $readmemh({folder, "/samples.hex"}, input_word, 0, num_blocks * HALF_POINTS - 1);
    $readmemh({folder, "/expected.hex"}, expected_word, 0, num_words - 1);
    if (full_start_block * HALF_POINTS + full_cycles / 32 * HALF_POINTS > num_blocks * HALF_POINTS) begin
      $display("HARNESS ERROR full-load window runs past the last block of %s", folder);
      $finish;
    end
    $display("HARNESS scenario %s: %0d blocks, %0d words", folder, num_blocks, num_words);
  end

  // clk_core edges, counted at the rising edge
  int edge_count = 0;
  int sync_edge = -1;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    if (div_sync && sync_edge < 0)
      sync_edge <= edge_count + 1;
  end

  // reset sequence
  always @(negedge clk_core) begin
    div_sync <= edge_count == 3;
    if (edge_count == AXI_RESET_RELEASE)
      s_axi_aresetn <= 1'b1;
    if (edge_count == RESET_RELEASE)
      rst_n <= 1'b1;
  end

  // distributor: valid stays high from reset release until the last word is taken
  int taken = 0;
  int last_take_edge = -1;
  int full_start_edge = -1;

  int accept_edge [MAX_BLOCKS];

  initial
    foreach (accept_edge[b])
      accept_edge[b] = -1;

  always @(posedge clk_core) begin
    if (smp_valid && smp_ready) begin
      taken <= taken + 1;
      if (taken % HALF_POINTS == 0)
        accept_edge[taken / HALF_POINTS] <= edge_count + 1;
      if (taken == full_start_block * HALF_POINTS)
        full_start_edge <= edge_count + 1;
      if (taken == num_blocks * HALF_POINTS - 1)
        last_take_edge <= edge_count + 1;
    end
  end

  always @(negedge clk_core) begin
    if (rst_n && taken < num_blocks * HALF_POINTS) begin
      smp_valid <= 1'b1;
      smp_data <= input_word[taken];
    end
    else begin
      smp_valid <= 1'b0;
      smp_data <= '0;
    end
  end

  // timing-phase returns: each block's listed sum as one piece at the last clk_qtr edge that hands it over
  int return_block = 0;

  function automatic int handoff_edge(int b);
    int last;
    last = accept_edge[b] + HALF_POINTS - 1 + RETURN_OFFSET;
    return last - (last - sync_edge) % 4;
  endfunction

  always @(negedge clk_core) begin
    if (sync_edge >= 0 && (edge_count - sync_edge) % 4 == 0) begin
      tph_valid <= 1'b0;
      tph_phase <= '0;
      if (return_block < num_blocks && accept_edge[return_block] >= 0
          && handoff_edge(return_block) == edge_count + 4) begin
        tph_valid <= block_line[return_block][30:7] != '0;
        tph_phase <= block_line[return_block][22:7];
        return_block <= return_block + 1;
      end
    end
  end

  // activity windows, opened and closed at falling edges
  int idle_start_edge = -1;
  int window_edges = 0;

  always @(negedge clk_core) begin
    if (full_window) begin
      window_edges <= window_edges + 1;
      if (window_edges + 1 == full_cycles) begin
        full_window <= 1'b0;
        $display("HARNESS full window: clk_core edges %0d to %0d", full_start_edge, edge_count);
      end
    end
    else if (idle_window) begin
      window_edges <= window_edges + 1;
      if (window_edges + 1 == idle_cycles) begin
        idle_window <= 1'b0;
        finished <= 1'b1;
        $display("HARNESS idle window: clk_core edges %0d to %0d", idle_start_edge, edge_count);
      end
    end
    else if (full_start_edge >= 0 && edge_count == full_start_edge && window_edges == 0) begin
      full_window <= 1'b1;
    end
    else if (last_take_edge >= 0 && edge_count == last_take_edge + drain_cycles && !finished) begin
      idle_window <= 1'b1;
      idle_start_edge <= edge_count;
      window_edges <= 0;
    end
  end

  initial begin
    full_window = 1'b0;
    idle_window = 1'b0;
    finished = 1'b0;
  end

  // root gate activity after the last sample
  int gated_edges_idle = 0;
  int gated_last_edge = -1;

  always @(posedge dut.clk_gated) begin
    gated_last_edge <= edge_count + 1;
    if (idle_window)
      gated_edges_idle <= gated_edges_idle + 1;
  end

  // equalizer words, read at the falling edge after each clk_qtr edge
  int word_count = 0;
  int word_matches = 0;

  always @(negedge clk_core) begin
    if (sync_edge >= 0 && (edge_count - sync_edge) % 4 == 0 && eq_valid && rst_n) begin
      if (word_count < num_words)
        if (eq_data == expected_word[word_count])
          word_matches <= word_matches + 1;
        else
          $display("HARNESS word %0d: %h, model %h", word_count, eq_data, expected_word[word_count]);
      word_count <= word_count + 1;
    end
  end

  final begin
    $display("HARNESS last sample taken at clk_core edge %0d, %0d words taken", last_take_edge, taken);
    $display("HARNESS root gate last rose at clk_core edge %0d, %0d rising edges in the idle window",
             gated_last_edge, gated_edges_idle);
    $display("HARNESS equalizer words %0d, %0d checked against the model, %0d match",
             word_count, num_words, word_matches);
    $display("HARNESS returns handed to %0d blocks", return_block);
  end
endmodule
