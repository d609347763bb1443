include = "signoff/rsmp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/rsmp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rsmp/base/6_final.odb"
gds = "build/flow/results/asap7/rsmp/base/6_final.gds"

# SRAM macros, simulated by the project's models of the kit's fakeram
[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after floorplan and the chains are stitched after global placement; functional mode holds scan_en at 0"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "clears the first two stages of the root and clk_qtr reset synchronizers, which release it on their own clocks"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
modes = ["func"]
reason = "clears the first two stages of the clk_half reset synchronizer, which releases it on clk_half"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "test controls, held by the tester for a whole mode: scan_mode selects the root clock and bypasses the reset synchronizers, scan_en selects the scan path and opens every clock gate"

# the tester holds the functional inputs still while it shifts
[[crossing]]
scheme = "other"
from = ["smp_data", "smp_valid", "tph_phase", "tph_valid", "s_axi_awaddr", "s_axi_awvalid", "s_axi_wdata", "s_axi_wstrb",
  "s_axi_wvalid", "s_axi_bready", "s_axi_araddr", "s_axi_arvalid", "s_axi_rready"]
modes = ["shift"]
reason = "functional inputs are held still by the tester during shift, and only scan data moves between scan_clk edges"

# structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access gets an OKAY response"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers sit at word addresses, so the byte offset is ignored"

# coverage
[[coverage.exclude]]
module = "rsmp_reset_sync"
text = ["scan_mode ? reset_in_n"]
reason = "the scan bypass is used only in scan mode, which the functional bench never enters; the scan shift simulation covers it"

# divider sync, north, clk_core, budgeted like the samples
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.45]

# scan chains, north, scan_clk
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
