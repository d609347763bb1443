# Both modes at once for placement, clock tree and repair. scan_mode and scan_en stay free, because a clock gate
# whose test enable is held at 1 passes no edge here and shift paths would then get no hold repair.

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# clk_half and clk_qtr are cut from the root by their gates, which the divider enables at every second and
# fourth root edge, so each rises with a root edge and stays high for one root high phase
create_generated_clock -name clk_half -master_clock clk_core \
  -source [get_pins u_clocks.u_gate_half.u_icg/CLK] -edges {1 2 5} \
  [get_pins u_clocks.u_gate_half.u_icg/GCLK]
create_generated_clock -name clk_qtr -master_clock clk_core \
  -source [get_pins u_clocks.u_gate_qtr.u_icg/CLK] -edges {1 2 9} \
  [get_pins u_clocks.u_gate_qtr.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# the scan mux passes either clk_core or scan_clk, never both
set_clock_groups -physically_exclusive -group {clk_core clk_half clk_qtr} -group scan_clk

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their delays get twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram_32x46/fakeram_32x46 fakeram7_64x28/fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram_32x46/fakeram_32x46 fakeram7_64x28/fakeram7_64x28}]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# samples in, west
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 450 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$core_outside -max 500 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]

# divider sync, north
set_input_delay {*}$core_outside -max 450 [get_ports div_sync]
set_input_delay {*}$core_outside -min 0 [get_ports div_sync]

# equalizer out and timing-phase return, east
set qtr_outside [at_mean_arrival clk_qtr]
set_output_delay {*}$qtr_outside -max 1800 [get_ports {eq_data[*] eq_valid}]
set_output_delay {*}$qtr_outside -min 0 [get_ports {eq_data[*] eq_valid}]
set_input_delay {*}$qtr_outside -max 2200 [get_ports {tph_phase[*] tph_valid}]
set_input_delay {*}$qtr_outside -min 0 [get_ports {tph_phase[*] tph_valid}]

# AXI4-Lite, south
set half_outside [at_mean_arrival clk_half]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$half_outside -max 1000 $axi_inputs
set_input_delay {*}$half_outside -min 0 $axi_inputs
set_output_delay {*}$half_outside -max 1000 $axi_outputs
set_output_delay {*}$half_outside -min 0 $axi_outputs

# scan, north
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_in[*] scan_en}]
# The flow repairs hold on the scan inputs against 25 ps less input delay than sign-off gives them, because their
# first flops can be clocked 40 ps after the mean arrival that the budget follows (run route-3: -2.3 ps at FF).
set_input_delay {*}$scan_outside -min -25 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_en}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# resets
# rst_n clears the first two stages of the root and clk_qtr reset synchronizers.
# Its release is retimed by the synchronizers, so only a bound of one root period is kept, and no removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# With scan_mode free the bypassed clk_qtr synchronizer passes rst_n straight to eq_valid. That path gets one
# clk_qtr period, which includes the equalizer's 1.8 ns of output delay, as one root period would leave it nothing.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports eq_valid]
# rst_n asserts asynchronously, so it has no hold or removal requirement
set_false_path -hold -from [get_ports rst_n]
# s_axi_aresetn clears the first two stages of the clk_half reset synchronizer.
# Its release is retimed by the synchronizer, so only a bound of one clk_half period is kept.
set_max_delay 2000 -ignore_clock_latency -from [get_ports s_axi_aresetn]
# s_axi_aresetn asserts asynchronously, so it has no hold or removal requirement
set_false_path -hold -from [get_ports s_axi_aresetn]
