`timescale 1ns/1ps

module rsmp_tb;
  import rsmp_pkg::*;

  localparam int MAX_BLOCKS = 1200;
  localparam int MAX_WORDS = MAX_BLOCKS * 8;
  localparam int MAX_INPUT = MAX_BLOCKS * HALF_POINTS;
  localparam int LATENCY_LIMIT = 200;
  localparam int STALL_LIMIT = 6000;
  localparam int WORD_WAIT_LIMIT = 1000;
  localparam int RESET_EDGES = 8;
  localparam int AXI_RESET_EDGES = 4;
  localparam int FIRST_WINDOW_EDGES = 16;
  localparam int RESET_SETTLE_EDGES = 2;
  localparam int READY_FALL_EDGES = 2;

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_RATIO = 8'h04;
  localparam logic [7:0] REG_MASK_LOW = 8'h08;
  localparam logic [7:0] REG_MASK_HIGH = 8'h0C;
  localparam logic [7:0] REG_SLOPE = 8'h10;
  localparam logic [7:0] REG_STRIDE = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h18;
  localparam logic [7:0] REG_IDENT = 8'h1C;
  localparam logic [31:0] IDENT_VALUE = {24'h524D01, 8'(BLOCK_POINTS)};

  typedef struct packed {
    logic [1:0] ratio;
    logic [63:0] mask;
    logic [15:0] slope;
    logic [6:0] stride;
    logic [6:0] position;
  } config_t;

  localparam config_t RESET_SET = '{ratio: 2'd2, mask: '1, slope: '0, stride: 7'd1, position: 7'd0};

  // design ports
  logic clk_core = 1'b0;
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
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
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
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "rsmp_tb_base.sv"
  `include "rsmp_tb_axi.sv"
  `include "rsmp_tb_stream.sv"
  `include "rsmp_tb_tests.sv"

endmodule
