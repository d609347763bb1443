bench-1: testbench and mutants on the first full RTL
====================================================

``signoff run signoff/rsmp.toml --only lock,design,bench,mutants -j 6`` on
commit 5fcb9ce, the RTL before the multiplier pipelining of place-3::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 424 s
   figures: bench_block_points=48 bench_input_rate=1.125 bench_output_rate=1.5 bench_latency_cycles=185

Mutants: 28 of 30 caught over all modules (2 proved equivalent) and 17 of 20
in control logic (1 proved equivalent). The latency figure of this run was
still counted to the edge at which the equalizer takes a word; it is now
counted to the edge that presents it, four cycles earlier.

Before this run the ``first_tau`` run failed. It held the first block after
``rst_n`` at tau 0 whatever returns reached it, where the RTL and the model
apply the tau law to the first block too. The specification was ambiguous and
now says that ``rst_n`` sets tau to 0, so the first block takes
stride·slope + R. The run now checks exactly that against a model scenario
(``first_tau``: slope 700, stride 2 and a return of 2,500 before the first
hand-off).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - analysis
   * - 24, 97
     - the reset of the valid tags in the inverse engine's (2, 2) stage
       delay line is lost
     - The line is one word long and its input is invalid throughout a reset,
       which lasts at least 32 cycles, so the tag is flushed whatever the
       reset does. No reset of legal length can show it.
   * - 31
     - bit 1 of the stage tag into the inverse (2, 4) stage is inverted
     - Not analysed yet; open.
   * - 98
     - the slot length is reloaded at every window opening instead of only at
       the first
     - The length changes only with the ratio, and a ratio change stops the
       sequencer first, so both forms load the same value. Not shown
       equivalent by proof.
   * - 101
     - the second quadrant of the ramp's quarter-wave table is never selected
     - The ramp phase is -2·pi·f·tau/K with abs(f) at most K/2 and abs(tau) at
       most 1/2, so it stays within a quarter turn of zero and only the first
       and fourth quadrants are reached. No input can show it.

Survivor 31 still needs a test. Neither the bench nor the proof has settled it.

N = 36
------

``make bench-36`` (the same bench with ``BLOCK_POINTS`` 36): eleven of twelve
runs pass. ``returns`` fails in the bench itself: the scenario lists a return
sum of 78,000 for block 47, and with 18-cycle slots the bench's random split
leaves more than one return (16 bits) for the last clk_qtr edge before the
hand-off. This is a miss of the bench at N = 36 and stays listed until the
bench splits such sums over the edges it has.
