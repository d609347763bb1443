ci-1 to ci-3: CI with the function checks beside the flow
========================================================

Each run was ``env -i PATH=... HOME=<empty folder> FLOW_HOME=... .ci/run`` in
a clean clone. Before these runs ``make ci`` ran the function checks, then
synthesis and placement with its setup repair, in series: 31 to 34 minutes
(place-7 and the CI runs before it). Other flow runs shared the machine during
all three.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
     - time
     - what followed
   * - ci-1
     - f700af9
     - fail: under ``make -j 2`` the sub-make ran ``synth`` and ``place``
       together, and placement stopped on a missing netlist
     - 11 min
     - the flow's stages run with ``-j1`` (commit def9e91)
   * - ci-2
     - def9e91, then d3507b0 in a second clone
     - def9e91 passed in 37 min 38 s, with the placement repair taking 14 min
       46 s; d3507b0 (with 5f8fedc: no setup repair at placement in CI) passed
       in 27 min
     - placement at 12 threads instead of 6 (commit 43b0662)
   * - ci-3
     - b9d4b55
     - pass, ``ci: 7 passed, 0 failed``
     - 20 min 10 s
     -

In ci-3 synthesis took 5 min 45 s, the floorplan stage 3 min 46 s, global
placement 4 min 55 s, and the function checks ran beside them (mutants 374 s
in ci-2). Later commits up to the end of the session change documents only.
