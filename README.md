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

![routed layout, run route-2](runs/route-2.png)

The design is not signed off. Run route-2 took it to a routed GDS with no
router violation and ran the whole sign-off: `SIGNOFF OPEN` (20 checks pass),
with the VSS grid cut off below M8, setup at -134 ps at SS, slew and two grid
DRC rules among the misses, each listed in `signoff/pending` (see "Status").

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

Figures of run route-2 come from its sign-off run at the slow corner (SS)
unless stated.

| target | limit | result | from |
| --- | --- | --- | --- |
| clk_core setup, SS / TT / FF | met | -134.0 ps (341 endpoints) / +114.3 ps / +244.6 ps | run route-2 |
| clk_half, clk_qtr setup, SS | met | +88.7 ps, +130.9 ps | run route-2 |
| hold, every corner and mode | met | -5.8 ps at SS, -4.0 ps at FF, five scan links | run route-2 |
| scan shift setup and hold | met | +4,590 ps setup; hold as above | run route-2 |
| skew within each domain | at most 80 ps | 78.0 ps (clk_core, SS) | run route-2, `make clock-report` |
| skew at ratio paths | at most 80 ps | 38.9 ps (clk_core to clk_qtr, SS) | run route-2, `make clock-report` |
| insertion from the `clk_core` pin | 350 ps, 420 ps through a divider | 489.8 ps clk_core, 479.3 ps clk_half at SS (371.2 ps clk_core at TT) | run route-2, `make clock-report` |
| idle power | at most 15% of full load | 1.537 mW against 82.722 mW, 1.9% (TT) | run route-2, `make power` |
| flops behind clock gates | at least 90% | 98.2% (13.1% behind leaf gates) | run route-2, `make design-shares` |
| SLVT instances | at most 35% | 10.8% | run route-2, `make design-shares` |
| utilization and outline | 54%, 2:3 | 54.0% at synthesis, 63.7% routed; core 0.667, die 0.673 in route-2 (frozen outline 2:3) | runs route-2, rtl-freeze |
| scan shift, eight chains | every chain returns its pattern | 14,651 flops, 8 chains, pass | run route-2, `make scan-shift` |
| four-state reset simulation | no control output unknown | 0 unknown in six sequences, pass | run route-2, `make reset-sim` |
| static IR drop | at most 3% | VDD 9.36%, VSS cut off | run route-2 |
| DRC, LVS | clean | 67 DRC markers in two grid rules; VSS open | run route-2 |
| latency, clk_core cycles | at most 200 | 181 at ratio 4/3, 193 with a carry of +3 | runs bench-3, route-2 |
| input and output rate at 4/3, scaled by 48/36 | at least 1.5 and 2.0 | 1.5 and 2.0 | run route-2 (sign-off goals) |
| testbench | every run passes on RTL and on the final netlist | 12 of 12 (bench and gatesim pass) | run route-2 |
| coverage | 90% of lines and branches | 100% and 100% | run route-2 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | run route-2 |
| cells at synthesis | about 50,000 planned, 150,000 allowed | 133,765 (151,511 routed) | runs place-5, route-2 |

## Status

Done: the specification and interface, the review table, the bit-exact model,
the RTL (frozen), the testbench with full coverage, the flow to a routed GDS
with the plan's clock structure, a whole sign-off run (route-2), and the
project's own measurement scripts, each shown to fail on a bad input.

Open, each in `signoff/pending` with its figure: the VSS grid below M8 (fixed
in `flow/pdn.tcl` for the next placement, which also takes the frozen 2:3
outline), IR drop, two DRC rules in the grid's via stacks, setup at SS on the
inverse engine's rotation-index fan-out, hold on five scan links, slew after
the re-stitch, clock slew on the framer SRAMs' leaf, clock insertion delay,
and the RTL comparison of the delay-line registers. `make signoff` has not yet
run end to end from a clean checkout: route-2's database was built stage by
stage (records cts-1, route-1, route-2). At `BLOCK_POINTS` 36 the `returns`
run fails in the testbench's own splitting of a large return sum
(runs/bench-1.rst).

