[tasks]
frame prove frame_model
frame_schedule prove frame_model
axi_reset_free prove frame_model
frame_reach frame_model
engines_base engines_model
engines_bad engines_model
engines_step engines_model
engines_reach engines_model

[options]
prove: mode prove
prove: aigsmt z3
frame_model: multiclock on
frame_reach: mode cover
frame_reach: depth 200
engines_base: mode bmc
engines_base: depth 140
engines_base: aigsmt z3
engines_bad: mode bmc
engines_bad: depth 140
engines_bad: aigsmt z3
engines_step: mode prove
engines_step: depth 140
engines_reach: mode cover
engines_reach: depth 120

[engines]
prove: abc pdr
frame_reach: smtbmc yices
engines_base: abc bmc3
engines_bad: abc bmc3
# the base case of the induction is engines_base, which abc bmc3 unrolls much faster than smtbmc
engines_step: smtbmc --induction yices
engines_reach: smtbmc yices

[script]
frame: read_slang -F ratio_code.f --top ratio_code_frame --blackboxed-module rsmp_fft --blackboxed-module rsmp_bin_mapper --blackboxed-module rsmp_ramp --blackboxed-module rsmp_ifft
frame_schedule: read_slang -F ratio_code.f --top ratio_code_frame --blackboxed-module rsmp_fft --blackboxed-module rsmp_bin_mapper --blackboxed-module rsmp_ramp --blackboxed-module rsmp_ifft -D SCHEDULE
frame_reach: read_slang -F ratio_code.f --top ratio_code_frame --blackboxed-module rsmp_fft --blackboxed-module rsmp_bin_mapper --blackboxed-module rsmp_ramp --blackboxed-module rsmp_ifft
axi_reset_free: read_slang -F ratio_code.f --top ratio_code_frame --blackboxed-module rsmp_fft --blackboxed-module rsmp_bin_mapper --blackboxed-module rsmp_ramp --blackboxed-module rsmp_ifft -D AXI_RESET_FREE
frame_model: read_verilog -formal -overwrite step_past.v
frame_model: read_verilog -overwrite cells.v
engines_base: read_slang -F ratio_code.f --top ratio_code_engines
engines_step: read_slang -F ratio_code.f --top ratio_code_engines
engines_reach: read_slang -F ratio_code.f --top ratio_code_engines
engines_bad: read_slang -F ratio_code.f --top ratio_code_engines -D USES_ONLY
# the engines, the output reorder, gearbox, phase return and SRAMs become free outputs
cutpoint -blackbox
# the RTL's own checks of its bank ports hold only from its reset, and the testbench checks them
chformal -remove a:src=*rtl/*
frame_model: prep -top ratio_code_frame
engines_model: prep -top ratio_code_engines
memory_map
opt -fast
techmap
opt -fast
# x bits on function returns and out-of-range table reads become 0
setundef -undriven -zero

[files]
rtl
sim
cells.v
step_past.v
ratio_code.f
ratio_code.sv
