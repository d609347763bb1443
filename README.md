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

![routed layout, run route-3](runs/route-3.png)

The design is not signed off. Run route-3 built it from a clean clone with
`make` through to GDS, the whole sign-off run in both modes and the project's
own scripts. Sign-off ends `SIGNOFF OPEN` with 24 checks passing: grid, IR
drop, DRC and LVS pass; the open items are setup at SS
(-15.9 ps), one shift-mode hold path (-2.3 ps), slew on 19 scan-enable pins,
one clock pin's slew, the RTL register comparison and clk_core's insertion
delay at SS, each listed in `signoff/pending` (see "Status").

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
passed in 46 and 50 minutes (run place-6, commits 5767104 and 1cdf1c0), more
than the 20 minutes aimed at, most of it in synthesis, placement and mutants.

`make signoff` builds the whole flow from the committed files to GDS, runs
`signoff run signoff/rsmp.toml` (every check, both modes) and then the
project's own measurements, each also on a bad input that it must reject. It
takes several hours. Every miss stands in `signoff/pending` with its figure.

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

The RTL is frozen at commit ce8dcf8 (runs/rtl-freeze.rst), with the outline
fixed in `flow/config.mk`: die 149.958 x 224.91 um, core 145.638 x 218.43 um,
both 2:3. Later RTL changes need a reason from a report, a review finding or a
failing test. One change followed, at commit 899d13d: the inverse engine reads
its split table a cycle early, since route-2 missed setup there by 134 ps
(runs/rtl-freeze.rst).

## Targets and results

Figures of run route-3 come from its sign-off run at the slow corner (SS)
unless stated.

| target | limit | result | from |
| --- | --- | --- | --- |
| clk_core setup, SS / TT / FF | met | -15.9 ps (106 endpoints) / +213.0 ps / +284.7 ps | run route-3 |
| clk_half, clk_qtr setup, SS | met | +175.3 ps, +370.0 ps | run route-3 |
| hold, every corner and mode | met | func met (+5.9 ps at FF); shift -2.3 ps at FF on one path from `scan_in[2]` | run route-3 |
| scan shift setup | met | +4,666 ps | run route-3 |
| skew within each domain | at most 80 ps | 29.4 ps | run route-3, `make clock-report` |
| skew at ratio paths | at most 80 ps | 28.9 ps (clk_half to clk_core, SS) | run route-3, `make clock-report` |
| insertion from the `clk_core` pin | 350 ps, 420 ps through a divider | 383.6 ps clk_core, 397.4 ps clk_half, 369.1 ps clk_qtr at SS (289.1 ps clk_core at TT) | run route-3, `make clock-report` |
| idle power | at most 15% of full load | 1.595 mW against 72.193 mW, 2.2% (TT) | run route-3, `make power` |
| flops behind clock gates | at least 90% | 98.2% (13.0% behind leaf gates) | run route-3, `make design-shares` |
| SLVT instances | at most 35% | 9.5% | run route-3, `make design-shares` |
| utilization and outline | 54%, 2:3 | 48.2% at synthesis (54.0% at the freeze, before the split-table change), 56.1% routed (sign-off), 54.8% of the core less macros (`make design-shares`); die 149.96 x 224.91 um, 2:3 | run route-3 |
| scan shift, eight chains | every chain returns its pattern | 14,767 flops, 8 chains, pass | run route-3, `make scan-shift` |
| four-state reset simulation | no control output unknown | 0 unknown in six sequences, pass | run route-3, `make reset-sim` |
| static IR drop | at most 3% | 2.31% (16.2 mV) | run route-3 |
| DRC, LVS | clean | 0 deck violations, every pin traced | run route-3 |
| latency, clk_core cycles | at most 200 | 181 at ratio 4/3, 193 with a carry of +3 | runs bench-3, route-3 |
| input and output rate at 4/3, scaled by 48/36 | at least 1.5 and 2.0 | 1.5 and 2.0 | run route-3 (sign-off goals) |
| testbench | every run passes on RTL and on the final netlist | 12 of 12 (bench and gatesim pass) | run route-3 |
| coverage | 90% of lines and branches | 100% and 100% | run route-3 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | run route-3 |
| cells at synthesis | about 50,000 planned, 150,000 allowed | 115,247 (128,380 routed) | run route-3 |

## Status

Done: the specification and interface, the review table, the bit-exact model,
the RTL (frozen, one change since), the testbench with full coverage, the flow
to a routed GDS with the plan's clock structure and power grid, `make signoff`
from a clean clone (run route-3), and the project's own measurement scripts,
each shown to fail on a bad input.

Open, each in `signoff/pending` with its figure: setup at SS in the forward
engine's multipliers, one shift-mode hold path from `scan_in[2]`, slew on the
scan-enable pins of leaf gate clones, the clock slew of one reset synchronizer
stage, clk_core's insertion delay at SS, and the RTL comparison of 2,307
registers. The flow changes after route-3 (commit 8dd9f8b) aim at the first
four and have not been through a whole run yet. At `BLOCK_POINTS` 36 the
`returns` run fails in the testbench's own splitting of a large return sum
(runs/bench-1.rst).
