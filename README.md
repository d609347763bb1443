# sopron-rsmp

sopron-rsmp is one slice of the frequency-domain resampler in a 100G coherent
receiver DSP. It takes complex samples at 1.5 samples per symbol in overlap-save
blocks of 48, transforms them with a 48-point FFT, drops or zero-stuffs
band-edge bins, applies the fractional timing phase as a linear phase across
bins, and returns to the time domain with a 32-, 48- or 64-point inverse FFT for
ratios of 2/3, 1 and 4/3. The equalizer behind it gets eight samples per clk_qtr
cycle. The block is implemented in ASAP7 at 1.0 GHz on clk_core, with clk_half
(AXI4-Lite) and clk_qtr divided on the block, eight SRAM macros and a scan
shift mode with eight chains.

![routed layout, run route-4](runs/route-4.png)

The design is not signed off. Run route-4 built it with one `make signoff`
from a clean clone: synthesis to GDS, the whole sign-off run in both modes and
the project's own scripts. Sign-off ends `SIGNOFF OPEN` with 26 checks
passing, among them grid, IR drop, DRC, LVS, hold, slew and clock slew. The
open items are setup at SS (-11.6 ps on 16 endpoints), the RTL register
comparison and clk_core's insertion delay at SS (385.5 ps against 350), each
listed in `signoff/pending` (see "Status").

## Documents

| document | contents |
| --- | --- |
| `doc/specification.rst` | function, arithmetic, schedule, clocking, floorplan |
| `doc/interface.rst` | ports, registers, resets, the distributor's and the equalizer's contracts |
| `doc/design_review.rst` | failing cases found in the plan, their fixes and covering tests |
| `doc/accuracy.rst` | error of the fixed-point design against a double-precision resampler |
| `runs/` | table of flow runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the chip machine: Yosys (with
`read_slang`), Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, KLayout, Python 3 with NumPy, and `signoff`, the
sign-off command. `signoff` is the project's sign-off: only its `SIGNOFF PASS`
counts as signed off. The project's own scripts measure only what it does not:
skew and insertion delay, idle power, clock-gate and SLVT shares, utilization
and outline, the scan shift and the four-state reset simulation.

## Test command

    make ci

This runs the model's unit tests and checks the committed vectors against the
model, `signoff run signoff/rsmp.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database, and
the floorplan and scan check (which is also shown to reject a bad floorplan).
`.ci/run` calls it with 12 threads; from a clean clone with an empty HOME it
passed in 34 minutes on commit 228cc16, with the outline sized again and its
floorplan check passing at 54.0% (run place-7; 46 and 50 minutes before the
RTL change, run place-6). That misses the 20 minutes aimed at; most of it is
synthesis, placement and mutants. On commit 373b9dc, before the outline was
sized again, it failed on the floorplan check's utilization (run place-7).
Later commits change documents only.

`make signoff` builds the whole flow from the committed files to GDS, runs
`signoff run signoff/rsmp.toml` (every check, both modes) and then the
project's own measurements, each also on a bad input that it must reject. At
12 threads it took 136 minutes from a clean clone (run route-4), with a peak of
19 GB in detailed routing. Every miss stands in `signoff/pending` with its
figure.

| target | what it measures |
| --- | --- |
| `make clock-report` | skew within each domain and at the ratio paths, insertion from the `clk_core` pin, at SS, TT and FF in both modes |
| `make power` | idle and full-load standard-cell power at TT with activity from a gate-level simulation of the workload |
| `make design-shares` | flops behind clock gates, SLVT share, utilization and outline |
| `make scan-shift` | a pattern shifted through all eight chains of the netlist |
| `make reset-sim` | a four-state Icarus simulation from power-up, no control output unknown after reset |

Other targets: `make model` (vectors and accuracy), `make bench` (the twelve
testbench runs), `make bench-36` (the same at `BLOCK_POINTS` 36), `make synth`,
`make place`, `make cts`, `make route`, `make block-points` (first synthesis
at both block sizes), `make picture STAGE=...`, `make restitch` (the one-off
re-stitch of run route-1's database).

## RTL freeze

The RTL is frozen at commit ce8dcf8 (runs/rtl-freeze.rst). Later RTL changes
need a reason from a report, a review finding or a failing test. One change
followed, at commit 899d13d: the inverse engine reads its split table a cycle
early, since route-2 missed setup there by 134 ps. It took synthesis from
17,111 um2 (run place-5) to 15,348 um2 (run route-3), so the outline in
`flow/config.mk`, fixed at the freeze for 54% at synthesis, was sized again at
commit a1e7377: die 142.02 x 213.03 um, core 137.7 x 206.55 um, both 2:3,
54.0% at synthesis (run place-7).

## Targets and results

Figures of run route-4 come from its sign-off run at the slow corner (SS)
unless stated. Route-4 used the outline of the RTL freeze (die 149.96 x 224.91
um); the outline has since been sized again for 54% at synthesis (see "RTL
freeze") and has not been routed yet.

| target | limit | result | from |
| --- | --- | --- | --- |
| clk_core setup, SS / TT / FF | met | -11.6 ps (16 endpoints) / +198.2 ps / +272.6 ps | run route-4 |
| clk_half, clk_qtr setup, SS | met | +163.2 ps, +362.2 ps | run route-4 |
| hold, every corner and mode | met | +5.2 ps at FF (func and shift) | run route-4 |
| scan shift setup | met | +4,658.6 ps | run route-4 |
| skew within each domain | at most 80 ps | 30.1 ps | run route-4, `make clock-report` |
| skew at ratio paths | at most 80 ps | 24.6 ps | run route-4, `make clock-report` |
| insertion from the `clk_core` pin | 350 ps, 420 ps through a divider | 385.5 ps clk_core, 393.3 ps clk_half, 376.7 ps clk_qtr at SS (290.4 ps clk_core at TT) | run route-4, `make clock-report` |
| idle power | at most 15% of full load | 1.752 mW against 72.616 mW, 2.4% (TT) | run route-4, `make power` |
| flops behind clock gates | at least 90% | 98.2% (13.0% behind leaf gates) | run route-4, `make design-shares` |
| SLVT instances | at most 35% | 12.2% | run route-4, `make design-shares` |
| utilization and outline | 54% at synthesis, 2:3 | route-4: 48.2% at synthesis on the freeze outline, 56.2% routed; configuration now 54.0% at synthesis; die 2:3 in both | run route-4, `make design-shares`, CI floorplan check |
| scan shift, eight chains | every chain returns its pattern | 14,767 flops, 8 chains, pass | run route-4, `make scan-shift` |
| four-state reset simulation | no control output unknown | 0 unknown in six sequences, pass | run route-4, `make reset-sim` |
| static IR drop | at most 3% | 2.31% (16.2 mV) | run route-4 |
| DRC, LVS | clean | 0 deck violations, every pin traced | run route-4 |
| slew and clock slew | 0.32 ns, 60 ps | met (clock slew 59.2 ps at TT) | run route-4 |
| latency, clk_core cycles | at most 200 | 181 at ratio 4/3, 193 with a carry of +3 | runs bench-3, route-4 |
| input and output rate at 4/3, scaled by 48/36 | at least 1.5 and 2.0 | 1.5 and 2.0 | run route-4 (sign-off goals) |
| testbench | every run passes on RTL and on the final netlist | 12 of 12 (bench and gatesim pass) | run route-4 |
| coverage | 90% of lines and branches | 100% and 100% | run route-4 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | run route-4 |
| cells at synthesis | about 50,000 planned, 150,000 allowed | 115,247 (128,599 routed) | run route-4 |

## Status

Done: the specification and interface, the review table, the bit-exact model,
the RTL (frozen, one change since), the testbench with full coverage, the flow
to a routed GDS with the plan's clock structure and power grid, `make signoff`
in one invocation from a clean clone (run route-4), and the project's own
measurement scripts, each shown to fail on a bad input.

Open, each in `signoff/pending` with its figure: setup at SS in the inverse
engine's shared multiplier (-11.6 ps), clk_core's insertion delay at SS, and
the RTL comparison of 2,305 registers, whose matching is not analysed yet. The
outline sized again after route-4 has been through placement in CI only (run
place-7); run route-5, the first whole run on it, was stopped in its clock-tree
stage. At
`BLOCK_POINTS` 36 the `returns` run fails in the testbench's own splitting of a
large return sum (runs/bench-1.rst).
