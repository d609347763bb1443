`timescale 1ns / 1ps

module regs_tb;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        div_sync = 1'b0;

  logic        clk_root;
  logic        clk_gated;
  logic        clk_half;
  logic        clk_qtr;
  logic [1:0]  div_count;
  logic        div_terminal;
  logic        root_reset_n;
  logic        root_ready_allow;
  logic        qtr_reset_n;
  logic        half_reset_n;
  logic        half_ready_allow;

  logic [7:0]  s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [7:0]  s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        cfg_pending;
  logic [1:0]  cfg_ratio;
  logic [63:0] cfg_mask;
  logic [15:0] cfg_slope;
  logic [6:0]  cfg_stride;
  logic        cfg_take = 1'b0;
  logic [1:0]  status_ratio = 2'd2;
  logic        status_busy = 1'b0;
  logic        phase_clipped = 1'b0;
  logic        block_dropped = 1'b0;

  localparam logic [31:0] IDENT = 32'h524D0130;

  int errors = 0;
  int checks = 0;
  int half_count = 0;

  rsmp_clocks u_clocks (
    .clk_core(clk_core),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .div_sync(div_sync),
    .core_request(1'b0),
    .clk_root(clk_root),
    .clk_gated(clk_gated),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .div_count(div_count),
    .div_terminal(div_terminal),
    .root_reset_n(root_reset_n),
    .root_ready_allow(root_ready_allow),
    .qtr_reset_n(qtr_reset_n),
    .half_reset_n(half_reset_n),
    .half_ready_allow(half_ready_allow)
  );

  rsmp_regs dut (.*);

  always #0.5 clk_core = ~clk_core;
  always @(posedge clk_half) half_count++;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("MISS %0t %s", $time, what);
    end
  endtask

  task automatic expect_word(input logic [31:0] seen, input logic [31:0] wanted, input string what);
    expect_true(seen === wanted, $sformatf("%s: read %08h, expected %08h", what, seen, wanted));
  endtask

  // stimulus changes 0.2 ns after an edge, and what it sees then holds until the next edge
  task automatic half_edge();
    @(posedge clk_half);
    #0.2;
  endtask

  task automatic half_edges(input int count);
    repeat (count) half_edge();
  endtask

  task automatic root_edge();
    @(posedge clk_root);
    #0.2;
  endtask

  task automatic send_aw(input logic [7:0] address, input int delay, output int accepted_at);
    repeat (delay) half_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    while (!s_axi_awready) half_edge();
    half_edge();
    accepted_at = half_count;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 8'hxx;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay, output int accepted_at);
    repeat (delay) half_edge();
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    while (!s_axi_wready) half_edge();
    half_edge();
    accepted_at = half_count;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'hxxxxxxxx;
  endtask

  task automatic take_b(input int delay);
    while (!s_axi_bvalid) half_edge();
    repeat (delay) begin
      half_edge();
      expect_true(s_axi_bvalid && !s_axi_awready && !s_axi_wready, "response held and no new write while bready is low");
    end
    s_axi_bready = 1'b1;
    expect_true(s_axi_bresp == 2'b00, "write response is OKAY");
    half_edge();
    s_axi_bready = 1'b0;
  endtask

  // a write with the address and data each delayed by some clk_half cycles
  task automatic write_delayed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int aw_delay, input int w_delay);
    int aw_at;
    int w_at;
    int b_seen;
    fork
      send_aw(address, aw_delay, aw_at);
      send_w(data, strobe, w_delay, w_at);
    join
    // the response follows the later acceptance at once
    b_seen = half_count;
    expect_true(s_axi_bvalid, "response valid after the later of address and data");
    take_b(0);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    write_delayed(address, data, 4'hf, 0, 0);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready) half_edge();
    half_edge();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'hxx;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) half_edge();
    data = s_axi_rdata;
    expect_true(s_axi_rresp == 2'b00, "read response is OKAY");
    half_edge();
    s_axi_rready = 1'b0;
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read(address, data);
    expect_word(data, wanted, what);
  endtask

  // a one-cycle pulse on the root (0 take, 1 dropped, 2 clipped), in the cycle that ends at a clk_half edge when at_half is set
  task automatic root_pulse(input int which, input bit at_half);
    @(posedge clk_root);
    while ((div_count[0] == 1'b0) != at_half) @(posedge clk_root);
    #0.2;
    case (which)
      0: cfg_take = 1'b1;
      1: block_dropped = 1'b1;
      default: phase_clipped = 1'b1;
    endcase
    root_edge();
    cfg_take = 1'b0;
    block_dropped = 1'b0;
    phase_clipped = 1'b0;
  endtask

  task automatic check_reset_values(input string what);
    check_read(8'h00, 32'h0, {what, " CONTROL"});
    check_read(8'h04, 32'h2, {what, " RATIO"});
    check_read(8'h08, 32'hffffffff, {what, " MASK_LOW"});
    check_read(8'h0c, 32'hffffffff, {what, " MASK_HIGH"});
    check_read(8'h10, 32'h0, {what, " SLOPE"});
    check_read(8'h14, 32'h1, {what, " STRIDE"});
    check_read(8'h1c, IDENT, {what, " IDENT"});
    expect_true(!cfg_pending && cfg_ratio == 2'd2 && cfg_mask == '1 && cfg_slope == 16'd0 && cfg_stride == 7'd1,
                {what, " staged set outputs"});
  endtask

  task automatic power_up();
    repeat (4) @(posedge clk_core);
    #0.2;
    div_sync = 1'b1;
    @(posedge clk_core);
    #0.2;
    div_sync = 1'b0;
    repeat (40) @(posedge clk_core);
    #0.3;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    half_edges(8);
  endtask

  logic [31:0] word;
  int          start;
  int          seen;
  string       stage = "power up";

  initial begin
    power_up();

    // reset values and identification
    stage = "reset values and identification";
    check_reset_values("reset value");
    check_read(8'h18, 32'h8, "STATUS at reset");
    check_read(8'h20, 32'h0, "undefined address 0x20");
    check_read(8'hfc, 32'h0, "undefined address 0xfc");

    // address and data in either order
    stage = "address and data in either order";
    write_delayed(8'h08, 32'h01234567, 4'hf, 0, 0);
    check_read(8'h08, 32'h01234567, "same-cycle write");
    write_delayed(8'h0c, 32'h89abcdef, 4'hf, 0, 1);
    check_read(8'h0c, 32'h89abcdef, "address first by one");
    write_delayed(8'h10, 32'h00001234, 4'hf, 0, 4);
    check_read(8'h10, 32'h00001234, "address first by four");
    write_delayed(8'h14, 32'h00000005, 4'hf, 1, 0);
    check_read(8'h14, 32'h00000005, "data first by one");
    write_delayed(8'h04, 32'h00000001, 4'hf, 3, 0);
    check_read(8'h04, 32'h00000001, "data first by three");
    expect_true(cfg_mask == 64'h89abcdef_01234567 && cfg_slope == 16'h1234 && cfg_stride == 7'd5 && cfg_ratio == 2'd1,
                "staged set outputs follow the writes");

    // byte strobes, reserved values and read-only addresses
    stage = "byte strobes, reserved values and read-only addresses";
    write_delayed(8'h08, 32'haabbccdd, 4'b0101, 0, 0);
    check_read(8'h08, 32'h01bb45dd, "MASK_LOW bytes 0 and 2");
    write_delayed(8'h0c, 32'h11223344, 4'b1000, 2, 0);
    check_read(8'h0c, 32'h11abcdef, "MASK_HIGH byte 3");
    write_delayed(8'h10, 32'hffff5678, 4'b0010, 0, 2);
    check_read(8'h10, 32'h00005634, "SLOPE byte 1");
    write_delayed(8'h10, 32'hffff5678, 4'b1100, 0, 0);
    check_read(8'h10, 32'h00005634, "SLOPE upper bytes unused");
    write(8'h04, 32'h00000003);
    check_read(8'h04, 32'h1, "RATIO write of 3 ignored");
    write(8'h04, 32'hfffffffe);
    check_read(8'h04, 32'h2, "RATIO takes bits 1:0");
    write_delayed(8'h04, 32'h00000000, 4'b1110, 0, 0);
    check_read(8'h04, 32'h2, "RATIO needs byte 0");
    write(8'h14, 32'hffffffff);
    check_read(8'h14, 32'h7f, "STRIDE is seven bits");
    write(8'h18, 32'hffffffff);
    check_read(8'h18, 32'h8, "STATUS is read only");
    write(8'h1c, 32'h0);
    check_read(8'h1c, IDENT, "IDENT is read only");
    write(8'h40, 32'hffffffff);
    check_read(8'h40, 32'h0, "undefined address ignores writes");
    write(8'h0a, 32'h5a5a5a5a);
    check_read(8'h08, 32'h5a5a5a5a, "address bits 1:0 are ignored");

    // a read accepted with the write returns the old value, the next one the new
    stage = "a read accepted with the write returns the old value, the next one the new";
    s_axi_awaddr = 8'h14;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h00000033;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = 8'h14;
    s_axi_arvalid = 1'b1;
    expect_true(s_axi_awready && s_axi_wready && s_axi_arready, "all three channels ready");
    half_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    expect_true(s_axi_rvalid && s_axi_bvalid, "read and write answered together");
    expect_word(s_axi_rdata, 32'h7f, "read with the write returns the old value");
    half_edge();
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    expect_true(!s_axi_rvalid && !s_axi_bvalid && s_axi_arready, "both responses taken");
    half_edge();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    expect_word(s_axi_rdata, 32'h33, "read after the write returns the new value");
    half_edge();
    s_axi_rready = 1'b0;

    // same with the data late: the write takes effect when the data is accepted
    stage = "same with the data late: the write takes effect when the data is accepted";
    s_axi_awaddr = 8'h10;
    s_axi_awvalid = 1'b1;
    half_edge();
    s_axi_awvalid = 1'b0;
    expect_true(!s_axi_bvalid && !s_axi_awready && s_axi_wready, "address held");
    s_axi_araddr = 8'h10;
    s_axi_arvalid = 1'b1;
    s_axi_wdata = 32'h0000beef;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    half_edge();
    s_axi_arvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b1;
    expect_true(s_axi_rvalid && s_axi_bvalid, "read and late data answered together");
    expect_word(s_axi_rdata, 32'h5634, "read in the cycle of the data returns the old value");
    half_edge();
    s_axi_rready = 1'b0;
    take_b(0);
    check_read(8'h10, 32'hbeef, "read after the data returns the new value");

    // back-pressure: one read and one write at a time
    stage = "back-pressure: one read and one write at a time";
    s_axi_araddr = 8'h1c;
    s_axi_arvalid = 1'b1;
    half_edge();
    s_axi_arvalid = 1'b0;
    repeat (5) begin
      half_edge();
      expect_true(s_axi_rvalid && !s_axi_arready && s_axi_rdata == IDENT, "read data held while rready is low");
    end
    s_axi_rready = 1'b1;
    half_edge();
    s_axi_rready = 1'b0;
    expect_true(!s_axi_rvalid, "read taken");
    s_axi_awaddr = 8'h14;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h11;
    s_axi_wvalid = 1'b1;
    half_edge();
    s_axi_awaddr = 8'h10;
    s_axi_wdata = 32'h22;
    take_b(4);
    expect_true(s_axi_awready && s_axi_wready, "ready again after the response");
    half_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    take_b(0);
    check_read(8'h14, 32'h11, "first write");
    check_read(8'h10, 32'h22, "second write after the response");

    // apply is pending until a window takes the set
    stage = "apply is pending until a window takes the set";
    write(8'h00, 32'h1);
    expect_true(cfg_pending, "apply pending");
    check_read(8'h00, 32'h1, "CONTROL reads apply");
    check_read(8'h18, 32'h9, "STATUS apply_pending");
    root_pulse(0, 1'b1);
    expect_true(!cfg_pending, "window took the set");
    check_read(8'h00, 32'h0, "apply cleared by the window");

    // apply written at the edge where a window opens stays pending
    stage = "apply written at the edge where a window opens stays pending";
    s_axi_awaddr = 8'h00;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h1;
    s_axi_wvalid = 1'b1;
    @(posedge clk_root);
    while (div_count[0] != 1'b0) @(posedge clk_root);
    #0.2;
    cfg_take = 1'b1;
    @(posedge clk_root);
    #0.2;
    cfg_take = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    expect_true(cfg_pending, "apply written with the take stays pending");
    take_b(0);
    root_pulse(0, 1'b1);
    expect_true(!cfg_pending, "next window takes it");

    // a take while apply is pending clears it even when staged registers are written at that edge
    stage = "a take while apply is pending clears it even when staged registers are written at that edge";
    write(8'h00, 32'h1);
    s_axi_awaddr = 8'h14;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h9;
    s_axi_wvalid = 1'b1;
    @(posedge clk_root);
    while (div_count[0] != 1'b0) @(posedge clk_root);
    #0.2;
    expect_true(cfg_stride == 7'h11, "framer sees the old stride at the take");
    cfg_take = 1'b1;
    @(posedge clk_root);
    #0.2;
    cfg_take = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    expect_true(!cfg_pending && cfg_stride == 7'h9, "take and staged write at one edge");
    take_b(0);

    // clear_status write does not set apply and reads 0
    stage = "clear_status write does not set apply and reads 0";
    write(8'h00, 32'h2);
    check_read(8'h00, 32'h0, "clear_status reads 0");

    // sticky status bits
    stage = "sticky status bits";
    status_busy = 1'b1;
    status_ratio = 2'd1;
    root_pulse(1, 1'b0);
    check_read(8'h18, 32'h26, "block_dropped sticky, busy and ratio");
    root_pulse(2, 1'b1);
    status_busy = 1'b0;
    check_read(8'h18, 32'h34, "phase_clipped sticky");
    write(8'h00, 32'h2);
    check_read(8'h18, 32'h04, "clear_status clears both");

    // an event in the cycle of the clear wins
    stage = "an event in the cycle of the clear wins";
    s_axi_awaddr = 8'h00;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h2;
    s_axi_wvalid = 1'b1;
    half_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    block_dropped = 1'b1;
    phase_clipped = 1'b1;
    root_edge();
    block_dropped = 1'b0;
    phase_clipped = 1'b0;
    take_b(0);
    check_read(8'h18, 32'h34, "events during the clear stay set");
    write(8'h00, 32'h2);

    // a read accepted at the edge where a status bit sets returns the old value
    stage = "a read accepted at the edge where a status bit sets returns the old value";
    s_axi_araddr = 8'h18;
    s_axi_arvalid = 1'b1;
    @(posedge clk_root);
    while (div_count[0] != 1'b0) @(posedge clk_root);
    #0.2;
    block_dropped = 1'b1;
    @(posedge clk_root);
    #0.2;
    block_dropped = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    expect_word(s_axi_rdata, 32'h04, "read at the setting edge returns the old status");
    half_edge();
    s_axi_rready = 1'b0;
    check_read(8'h18, 32'h24, "next read returns the new status");
    write(8'h00, 32'h2);

    // rst_n alone leaves the staged set and apply, clears status
    stage = "rst_n alone leaves the staged set and apply, clears status";
    write(8'h08, 32'hcafef00d);
    write(8'h00, 32'h1);
    root_pulse(1, 1'b1);
    @(posedge clk_root);
    #0.3;
    rst_n = 1'b0;
    half_edges(2);
    check_read(8'h08, 32'hcafef00d, "AXI answers while rst_n is asserted");
    half_edges(14);
    #0.3;
    rst_n = 1'b1;
    half_edges(4);
    check_read(8'h08, 32'hcafef00d, "rst_n leaves MASK_LOW");
    check_read(8'h00, 32'h1, "rst_n leaves apply");
    check_read(8'h18, 32'h05, "rst_n clears status");
    root_pulse(0, 1'b1);

    // s_axi_aresetn alone, mid-write: readies and valids fall at once
    stage = "s_axi_aresetn alone, mid-write: readies and valids fall at once";
    status_busy = 1'b0;
    root_pulse(2, 1'b1);
    write(8'h00, 32'h1);
    s_axi_awaddr = 8'h14;
    s_axi_awvalid = 1'b1;
    half_edge();
    s_axi_awvalid = 1'b0;
    expect_true(!s_axi_awready && !s_axi_bvalid, "address held, waiting for data");
    @(posedge clk_root);
    #0.3;
    s_axi_aresetn = 1'b0;
    #0.01;
    expect_true(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
                "AXI readies and valids low at once");
    s_axi_awaddr = 8'h08;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = 8'h08;
    s_axi_arvalid = 1'b1;
    repeat (8) begin
      half_edge();
      expect_true(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
                  "no transfer while s_axi_aresetn is asserted");
    end
    #0.3;
    s_axi_aresetn = 1'b1;
    start = half_count;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 8'h14;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000002a;
    s_axi_wvalid = 1'b1;
    while (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
      expect_true(!s_axi_bvalid && !s_axi_rvalid, "no response before the first request");
      half_edge();
    end
    half_edge();
    seen = half_count - start;
    $display("INFO first request after s_axi_aresetn accepted at clk_half edge %0d", seen);
    expect_true(seen <= 8, "request accepted within four clk_qtr edges");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    expect_true(s_axi_rvalid && s_axi_rdata == 32'hffffffff, "first read after reset returns the reset value");
    take_b(0);
    s_axi_rready = 1'b0;
    check_read(8'h14, 32'h2a, "first write after reset lands");
    check_read(8'h18, 32'h14, "s_axi_aresetn clears apply, leaves status");
    check_read(8'h08, 32'hffffffff, "s_axi_aresetn clears MASK_LOW");
    write(8'h14, 32'h1);
    check_reset_values("after s_axi_aresetn");
    write(8'h00, 32'h2);

    // both resets at minimum length, during a read
    stage = "both resets at minimum length, during a read";
    s_axi_araddr = 8'h1c;
    s_axi_arvalid = 1'b1;
    half_edge();
    s_axi_arvalid = 1'b0;
    expect_true(s_axi_rvalid, "read waiting");
    #0.3;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    status_ratio = 2'd2;
    #0.01;
    expect_true(!s_axi_rvalid && !s_axi_arready, "read response withdrawn by the reset");
    half_edges(16);
    #0.3;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    half_edges(1);
    expect_true(!s_axi_rvalid, "no stale read response after reset");
    check_reset_values("after both resets");
    check_read(8'h18, 32'h08, "STATUS after both resets");

    $display("INFO %0d checks", checks);
    if (errors == 0) begin
      $display("UNIT PASS regs");
    end else begin
      $display("UNIT FAIL regs: %0d misses", errors);
    end
    $finish;
  end

  initial begin
    #50000;
    $display("UNIT FAIL regs: watchdog in %s", stage);
    $finish;
  end

endmodule
