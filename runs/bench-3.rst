bench-3: make bench with the kit cells' models
==============================================

``make bench`` at commit 52dfb41, the first one whose bench build has models for
the kit cells that the wrappers instantiate (the sequential cells from the scan
simulation's models, the clock mux from the platform's model). All twelve runs
pass bit-exact against the model. Latency to the presenting clk_qtr edge, in
clk_core cycles, from each run's ``FIGURE latency_cycles``:

.. list-table::
   :header-rows: 1

   * - run
     - latency
   * - workload, apply_mask, axi, idle, impulse, ratio_change, resets (ratio 4/3)
     - 181
   * - carry, returns (carries up to +3)
     - 193
   * - ratio_1, first_tau
     - 164
   * - ratio_2_3
     - 144

The largest, 193 cycles, is within the specification's 200. The sign-off run of
route-2 reads the same 181 from the workload run for its latency goal.
