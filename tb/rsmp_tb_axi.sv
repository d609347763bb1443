  // register model
  config_t staged_shadow = RESET_SET;
  config_t applied_shadow = RESET_SET;
  bit apply_pending = 1'b0;
  int apply_land_edge = -1;
  int apply_take_edge = -1;
  bit clipped_seen = 1'b0;
  bit dropped_seen = 1'b0;
  int bready_hold = 0;
  int rready_hold = 0;
  int axi_writes = 0;
  int axi_reads = 0;
  int apply_block = -1;

  function automatic logic [31:0] staged_value(logic [7:0] address);
    case (address)
      REG_RATIO: return {30'b0, staged_shadow.ratio};
      REG_MASK_LOW: return staged_shadow.mask[31:0];
      REG_MASK_HIGH: return staged_shadow.mask[63:32];
      REG_SLOPE: return {16'b0, staged_shadow.slope};
      REG_STRIDE: return stride_value(staged_shadow);
      REG_IDENT: return IDENT_VALUE;
      default: return 32'b0;
    endcase
  endfunction

  function automatic logic [31:0] stride_value(config_t set);
    return {17'b0, set.position, 1'b0, set.stride};
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++)
      merged[8 * i +: 8] = strobe[i] ? data[8 * i +: 8] : old[8 * i +: 8];
    return merged;
  endfunction

  // effect of a write at the clk_half edge that accepts it
  function automatic void register_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int landed);
    logic [31:0] merged;
    merged = merge(staged_value(address), data, strobe);
    case (address)
      REG_CONTROL: begin
        if (strobe[0] && data[0]) begin
          apply_pending = 1'b1;
          apply_land_edge = landed;
          if (apply_block >= 0) begin
            cfg_done[apply_block] = 1'b1;
            cfg_edge[apply_block] = landed;
          end
        end
        if (strobe[0] && data[1]) begin
          clipped_seen = 1'b0;
          dropped_seen = 1'b0;
        end
      end
      REG_RATIO: begin
        if (merged[1:0] != 2'd3)
          staged_shadow.ratio = merged[1:0];
      end
      REG_MASK_LOW: staged_shadow.mask[31:0] = merged;
      REG_MASK_HIGH: staged_shadow.mask[63:32] = merged;
      REG_SLOPE: staged_shadow.slope = merged[15:0];
      REG_STRIDE: begin
        staged_shadow.stride = merged[6:0];
        staged_shadow.position = merged[14:8];
      end
      default: ;
    endcase
  endfunction

  // AXI4-Lite master
  // order 0 presents address and data together, 1 the address first, 2 the data first
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output int landed, output bit completed);
    int aw_edge;
    int w_edge;
    int wait_half;
    int start_edge;
    aw_edge = -1;
    w_edge = -1;
    landed = -1;
    completed = 1'b0;
    align_half_drive();
    if (!s_axi_aresetn)
      return;
    wait_half = pick(0, 2);
    start_edge = edge_count;
    if (order != 2) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
    end
    if (order != 1) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1'b1;
    end
    while (aw_edge < 0 || w_edge < 0) begin
      to_half_sample();
      if (!s_axi_aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_bvalid)
        fail("bvalid high before the write was accepted");
      if (s_axi_awvalid && s_axi_awready)
        aw_edge = edge_count + 1;
      if (s_axi_wvalid && s_axi_wready)
        w_edge = edge_count + 1;
      if (aw_edge >= 0 && w_edge >= 0) begin
        landed = (aw_edge > w_edge) ? aw_edge : w_edge;
        register_write(address, data, strobe, landed);
      end
      to_half_drive();
      if (aw_edge >= 0)
        s_axi_awvalid = 1'b0;
      if (w_edge >= 0)
        s_axi_wvalid = 1'b0;
      if (order == 1 && aw_edge >= 0 && w_edge < 0 && !s_axi_wvalid) begin
        if (wait_half == 0) begin
          s_axi_wdata = data;
          s_axi_wstrb = strobe;
          s_axi_wvalid = 1'b1;
        end
        wait_half--;
      end
      if (order == 2 && w_edge >= 0 && aw_edge < 0 && !s_axi_awvalid) begin
        if (wait_half == 0) begin
          s_axi_awaddr = address;
          s_axi_awvalid = 1'b1;
        end
        wait_half--;
      end
    end
    forever begin
      s_axi_bready = pick(0, 99) >= bready_hold;
      to_half_sample();
      if (!s_axi_aresetn) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        if (s_axi_bresp != 2'b00)
          fail($sformatf("write to 0x%02h answered %0d, not OKAY", address, s_axi_bresp));
        break;
      end
      to_half_drive();
    end
    trace($sformatf("write 0x%02h = 0x%08h started %0d, address at %0d, data at %0d, response at %0d", address, data,
                    start_edge, aw_edge, w_edge, edge_count + 1));
    to_half_drive();
    s_axi_bready = 1'b0;
    completed = 1'b1;
    axi_writes++;
    progress();
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output int accepted, output bit completed);
    accepted = -1;
    completed = 1'b0;
    data = '0;
    align_half_drive();
    if (!s_axi_aresetn)
      return;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (accepted < 0) begin
      to_half_sample();
      if (!s_axi_aresetn) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_rvalid)
        fail("rvalid high before the read was accepted");
      if (s_axi_arready)
        accepted = edge_count + 1;
      to_half_drive();
    end
    s_axi_arvalid = 1'b0;
    forever begin
      s_axi_rready = pick(0, 99) >= rready_hold;
      to_half_sample();
      if (!s_axi_aresetn) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (s_axi_rresp != 2'b00)
          fail($sformatf("read of 0x%02h answered %0d, not OKAY", address, s_axi_rresp));
        data = s_axi_rdata;
        break;
      end
      to_half_drive();
    end
    to_half_drive();
    s_axi_rready = 1'b0;
    completed = 1'b1;
    axi_reads++;
    progress();
  endtask

  // plain accesses for sequences that expect no reset
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    int landed;
    bit completed;
    axi_write(address, data, 4'hF, 0, landed, completed);
    if (!completed)
      fail($sformatf("write to 0x%02h did not complete", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int accepted;
    bit completed;
    axi_read(address, data, accepted, completed);
    if (!completed)
      fail($sformatf("read of 0x%02h did not complete", address));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%02h read 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  function automatic logic [31:0] status_value(bit busy);
    return {26'b0, dropped_seen, clipped_seen, applied_shadow.ratio, busy, apply_pending};
  endfunction

  // read and write responses hold until taken
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [31:0] r_hold_data = '0;

  always @(posedge probe) begin
    if (half_edge(edge_count + 1)) begin
      if (!s_axi_aresetn) begin
        b_hold = 1'b0;
        r_hold = 1'b0;
      end
      else begin
        if (b_hold && !s_axi_bvalid)
          fail("bvalid fell before bready");
        if (r_hold && (!s_axi_rvalid || s_axi_rdata !== r_hold_data))
          fail("rvalid or rdata changed before rready");
        b_hold = s_axi_bvalid && !s_axi_bready;
        r_hold = s_axi_rvalid && !s_axi_rready;
        r_hold_data = s_axi_rdata;
      end
    end
  end
