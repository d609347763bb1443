{
  "top": "rsmp",
  "files": [
    "rtl/rsmp_pkg.sv",
    "rtl/rsmp_tables_pkg.sv",
    "rtl/rsmp_sram_32x46.sv",
    "rtl/rsmp_sram_64x28.sv",
    "rtl/rsmp_clock_gate.sv",
    "rtl/rsmp_clock_mux.sv",
    "rtl/rsmp_reset_sync.sv",
    "rtl/rsmp_complex_multiply.sv",
    "rtl/rsmp_sdf_radix2.sv",
    "rtl/rsmp_sdf_radix3.sv",
    "rtl/rsmp_clocks.sv",
    "rtl/rsmp_regs.sv",
    "rtl/rsmp_framer.sv",
    "rtl/rsmp_fft.sv",
    "rtl/rsmp_bin_mapper.sv",
    "rtl/rsmp_ramp.sv",
    "rtl/rsmp_ifft.sv",
    "rtl/rsmp_out_reorder.sv",
    "rtl/rsmp_gearbox.sv",
    "rtl/rsmp_phase_return.sv",
    "rtl/rsmp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {"top": "rsmp_tb", "files": ["tb/rsmp_tb.sv"], "inc": ["tb"], "data": ["tests/cases"], "seconds": 5,
            "plusargs": ["+test=workload", "+test=ratio_1", "+test=ratio_2_3", "+test=ratio_change", "+test=apply_mask", "+test=carry", "+test=returns", "+test=first_tau+line+line_returns", "+test=idle", "+test=resets", "+test=axi", "+test=impulse"]},
  "spec": "doc/specification.rst",
  "model": "model/rsmp_model.py",
  "macros": ["fakeram_32x46", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
