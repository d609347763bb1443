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

![routed layout of release 1.4, run route-18](runs/route-18.png)

## Release 1.4

Release 1.4 mends two faults of the RTL and is a new layout, made in one run
from the RTL (run route-18).

- A line shared by several slices in turns keeps one output time base, with
  no slip or repeat, after a common reset and with returns at any slot.
  STRIDE has a position field, the first block after reset takes its
  position + 1 line steps, and only the block at position 0 counts the
  slot's returns in its step from the line's preceding block. The line's
  slices share one reset and one return stream (interface, Timing-phase
  return). Before the change each slice took its carry against its own
  previous block and the returns that other slices' blocks took.
- `smp_ready`, `eq_valid` and the AXI ready and valid outputs fall right
  after the second edge of their own clock after a reset is asserted, one
  edge before their domain enters reset, instead of at the moment of the
  assertion, so a running neighbour samples them as timed outputs.
- The bench's `+test=first_tau+line+line_returns` run puts the RTL at each
  position of a line of four whose other slices are the model, and at
  position 1 of a line of two with returns, and `+test=resets` checks that
  the ready and valid outputs change only at their clock's edges with the
  resets asserted mid-cycle. Both fail at commit 9fd9b64, before the RTL
  change (commit d14f8bd), and pass after, at N = 48 and 36 (run bench-5).
- `make signoff` now runs the flow to GDS with its ECO stage, sign-off's
  parasitics, the threshold-voltage swap of release 1.2 on that database and
  the release run with the own scripts and the hand-off. Synthesis holds the
  step that release 1.1 added by ECO, so no flop has a tied input. The ECO
  stage also splits nets whose far loads exceed the slew limit (one in run
  route-18).

In run route-18 `signoff run signoff/rsmp_leak.toml --release` ended
`SIGNOFF PASS` (30 checks passed, nothing pending; the `[frozen]` check shows
the swap against the base database, 22,154 cells resized and nothing else),
`make leak-signoff` passed every own script and each bad input and wrote the
hand-off views, and the views are within -0.01 ps of the netlist at every
signal port. Worst setup at SS is +11.6 ps. The flow to GDS took 86 minutes,
the ECO stage, swap and its checks run again after the slew repair 49
minutes, and `make leak-signoff` 26 minutes at 12 threads, in the main
checkout (`runs/route-18.rst`). No clean clone of the release commit has run
`make signoff` as a whole yet.

## Earlier releases

- Release 1.3 (not signed off) added spare cells for metal-only fixes to
  release 1.2's routed database (run spare-3). Its spread missed 20 um and
  sign-off failed on shorts and spacing at the M2 of spare pins. The stage
  and its checks run at commit af733b4.
- Release 1.2 (commit 8a77226, runs leak-1 and route-17) took leakage back
  from release 1.1's database by swapping cells to threshold-voltage twins,
  26,727 cells, and signed off with `signoff/rsmp_leak.toml`.
- Release 1.1 (commit d03759f, runs eco-1 and route-16) removed three
  registers with a tied input from release 1.0's routed database by ECO
  (`eco/carry.patch`, `make eco-carry`, which run at commit af733b4).
- Release 1.0 (commit f1eaf32, run route-14) was the first signed-off
  layout.

## Targets and results

Figures come from run route-18, release 1.4's database (sign-off run at the
slow corner, SS, unless stated), and its own scripts.

| target | limit | result | from |
| --- | --- | --- | --- |
| setup, SS / TT / FF | met | +11.6 ps / +195.2 ps / +277.0 ps, worst on clk_core | sign-off run |
| hold, every corner and mode | at least 5 ps (goal) | +8.7 ps at FF, +16.5 ps at TT, +30.2 ps at SS, func and shift | sign-off run |
| scan shift setup | met | +4,630.1 ps | sign-off run |
| skew within each domain | at most 80 ps | 52.5 ps (clk_core and scan_clk) | `make clock-report` |
| skew at ratio paths | at most 80 ps | 15.2 ps | `make clock-report` |
| insertion from the `clk_core` pin | 350 ps, 420 ps through a divider | 332.4 ps clk_core (mean 317.3 ps), 327.6 ps clk_half and clk_qtr at SS | `make clock-report` |
| idle power | at most 15% of full load | 1.560 mW against 70.711 mW, 2.2% (TT); scenario, activity and power by part in `doc/integration.rst` | `make power` |
| idle standard-cell leakage at SS | at most 1.75 mW, 35% below release 1.1's 2.686 mW | 1.508 mW (1.017 mW at full load) | `make power` |
| sign-off leakage of the standard cells (`leakage_power_mw` less the SRAMs' 1.031 mW, at TT) | at most 0.65 of release 1.1's 0.2764 mW (goal) | 0.1430 mW, 0.517 of release 1.1's; the whole figure 1.1742 mW, 0.898 of release 1.1's 1.3076 mW | sign-off goals |
| sign-off power | at most 1% above release 1.1's 84.741 mW (goal) | 82.405 mW | sign-off goal |
| flops behind clock gates | at least 90% | 98.2% of 14,759 (13.5% behind leaf gates) | `make design-shares` |
| SLVT instances | at most 35% | 5.9% (LVT 11.7%, RVT 82.5%) | `make design-shares` |
| utilization and outline | 54% at synthesis, 2:3, die at most 30,260 um2 | 54.0% at synthesis (15,348 um2), 62.5% of the rows routed; die 142.02 x 213.03 um (30,254.5 um2) and core 137.7 x 206.55 um, both 2:3 | `make design-shares`, sign-off goal |
| scan shift, eight chains | every chain returns its pattern | 14,747 flops, 8 chains, pass | `make scan-shift` |
| four-state reset simulation | no control output unknown | 0 unknown in six sequences, each output known from the second edge of its clock in reset | `make reset-sim` |
| static IR drop | at most 3% | 2.40% (16.8 mV) | sign-off run |
| DRC, LVS | clean | 0 deck violations, every pin traced | sign-off run |
| slew and clock slew | 0.32 ns, 60 ps | met; clock slew 44.3 ps at TT | sign-off run |
| latency, clk_core cycles | at most 200 | 181 at ratio 4/3 with the gearbox empty, 193 once carries have changed its fill (run latency-1) | sign-off run (bench) |
| input and output rate at 4/3, scaled by 48/36 | at least 1.5 and 2.0 | 1.5 and 2.0 | sign-off goals |
| testbench | every run passes on RTL and on the final netlist | 12 of 12 (bench and gatesim); 12 of 12 at N = 36 (`make bench-36`, run bench-5) | sign-off run |
| coverage | 90% of lines and branches | 100% and 100% | sign-off run |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20; the three survivors proved unobservable (`make mutant-proofs`, run mutants-2) | sign-off run |
| RTL comparison of the final netlist | proved | every point proved, 16,011 of 16,011 registers' next states | sign-off run |
| timing views against the netlist | view minus netlist at most 0 and at least -10 ps at every signal port | functional and shift, SS, TT and FF: -0.01 ps at every port, setup and hold | `make handoff-compare` |
| cells at synthesis | about 50,000 planned, 150,000 allowed | 115,097 (128,034 placed) | sign-off run |

## Status

Closed in release 1.4:

- A line of slices sharing a line in turns keeps one output time base after
  a common reset and with returns at any slot (review finding S1; bench runs
  with the RTL at each position of a line, the model's own test, and the
  accuracy report's shared line of 40 and of 4 model slices, in which no
  output differs from one slice that takes every block; runs bench-5 and
  route-18, `python3 model/accuracy.py`).
- `smp_ready`, `eq_valid` and the AXI ready and valid outputs change only
  as timed outputs of their clocks when a reset is asserted (review finding
  S2, `+test=resets`, runs bench-5 and route-18).
- A mutant that copies the descriptor's lead bit in every cycle survived
  the first mutant check on the new RTL; the bench's `position_change`
  scenario kills it, and the three survivors are again the ones that
  `make mutant-proofs` proves (run mutants-2).
- The specification's latency table gives the design's unit delays, and the
  interface states the edges of a window, what survives `rst_n` and when,
  the returns after a reset, the return limits at N = 36, the register
  details and three more outcomes where requests meet (run latency-1 for
  the delays).

Open, with their reasons:

- `make signoff` has not run as a whole from a clean clone of the release
  commit. Run route-18 ran its steps in the main checkout, and its ECO stage,
  swap and release run again after the slew repair (`runs/route-18.rst`).
- The ready and valid outputs are unknown at power-up until the second edge
  of their clock in reset, `eq_valid` and the AXI outputs until two edges
  after the first `div_sync`, since they are now gated by the synchronized
  resets (interface, Resets).
- The testbench cannot tell whether `eq_valid` is gated by the reset: by the
  clk_qtr edge at which the gearbox enters reset, the clk_core side has
  already been in reset for several cycles and leaves no word to present, so
  a copy of the RTL without that gate passes.
- The reset-output checks take the first edge after the assertion as the
  synchronizer's first edge. An assertion inside the synchronizer's setup
  window, which the interface allows to move the fall one edge later, is
  not simulated, and the bench does not model a window that takes a pending
  apply in the three clk_core cycles after `rst_n` is asserted.
- The line runs simulate one slice as RTL; the other slices are the model,
  and the shared return stream is given as each slot's sum to the slice's
  block of that slot. The `position_change` scenario changes a slice's
  position between blocks without a reset, which a shared line does not do.
- The SRAMs are the kit's placeholder macros with typical-only timing, so
  paths and power through them are estimates, and the GDS holds no SRAM
  layout.
- The timing views equal the netlist only in the port environment of the
  constraints (the driving cells and loads that they set). In two other
  environments at SS they were up to 20.8 ps optimistic (setup at the
  outputs) and up to 18.9 ps pessimistic (hold at the outputs) on release
  1.2's database (run handoff-3, `doc/integration.rst`), so a parent that
  drives or loads the ports otherwise closes them on `rsmp.v` and
  `rsmp.spef`. The latency-free budgets of `rst_n`, `s_axi_aresetn`,
  `scan_in` and `scan_out` have no Liberty form; the views hold the
  latency-timed checks instead.
- The consistency guards of the views' characterization in
  `scripts/handoff.tcl` (one relation between slack and margin for each
  side, the constraints' port load at a table point) have not been shown
  failing on a bad input; the comparison's bad inputs have.
- The mutant proofs rest on the interface's `div_sync` timing and cover
  functional mode at N = 48 only. The ratio-code proof covers the same, takes
  its list of the code's uses from reading the RTL, and joins its framer and
  engine models by an argument rather than by a tool (runs ratio-2 and
  mutants-2).
- CI places without the floorplan's setup repair and without timing- or
  routability-driven global placement, so a change that breaks only those
  steps, or timing itself, shows first in `make signoff`, not in CI.
- At N = 36 the bench holds the `returns` scenario's block 47 back by one
  slot, since its return sum cannot reach it over the four clk_qtr edges of
  its listed slot (run bench-4).
- The power activity is one workload at ratio 4/3 with zero delay; ratios 2/3
  and 1, AXI4-Lite traffic and glitch power are not in it.
- The hand-off views are built by `make handoff` and not committed, so no
  `[[rebuilt]]` check compares them with a committed copy.
- The layout holds no spare cells. Release 1.3's spare stage (run spare-3)
  missed its spread and failed sign-off at the M2 of spare pins, and has not
  been run again or on release 1.4's database.

## Documents

| document | contents |
| --- | --- |
| `doc/specification.rst` | function, arithmetic, schedule, clocking, floorplan |
| `doc/interface.rst` | ports, registers, resets, the distributor's and the equalizer's contracts |
| `doc/design_review.rst` | failing cases found in the plan, their fixes and covering tests |
| `doc/accuracy.rst` | error of the fixed-point design against a double-precision resampler |
| `doc/integration.rst` | hand-off views and how to load them, timing views, clocks and resets, pin order, power with its activity, what a parent closes |
| `formal/README.rst` | the proofs of the mutant check's survivors and of the ratio codes from power-up |
| `runs/` | table of flow runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the chip machine: Yosys (with
`read_slang`), Verilator, Icarus Verilog, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, KLayout, Python 3 with NumPy, GNU `patch`,
SymbiYosys and EQY with Yices and Z3 for the proofs, and `signoff`, the
sign-off command. `signoff` is the project's sign-off: only its `SIGNOFF PASS`
counts as signed off. The project's own scripts measure only what it does not:
skew and insertion delay, idle power and leakage, clock-gate and
threshold-voltage shares, utilization and outline, the scan shift and the
four-state reset simulation. The leakage swap's own check (`make
leak-check`, part of `make eco-leak`) guards the swap before sign-off runs.

## Test command

    make ci

This runs the model's unit tests and checks the committed vectors against the
model, `signoff run signoff/rsmp.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database, and
the floorplan and scan check (which is also shown to reject a bad floorplan).
The function checks run beside synthesis and placement. CI synthesizes as
the sign-off flow does, since it judges the area at synthesis, but places
without timing repair (the floorplan removes the synthesis buffers instead of
repairing setup, `RSMP_PLACE_REPAIR=0`) and without timing- or
routability-driven global placement, since it judges constraints, the
floorplan, the scan chains and legality rather than timing. `.ci/run` calls
it with 12 threads. From a clean clone with an empty HOME it passed in
11 minutes 21 seconds on 3f09a37, release 1.4 with its records (run
ci-19, alone), 13 minutes 52 seconds on bc7db2b, release 1.4's last code
change (run ci-18, beside route-18's release run), 10 minutes 50 seconds on 4c5afb5
(run ci-15) and 19 minutes 16 seconds on f8bd768 (run ci-17, beside the end
of run spare-3). What CI runs
did not change from ci-10 to ci-17, and its time moved from 11 to 19 minutes
with the machine's speed and load (runs.rst), against 22 minutes 37 seconds
with the timing repair at placement (run ci-6).

`make signoff` builds the whole flow from the committed files to GDS, with an
ECO stage after the final report (`make eco`: cells on the last setup misses
at SS become their SLVT twins, and every endpoint under 8 ps of hold at any
corner and mode gets buffers on the routed database, run hold-1), which gives
the base database. It then extracts sign-off's parasitics of that database
(`make leak-parasitics`), swaps cells to their twins of a higher threshold
voltage wherever every path through them keeps 20 ps of setup slack at SS
(`make eco-leak`, flow variant `leak`, first made in run leak-1 for release
1.2), and runs `make leak-signoff` on the swapped database:
`signoff run signoff/rsmp_leak.toml --release` (every check, both modes,
nothing may be pending) beside streams of the swap check's bad input (`make
eco-leak-bad`), the project's own measurements, each also on a bad input that
it must reject, `make handoff` and `make handoff-compare`. The base
database's own release run is `make signoff-base`. A miss would stand in
`signoff/pending` with its figure; the list is empty.

The ECOs that earlier releases made on their routed databases are not part
of this flow and stay in the tree for the databases of commit af733b4, where
they run: release 1.1's removal of three constant registers (`make
carry-synth`, `make eco-carry`, `make eco-carry-bad`, `make carry-pictures`,
`eco/carry.patch`, `flow/eco_carry.tcl`, `signoff/rsmp_carry.toml`), whose
synthesis step the flow's synthesis now holds, and release 1.3's spare stage
(`make eco-spare`, `make spare-check`, `make spare-spread`, `make
eco-spare-bad`, `make eco-spare-trial`, `make spare-signoff`, `make
spare-picture`, `scripts/spare_*.py`, `flow/eco_spare.tcl`,
`flow/spare_touch.tcl`, `flow/eco_trial.tcl`, `signoff/rsmp_spare.toml`,
`signoff/rsmp_trial.toml` and `doc/rsmp_spares.csv`).

| target | what it measures |
| --- | --- |
| `make clock-report` | skew within each domain and at the ratio paths, insertion from the `clk_core` pin, at SS, TT and FF in both modes |
| `make power` | idle and full-load power at TT with SS leakage, the target for the idle leakage at SS (`POWER_LEAKAGE_LIMIT`, 1.75 mW), the scenario, window, annotation and toggle rates, activity from a gate-level simulation of the workload; `make power-leakage-bad` shows the leakage target rejecting the base database before the swap |
| `make design-shares` | flops behind clock gates, SLVT, LVT and RVT shares, utilization and outline |
| `make scan-shift` | a pattern shifted through all eight chains of the netlist |
| `make reset-sim` | a four-state Icarus simulation from power-up, no control output unknown after reset |

`make handoff` writes the hand-off views of the routed block to
`build/handoff` (or `HANDOFF=...`) in 11 min 57 s (run handoff-3): GDS,
abstract LEF, netlist, SPEF, the resolved SDC of each mode, the SDC the timing
views are written from, a late and an early timing view of each mode at SS,
TT and FF, the per-pin list and the activity of the two power windows
(`doc/integration.rst`). It needs `make power`
first. `make handoff-compare` then times every signal port from the netlist
and from the timing views in each mode at each corner, and shows that the
comparison rejects views with a port's arcs removed, a hold check made 3 ps
optimistic and a setup check far too pessimistic (run handoff-3, 5 min 28 s).

`make mutant-proofs` proves the mutant check's three survivors
indistinguishable from the design (SBY and EQY, about 8 minutes at four
threads), and `make mutant-proofs-bad` shows each proof failing on a bad input
(runs mutants-1 and mutants-2). `make ratio-proof` checks that no copy of the ratio code holds
the refused code 3 where it is used, from the power-up reset on, and `make
ratio-proof-bad` shows each of its five bad inputs ending with a
counterexample (runs ratio-1 and ratio-2; 8 and 3 minutes at four threads).

Other targets: `make model` (vectors and accuracy), `make bench` (the twelve
testbench runs), `make bench-36` (the same at `BLOCK_POINTS` 36), `make synth`,
`make place`, `make cts`, `make route`, `make block-points` (first synthesis
at both block sizes), `make picture STAGE=...`, `make carry-pictures` (the
area of release 1.1's ECO before and after), `make vt-picture` (the die with
cells coloured by threshold voltage, `DESIGN_ODB`, `OUT` and `TITLE` choose
the database, the file and its title; `make vt-picture-bad` shows it failing
on a die without logic cells and on a cell of no known threshold voltage),
`make restitch` (the one-off re-stitch of run route-1's database).

## RTL freeze

The RTL is frozen at commit ce8dcf8 (runs/rtl-freeze.rst). Later RTL changes
need a reason from a report, a review finding or a failing test. One change
followed, at commit 899d13d: the inverse engine reads its split table a cycle
early, since route-2 missed setup there by 134 ps. It took synthesis from
17,111 um2 (run place-5) to 15,348 um2 (run route-3), so the outline in
`flow/config.mk`, fixed at the freeze for 54% at synthesis, was sized again at
commit a1e7377: die 142.02 x 213.03 um, core 137.7 x 206.55 um, both 2:3,
54.0% at synthesis (run place-7).


Release 1.4 changes the RTL at commit d14f8bd, for two faults that the
testbench shows at commit 9fd9b64 (the runs `+test=first_tau+line+line_returns`
and `+test=resets` fail there and pass after): a line shared by several
slices slipped or repeated output samples after a common reset and with
returns, and `smp_ready`, `eq_valid` and the AXI ready and valid outputs fell
at the moment a reset was asserted rather than on their clocks. Synthesis
then gave 15,348 um2 and 115,105 cells (run route-18), so the outline stands.
