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

![routed layout, run route-12](runs/route-12.png)

The design is signed off. One `make signoff` of a clean checkout (run
route-12, commit 7196638) built the flow to GDS, ended `SIGNOFF PASS` (28
checks passed, none pending) and passed every one of the project's own
scripts, in 156 minutes at 12 threads. Setup and hold are met in both modes at
every corner (+9.4 ps setup at SS, +0.1 ps hold at FF), clk_core's insertion
delay is 329.6 ps against 350 and the skew within a domain 79.0 ps against 80.

## Documents

| document | contents |
| --- | --- |
| `doc/specification.rst` | function, arithmetic, schedule, clocking, floorplan |
| `doc/interface.rst` | ports, registers, resets, the distributor's and the equalizer's contracts |
| `doc/design_review.rst` | failing cases found in the plan, their fixes and covering tests |
| `doc/accuracy.rst` | error of the fixed-point design against a double-precision resampler |
| `doc/integration.rst` | hand-off views, abstract, timing model and what a parent provides |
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
The function checks run beside synthesis and placement, and CI places
without the setup repair (`RSMP_PLACE_REPAIR=0`), since it judges constraints,
the floorplan and legality rather than timing. `.ci/run` calls it with 12
threads. From a clean clone with an empty HOME it passed in 18 minutes 51
seconds on commit 6f3c6f7 (run ci-5), within the 20 minutes aimed at, against
34 minutes on commit 228cc16 with everything in series (run place-7).

`make signoff` builds the whole flow from the committed files to GDS, with an
ECO stage after the final report (`make eco`: cells on the last setup misses
at SS become their SLVT twins, and the report is made again), runs `signoff run
signoff/rsmp.toml` (every check, both modes) and then the project's own
measurements, each also on a bad input that it must reject. At 12 threads it
took 156 minutes from a clean clone (run route-12): synthesis and placement
27, clock tree 48, routing to GDS 33, the sign-off run 16.5 and the own
scripts 31.5, with a peak of 18.4 GB in detailed routing. Every miss stands in
`signoff/pending` with its figure; the list is empty since route-11.

| target | what it measures |
| --- | --- |
| `make clock-report` | skew within each domain and at the ratio paths, insertion from the `clk_core` pin, at SS, TT and FF in both modes |
| `make power` | idle and full-load standard-cell power at TT with activity from a gate-level simulation of the workload |
| `make design-shares` | flops behind clock gates, SLVT share, utilization and outline |
| `make scan-shift` | a pattern shifted through all eight chains of the netlist |
| `make reset-sim` | a four-state Icarus simulation from power-up, no control output unknown after reset |

`make handoff` writes the hand-off views of the routed block to
`build/handoff` in about two minutes: GDS, abstract LEF, netlist, SPEF, the
resolved SDC of each mode and a timing model at SS, TT and FF
(`doc/integration.rst`). `make handoff-compare` then times the `clk_core`
ports from the netlist and from the timing model at each corner (run
handoff-1).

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

Figures of run route-12 come from its sign-off run at the slow corner (SS)
unless stated. Route-12 is on the outline sized again for 54% at synthesis
(see "RTL freeze"), and its routed database is the same as route-11's.

| target | limit | result | from |
| --- | --- | --- | --- |
| setup, SS / TT / FF | met | +9.4 ps / +211.6 ps / +281.7 ps, worst on clk_core | run route-12 |
| hold, every corner and mode | met | +0.1 ps at FF (func and shift), an SRAM write-data pin | run route-12 |
| scan shift setup | met | +4,655.7 ps | run route-12 |
| skew within each domain | at most 80 ps | 79.0 ps (scan_clk in shift; 77.1 ps clk_core) | run route-12, `make clock-report` |
| skew at ratio paths | at most 80 ps | 20.8 ps | run route-12, `make clock-report` |
| insertion from the `clk_core` pin | 350 ps, 420 ps through a divider | 329.6 ps clk_core (mean 313.1 ps), 324.4 ps clk_half and clk_qtr at SS (250.3 ps clk_core at TT) | run route-12, `make clock-report` |
| idle power | at most 15% of full load | 1.581 mW against 73.867 mW, 2.1% (TT) | run route-12, `make power` |
| flops behind clock gates | at least 90% | 98.2% (13.5% behind leaf gates) | run route-12, `make design-shares` |
| SLVT instances | at most 35% | 13.3% | run route-12, `make design-shares` |
| utilization and outline | 54% at synthesis, 2:3 | 53.8% at synthesis, 64.0% routed (sign-off's figure); die 142.02 x 213.03 um and core 137.7 x 206.55 um, both 2:3 | run route-12, `make design-shares`, CI floorplan check |
| scan shift, eight chains | every chain returns its pattern | 14,727 flops, 8 chains, pass | run route-12, `make scan-shift` |
| four-state reset simulation | no control output unknown | 0 unknown in six sequences, pass | run route-12, `make reset-sim` |
| static IR drop | at most 3% | 2.39% (16.7 mV) | run route-12 |
| DRC, LVS | clean | 0 deck violations, every pin traced | run route-12 |
| slew and clock slew | 0.32 ns, 60 ps | met; clock slew 41.5 ps at TT | run route-12 |
| latency, clk_core cycles | at most 200 | 181 at ratio 4/3, 193 with a carry of +3 | runs bench-3, route-12 |
| input and output rate at 4/3, scaled by 48/36 | at least 1.5 and 2.0 | 1.5 and 2.0 | run route-12 (sign-off goals) |
| testbench | every run passes on RTL and on the final netlist | 12 of 12 (bench and gatesim pass) | run route-12 |
| coverage | 90% of lines and branches | 100% and 100% | run route-12 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 | run route-12 |
| RTL comparison of the final netlist | proved | pass, 3 of 47,618 points on random cycles | run route-12 |
| cells at synthesis | about 50,000 planned, 150,000 allowed | 114,892 (133,386 routed) | run route-12 |

The skew within a domain and the hold at FF are within 1 ps of their limits:
the registers that the clock-tree stage clocks early for setup are the
earliest clock pins of clk_core (241.7 ps against a mean of 313.1 ps at SS,
run route-12).

## Status

Done: the specification, interface and integration notes, the review table,
the bit-exact model, the RTL (frozen, one change since), the testbench with
full coverage, the flow to a routed GDS with the plan's clock structure and
power grid, an ECO stage, the project's own measurement scripts, each shown to
fail on a bad input, the hand-off views, and a `make signoff` of a clean
checkout that ended `SIGNOFF PASS` with every own script passing (route-12).
Synthesis keeps the RTL's register names, so that the RTL comparison passes
(run synth-2). Commits after 7196638 add the hand-off views and documents and
change neither the flow nor any check.

Open weaknesses:

- The skew within a domain (79.0 ps against 80) and hold at FF (+0.1 ps),
  both from run route-12, have almost no margin, since the registers that the
  clock-tree stage clocks early for setup are the earliest clock pins of
  their domain.
- Mutant survivors 25, 96 and 97 have no killing test (runs bench-1 and
  bench-2); they are not proved equivalent.
- The timing models have no arcs at the clk_half and clk_qtr ports, and their
  hold at `smp_ready` and `smp_valid` is optimistic by up to 65 and 23 ps at
  SS (run handoff-1, `doc/integration.rst`).
- The SRAMs are the kit's abstract macros with typical-only timing, so paths
  and power through them are estimates, and the GDS holds no SRAM layout.
