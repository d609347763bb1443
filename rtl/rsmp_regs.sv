module rsmp_regs
  import rsmp_pkg::*;
(
  input  logic        clk_half,
  input  logic        half_reset_n,
  input  logic        clk_root,
  input  logic        root_reset_n,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        cfg_pending,
  output logic [1:0]  cfg_ratio,
  output logic [63:0] cfg_mask,
  output logic [15:0] cfg_slope,
  output logic [6:0]  cfg_stride,
  output logic [6:0]  cfg_position,
  input  logic        cfg_take,

  input  logic [1:0]  status_ratio,
  input  logic        status_busy,
  input  logic        phase_clipped,
  input  logic        block_dropped
);

  localparam logic [5:0] ADDRESS_CONTROL = 6'h00;
  localparam logic [5:0] ADDRESS_RATIO = 6'h01;
  localparam logic [5:0] ADDRESS_MASK_LOW = 6'h02;
  localparam logic [5:0] ADDRESS_MASK_HIGH = 6'h03;
  localparam logic [5:0] ADDRESS_SLOPE = 6'h04;
  localparam logic [5:0] ADDRESS_STRIDE = 6'h05;
  localparam logic [5:0] ADDRESS_STATUS = 6'h06;
  localparam logic [5:0] ADDRESS_IDENT = 6'h07;
  localparam logic [31:0] IDENT = {24'h524D01, 8'(BLOCK_POINTS)};

  // write channel state
  logic        aw_held;
  logic [5:0]  aw_word_q;
  logic        w_held;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;

  // read channel state
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;

  // staged set and control
  logic        apply_q;
  logic        clear_q;
  logic [1:0]  ratio_q;
  logic [63:0] mask_q;
  logic [15:0] slope_q;
  logic [6:0]  stride_q;
  logic [6:0]  position_q;

  // status on the root
  logic        busy_q;
  logic        clipped_q;
  logic        dropped_q;
  logic        clear_seen_q;
  logic        clear_status;

  logic        aw_accept;
  logic        w_accept;
  logic        b_done;
  logic        write_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_byte0;
  logic        ar_accept;
  logic        r_done;
  logic        rvalid_next;
  logic [31:0] read_value;

  // ports, low from the clk_half edge before the one at which the domain enters reset
  assign s_axi_awready = half_reset_n & awready_q;
  assign s_axi_wready = half_reset_n & wready_q;
  assign s_axi_bvalid = half_reset_n & bvalid_q;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = half_reset_n & arready_q;
  assign s_axi_rvalid = half_reset_n & rvalid_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = 2'b00;

  // write handshake, address and data in either order
  assign aw_accept = s_axi_awvalid & s_axi_awready;
  assign w_accept = s_axi_wvalid & s_axi_wready;
  assign b_done = s_axi_bvalid & s_axi_bready;
  assign write_fire = (aw_held | aw_accept) & (w_held | w_accept);

  assign write_word = aw_held ? aw_word_q : s_axi_awaddr[7:2];
  assign write_data = w_held ? w_data_q : s_axi_wdata;
  assign write_strb = w_held ? w_strb_q : s_axi_wstrb;
  assign write_byte0 = write_fire & write_strb[0];

  always_comb begin
    aw_held_next = aw_held;
    w_held_next = w_held;
    bvalid_next = bvalid_q;
    if (b_done) begin
      bvalid_next = 1'b0;
    end
    if (write_fire) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
      bvalid_next = 1'b1;
    end else begin
      if (aw_accept) begin
        aw_held_next = 1'b1;
      end
      if (w_accept) begin
        w_held_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      bvalid_q <= bvalid_next;
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q <= ~w_held_next & ~bvalid_next;
    end
  end

  always_ff @(posedge clk_half) begin
    if (aw_accept) begin
      aw_word_q <= s_axi_awaddr[7:2];
    end
    if (w_accept) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // staged registers
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      ratio_q <= RATIO_4_3;
      mask_q <= '1;
      slope_q <= '0;
      stride_q <= 7'd1;
      position_q <= 7'd0;
    end else if (write_fire) begin
      case (write_word)
        ADDRESS_RATIO: begin
          if (write_strb[0] && write_data[1:0] != 2'd3) begin
            ratio_q <= write_data[1:0];
          end
        end
        ADDRESS_MASK_LOW: begin
          for (int b = 0; b < 4; b++) begin
            if (write_strb[b]) begin
              mask_q[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
        ADDRESS_MASK_HIGH: begin
          for (int b = 0; b < 4; b++) begin
            if (write_strb[b]) begin
              mask_q[32 + 8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
        ADDRESS_SLOPE: begin
          for (int b = 0; b < 2; b++) begin
            if (write_strb[b]) begin
              slope_q[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
        ADDRESS_STRIDE: begin
          if (write_strb[0]) begin
            stride_q <= write_data[6:0];
          end
          if (write_strb[1]) begin
            position_q <= write_data[14:8];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // apply clears when a window takes the set, unless set again at that edge
  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      apply_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      clear_q <= write_byte0 & (write_word == ADDRESS_CONTROL) & write_data[1];
      if (write_byte0 && write_word == ADDRESS_CONTROL && write_data[0]) begin
        apply_q <= 1'b1;
      end else if (cfg_take) begin
        apply_q <= 1'b0;
      end
    end
  end

  assign cfg_pending = apply_q;
  assign cfg_ratio = ratio_q;
  assign cfg_mask = mask_q;
  assign cfg_slope = slope_q;
  assign cfg_stride = stride_q;
  assign cfg_position = position_q;

  // sticky status. clear_q spans two root cycles, so only its first one clears, and an event in that cycle wins
  assign clear_status = clear_q & ~clear_seen_q;

  always_ff @(posedge clk_root) begin
    if (!root_reset_n) begin
      busy_q <= 1'b0;
      clipped_q <= 1'b0;
      dropped_q <= 1'b0;
      clear_seen_q <= 1'b0;
    end else begin
      busy_q <= status_busy;
      clear_seen_q <= clear_q;
      if (phase_clipped) begin
        clipped_q <= 1'b1;
      end else if (clear_status) begin
        clipped_q <= 1'b0;
      end
      if (block_dropped) begin
        dropped_q <= 1'b1;
      end else if (clear_status) begin
        dropped_q <= 1'b0;
      end
    end
  end

  // read channel, with the value taken at the accepting edge before a write at that edge
  assign ar_accept = s_axi_arvalid & s_axi_arready;
  assign r_done = s_axi_rvalid & s_axi_rready;

  always_comb begin
    case (s_axi_araddr[7:2])
      ADDRESS_CONTROL: read_value = {31'd0, apply_q};
      ADDRESS_RATIO: read_value = {30'd0, ratio_q};
      ADDRESS_MASK_LOW: read_value = mask_q[31:0];
      ADDRESS_MASK_HIGH: read_value = mask_q[63:32];
      ADDRESS_SLOPE: read_value = {16'd0, slope_q};
      ADDRESS_STRIDE: read_value = {17'd0, position_q, 1'b0, stride_q};
      ADDRESS_STATUS: read_value = {26'd0, dropped_q, clipped_q, status_ratio, busy_q, apply_q};
      ADDRESS_IDENT: read_value = IDENT;
      default: read_value = 32'd0;
    endcase
  end

  always_comb begin
    rvalid_next = rvalid_q;
    if (r_done) begin
      rvalid_next = 1'b0;
    end
    if (ar_accept) begin
      rvalid_next = 1'b1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!half_reset_n) begin
      rvalid_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      rvalid_q <= rvalid_next;
      arready_q <= ~rvalid_next;
    end
  end

  always_ff @(posedge clk_half) begin
    if (ar_accept) begin
      rdata_q <= read_value;
    end
  end

endmodule
