bench-2: mutants after the multiplier pipelining
================================================

``signoff run signoff/rsmp.toml --only lock,design,bench,mutants -j 3`` on
the RTL of the three-slice multipliers (the commit after place-4)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed, 609 s
   figures: bench_block_points=48 bench_input_rate=1.125 bench_output_rate=1.5 bench_latency_cycles=181

The RTL changes moved the draw. In the CI run of place-4 mutant 108 (the
strobe of byte 0 ignored) survived, because no strobe write of the bench hit
CONTROL. The axi run now writes apply with byte 0 masked and expects it clear;
with the mutant planted by hand that run fails, and in this draw 108 is caught.

Survivors left: 25 and 96 (the reset of the (2, 2) stage's tag line) and 97
(the slot length reloaded at every window opening). Both are analysed in
bench-1 as changes that no reset of legal length, and no ratio change, can
show; neither is proved equivalent.
