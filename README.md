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

![placed layout, run place-5](runs/place-5.png)

The design is not signed off. It has been taken through global placement; the
clock tree, routing, GDS and the sign-off run come next (see "Status").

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
with its ASAP7 platform, Python 3 with NumPy, and `signoff`, the sign-off
command. `signoff` is the project's sign-off: only its `SIGNOFF PASS` counts as
signed off.

## Test command

    make ci

This runs the model's unit tests and checks the committed vectors against the
model, `signoff run signoff/rsmp.toml --only lock,design,bench,mutants`, the
flow through placement, `signoff run --early` on the placed database, and the
floorplan and scan check (which is also shown to reject a bad floorplan).
`.ci/run` calls it with 12 threads; it took 45 minutes in run place-4, more
than the 20 minutes aimed at, most of it in placement.

Other targets: `make model` (vectors and accuracy), `make bench` (the twelve
testbench runs), `make bench-36` (the same at `BLOCK_POINTS` 36), `make synth`,
`make place`, `make block-points` (first synthesis at both block sizes),
`make signoff`.

## Targets and results

| target | limit | result | from |
| --- | --- | --- | --- |
| clk_core setup at SS after placement | within -50 ps at this stage | -14.0 ps, 93 endpoints | run place-5 |
| clk_half, clk_qtr setup at SS after placement | met | +171.0 ps, +409.5 ps | run place-5 |
| latency, clk_core cycles | at most 200 | 181 at ratio 4/3, 193 with a carry of +3 | bench, commit 08d2b3c |
| input rate at ratio 4/3, scaled by 48/36 | at least 1.5 | 1.125 x 48/36 = 1.5 | bench workload run, run place-4 |
| output rate at ratio 4/3, scaled by 48/36 | at least 2.0 | 1.5 x 48/36 = 2.0 | bench workload run, run place-4 |
| testbench on RTL | every run passes | 12 of 12 | run place-4 |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 (survivors in runs/bench-1.rst) | runs bench-1, place-4 |
| cells at synthesis | about 50,000 planned, 150,000 allowed | 133,765 | run place-5 |
| starting utilization and outline | 54%, 2:3 | 53.8%, core 145.64 x 218.43 um | run place-5 |
| hold, skew, insertion delay, idle power, clock-gate and SLVT shares, IR drop, DRC, LVS | as the requirements state | not measured yet | |

## Status

Done: the specification and interface, the review table, the bit-exact model
and its accuracy report, the full RTL at both block sizes, the self-checking
testbench (12 runs, all passing at `BLOCK_POINTS` 48), mutants, constraints for
both modes, and the flow through placement with scan stitched, the early
sign-off checks passing (place-4) and clk_core at -14 ps after placement
(place-5).

Open: the design has no clock tree, routing, GDS or whole sign-off run yet, so it is not
signed off. Coverage, the four-state reset simulation, the scan shift
simulation, power and the project's own measurement scripts are still to come.
At `BLOCK_POINTS` 36 the `returns` run fails in the testbench's own splitting
of a large return sum (runs/bench-1.rst). The cell count is 2.6 times the
plan's 50,000 (runs/synth-1.rst).
