--ignore-timing
--blackboxed-module step_past
--blackboxed-module DFFASRHQNx1_ASAP7_75t_L
--blackboxed-module rsmp_out_reorder
--blackboxed-module rsmp_gearbox
--blackboxed-module rsmp_phase_return
--blackboxed-module rsmp_sram_32x46
--blackboxed-module rsmp_sram_64x28
-y rtl
-y sim
--libext .sv
--libext .v
rtl/rsmp_pkg.sv
rtl/rsmp_tables_pkg.sv
cells.v
step_past.v
ratio_code.sv
