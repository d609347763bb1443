# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode: the scan mux passes scan_clk, the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
# shift mode: scan flops take SI and every clock gate is open, so each flop sees every scan_clk edge
set_case_analysis 1 [get_ports scan_en]
# the tester holds rst_n released while it shifts, because the bypassed synchronizers pass it straight to the flops
set_case_analysis 1 [get_ports rst_n]
# the tester holds s_axi_aresetn released while it shifts, for the same reason
set_case_analysis 1 [get_ports s_axi_aresetn]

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

# scan chains, north
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# The tester holds the functional inputs still while it shifts and ignores the outputs. They keep a bound of one
# scan_clk period, like inputs asynchronous to it.
set functional_inputs [get_ports {smp_data[*] smp_valid div_sync tph_phase[*] tph_valid s_axi_awaddr[*]
  s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set functional_outputs [get_ports {smp_ready eq_data[*] eq_valid s_axi_awready s_axi_wready s_axi_bresp[*]
  s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
# the functional inputs are held still while the tester shifts, so they have no hold requirement
set_false_path -hold -from $functional_inputs
# the functional outputs are ignored while the tester shifts, with a bound of one scan_clk period
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
# nothing samples the functional outputs while the tester shifts, so they have no hold requirement
set_false_path -hold -to $functional_outputs
