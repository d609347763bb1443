# The base database after the ECO that swaps cells between threshold-voltage twins for leakage. Every entry below
# [files] and before [frozen] equals the base configuration (rsmp.toml).
include = "signoff/rsmp.limits.toml"
design = "design.json"

# the base synthesis netlist, since the swaps change no logic, and the ECO's database
[files]
synth = "build/flow/results/asap7/rsmp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rsmp/leak/6_final.odb"
gds = "build/flow/results/asap7/rsmp/leak/6_final.gds"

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

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, clocked with the flop before them where a chain moves to another clock tree; transparent only in shift mode"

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

[[coverage.exclude]]
module = "rsmp_framer"
text = ["div_terminal ? 6'(RETURN_WAIT)"]
reason = "at BLOCK_POINTS 48 every slot is 24 or 32 cycles long and starts at a terminal count, so every window ends with div_terminal high; the shifted wait serves only the 18-cycle slots of BLOCK_POINTS 36"

[[coverage.exclude]]
module = "rsmp_ramp"
text = ["2'd2: begin"]
reason = "a bin is rotated by f*tau/K turns with |f| <= K/2 and |tau| <= 1/2 sample, so both phase accumulators stay within a quarter turn of zero and never enter the third quadrant"

[[coverage.exclude]]
module = "rsmp_sdf_radix2"
text = ["bypass_stage ? in_data[lane] : result"]
reason = "the per-lane form is built only for the length-2 stage, which every stage list uses, so its ACTIVE mask holds every ratio and bypass_stage stays low"

[[coverage.exclude]]
module = "rsmp_fft"
text = ["upper == '0 || upper == '1"]
reason = "the forward output is DFT_N(x)/8, at most 48 * 724 / 8 = 4345 in magnitude for 10-bit samples, so the final butterfly never leaves its 14-bit range"

[[coverage.exclude]]
module = "rsmp_complex_multiply"
text = ["upper == '0 || upper == '1"]
reason = "no twiddle product can clip: forward stage values stay below 3/4 of the lane input magnitude 5793 (4345 against 8191), and by Parseval every inverse stage value is at most the largest inverse output, which any bin mask and tau keep below 27.4 times the input magnitude 724 (19900 against 32767)"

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

# hold margin for integration: a parent's flat timing reads hold inside the block 4 to 6 ps worse than the block
# alone, so every endpoint keeps 5 ps at every corner and mode
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The ECO changes only cell masters, each between twins of one cell that share footprint and pins, so every other
# property of the base routed database is kept.
[frozen]
start = "build/flow/results/asap7/rsmp/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# every swap is counted as a resize: the stage's count in run route-18
[[goal]]
figure = "cells_resized"
max = 22154

# Sign-off's leakage (at TT) counts the eight SRAMs at 0.1289 mW each from their Liberty, 1.0312 mW that no swap can
# change, within release 1.1's 1.3076 mW (run route-16). The goal holds the standard cells' part, 0.2764 mW in
# release 1.1, at 0.65 of that; the whole figure against release 1.1's is recorded beside it.
[[goal]]
figure = "cell_leakage_power_mw"
value = "leakage_power_mw - 1.0312"
max = 0.1796

[[goal]]
figure = "leakage_of_release_1_1"
value = "leakage_power_mw / 1.3076"

# at most 1% above release 1.1's 84.741 mW (run route-16), since a weaker driver's slower edges cost some internal
# power
[[goal]]
figure = "power_mw"
max = 85.588
