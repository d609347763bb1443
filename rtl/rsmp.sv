module rsmp (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         div_sync,

  input  logic [39:0]  smp_data,
  input  logic         smp_valid,
  output logic         smp_ready,

  output logic [159:0] eq_data,
  output logic         eq_valid,

  input  logic [15:0]  tph_phase,
  input  logic         tph_valid,

  input  logic         s_axi_aresetn,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks and resets
  logic        clk_root;
  logic        clk_gated;
  logic        clk_half;
  logic        clk_qtr;
  logic [1:0]  div_count;
  logic        div_terminal;
  logic        root_reset_n;
  logic        qtr_reset_n;
  logic        half_reset_n;

  // configuration and status
  logic        cfg_pending;
  logic [1:0]  cfg_ratio;
  logic [63:0] cfg_mask;
  logic [15:0] cfg_slope;
  logic [6:0]  cfg_stride;
  logic [6:0]  cfg_position;
  logic        cfg_take;
  logic [1:0]  applied_ratio;
  logic        phase_clipped;
  logic        block_dropped;
  logic        core_request;
  logic        return_take;
  logic [23:0] return_sum;
  logic        pipe_busy;
  logic        status_busy;

  // unit busy
  logic        framer_busy;
  logic        fft_busy;
  logic        mapper_busy;
  logic        ramp_busy;
  logic        ifft_busy;
  logic        reorder_busy;
  logic        gearbox_busy;

  // framer to forward engine
  logic        frame_valid;
  logic        frame_first;
  logic        frame_last;
  logic [4:0]  frame_index;
  logic [39:0] frame_data;
  logic [1:0]  frame_ratio;
  logic [63:0] frame_mask;
  logic [15:0] frame_slope;
  logic [6:0]  frame_steps;
  logic        frame_lead;

  // forward engine to bin mapper
  logic        bin_valid;
  logic        bin_first;
  logic        bin_last;
  logic [4:0]  bin_index;
  logic [27:0] bin_data0;
  logic [27:0] bin_data1;
  logic [1:0]  bin_ratio;
  logic [63:0] bin_mask;
  logic [15:0] bin_slope;
  logic [6:0]  bin_steps;
  logic        bin_lead;

  // bin mapper to ramp
  logic        map_valid;
  logic        map_first;
  logic        map_last;
  logic [4:0]  map_index;
  logic [27:0] map_data0;
  logic [27:0] map_data1;
  logic [1:0]  map_ratio;
  logic [15:0] map_slope;
  logic [6:0]  map_steps;
  logic        map_lead;

  // ramp to inverse engine
  logic        rot_valid;
  logic        rot_first;
  logic        rot_last;
  logic [4:0]  rot_index;
  logic [4:0]  rot_index_early;
  logic [27:0] rot_data0;
  logic [27:0] rot_data1;
  logic [1:0]  rot_ratio;
  logic [2:0]  rot_carry;

  // inverse engine to output reorder
  logic        inv_valid;
  logic        inv_first;
  logic        inv_last;
  logic [4:0]  inv_index;
  logic [31:0] inv_data0;
  logic [31:0] inv_data1;
  logic [1:0]  inv_ratio;
  logic [2:0]  inv_carry;

  // output reorder to gearbox
  logic        kept_valid;
  logic        kept_count;
  logic [39:0] kept_data;
  logic        gearbox_valid;

  assign pipe_busy = fft_busy | mapper_busy | ramp_busy | ifft_busy | reorder_busy | gearbox_busy;
  assign status_busy = framer_busy | pipe_busy;

  // eq_valid falls at the clk_qtr edge before the one at which the gearbox enters reset
  assign eq_valid = qtr_reset_n & gearbox_valid;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  rsmp_clocks u_clocks (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .div_sync(div_sync),
    .core_request(core_request),
    .clk_root(clk_root),
    .clk_gated(clk_gated),
    .clk_half(clk_half),
    .clk_qtr(clk_qtr),
    .div_count(div_count),
    .div_terminal(div_terminal),
    .root_reset_n(root_reset_n),
    .qtr_reset_n(qtr_reset_n),
    .half_reset_n(half_reset_n)
  );

  rsmp_regs u_regs (
    .clk_half(clk_half),
    .half_reset_n(half_reset_n),
    .clk_root(clk_root),
    .root_reset_n(root_reset_n),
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
    .cfg_pending(cfg_pending),
    .cfg_ratio(cfg_ratio),
    .cfg_mask(cfg_mask),
    .cfg_slope(cfg_slope),
    .cfg_stride(cfg_stride),
    .cfg_position(cfg_position),
    .cfg_take(cfg_take),
    .status_ratio(applied_ratio),
    .status_busy(status_busy),
    .phase_clipped(phase_clipped),
    .block_dropped(block_dropped)
  );

  rsmp_framer u_framer (
    .clk_root(clk_root),
    .root_reset_n(root_reset_n),
    .div_terminal(div_terminal),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .cfg_pending(cfg_pending),
    .cfg_ratio(cfg_ratio),
    .cfg_mask(cfg_mask),
    .cfg_slope(cfg_slope),
    .cfg_stride(cfg_stride),
    .cfg_position(cfg_position),
    .cfg_take(cfg_take),
    .applied_ratio(applied_ratio),
    .pipe_busy(pipe_busy),
    .core_request(core_request),
    .return_take(return_take),
    .block_dropped(block_dropped),
    .frame_valid(frame_valid),
    .frame_first(frame_first),
    .frame_last(frame_last),
    .frame_index(frame_index),
    .frame_data(frame_data),
    .frame_ratio(frame_ratio),
    .frame_mask(frame_mask),
    .frame_slope(frame_slope),
    .frame_steps(frame_steps),
    .frame_lead(frame_lead),
    .busy(framer_busy)
  );

  rsmp_fft u_fft (
    .clk(clk_gated),
    .reset_n(root_reset_n),
    .frame_valid(frame_valid),
    .frame_first(frame_first),
    .frame_last(frame_last),
    .frame_index(frame_index),
    .frame_data(frame_data),
    .frame_ratio(frame_ratio),
    .frame_mask(frame_mask),
    .frame_slope(frame_slope),
    .frame_steps(frame_steps),
    .frame_lead(frame_lead),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_index(bin_index),
    .bin_data0(bin_data0),
    .bin_data1(bin_data1),
    .bin_ratio(bin_ratio),
    .bin_mask(bin_mask),
    .bin_slope(bin_slope),
    .bin_steps(bin_steps),
    .bin_lead(bin_lead),
    .busy(fft_busy)
  );

  rsmp_bin_mapper u_bin_mapper (
    .clk(clk_gated),
    .reset_n(root_reset_n),
    .bin_valid(bin_valid),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_index(bin_index),
    .bin_data0(bin_data0),
    .bin_data1(bin_data1),
    .bin_ratio(bin_ratio),
    .bin_mask(bin_mask),
    .bin_slope(bin_slope),
    .bin_steps(bin_steps),
    .bin_lead(bin_lead),
    .map_valid(map_valid),
    .map_first(map_first),
    .map_last(map_last),
    .map_index(map_index),
    .map_data0(map_data0),
    .map_data1(map_data1),
    .map_ratio(map_ratio),
    .map_slope(map_slope),
    .map_steps(map_steps),
    .map_lead(map_lead),
    .busy(mapper_busy)
  );

  rsmp_ramp u_ramp (
    .clk(clk_gated),
    .reset_n(root_reset_n),
    .map_valid(map_valid),
    .map_first(map_first),
    .map_last(map_last),
    .map_index(map_index),
    .map_data0(map_data0),
    .map_data1(map_data1),
    .map_ratio(map_ratio),
    .map_slope(map_slope),
    .map_steps(map_steps),
    .map_lead(map_lead),
    .return_sum(return_sum),
    .phase_clipped(phase_clipped),
    .rot_valid(rot_valid),
    .rot_first(rot_first),
    .rot_last(rot_last),
    .rot_index(rot_index),
    .rot_index_early(rot_index_early),
    .rot_data0(rot_data0),
    .rot_data1(rot_data1),
    .rot_ratio(rot_ratio),
    .rot_carry(rot_carry),
    .busy(ramp_busy)
  );

  rsmp_ifft u_ifft (
    .clk(clk_gated),
    .reset_n(root_reset_n),
    .rot_valid(rot_valid),
    .rot_first(rot_first),
    .rot_last(rot_last),
    .rot_index(rot_index),
    .rot_index_early(rot_index_early),
    .rot_data0(rot_data0),
    .rot_data1(rot_data1),
    .rot_ratio(rot_ratio),
    .rot_carry(rot_carry),
    .inv_valid(inv_valid),
    .inv_first(inv_first),
    .inv_last(inv_last),
    .inv_index(inv_index),
    .inv_data0(inv_data0),
    .inv_data1(inv_data1),
    .inv_ratio(inv_ratio),
    .inv_carry(inv_carry),
    .busy(ifft_busy)
  );

  rsmp_out_reorder u_out_reorder (
    .clk(clk_gated),
    .reset_n(root_reset_n),
    .inv_valid(inv_valid),
    .inv_first(inv_first),
    .inv_last(inv_last),
    .inv_index(inv_index),
    .inv_data0(inv_data0),
    .inv_data1(inv_data1),
    .inv_ratio(inv_ratio),
    .inv_carry(inv_carry),
    .div_count(div_count),
    .kept_valid(kept_valid),
    .kept_count(kept_count),
    .kept_data(kept_data),
    .busy(reorder_busy)
  );

  rsmp_gearbox u_gearbox (
    .clk(clk_gated),
    .reset_n(root_reset_n),
    .clk_qtr(clk_qtr),
    .qtr_reset_n(qtr_reset_n),
    .div_terminal(div_terminal),
    .kept_valid(kept_valid),
    .kept_count(kept_count),
    .kept_data(kept_data),
    .eq_data(eq_data),
    .eq_valid(gearbox_valid),
    .busy(gearbox_busy)
  );

  rsmp_phase_return u_phase_return (
    .clk_qtr(clk_qtr),
    .qtr_reset_n(qtr_reset_n),
    .tph_phase(tph_phase),
    .tph_valid(tph_valid),
    .return_take(return_take),
    .return_sum(return_sum)
  );

endmodule
