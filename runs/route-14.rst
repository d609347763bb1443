route-14: release 1.0, make signoff of the release commit
=========================================================

A clean clone of commit f1eaf32 ran ``make signoff NUM_CORES=12`` once, with
an empty build folder and an empty HOME, and nothing else on the machine.
Its build inputs are route-13's (commit 8324e8b): the commits between change
the CI target (run ci-7) and documents only.

.. image:: route-14.png

The whole run took 206 minutes::

   SIGNOFF PASS rsmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ...
   make signoff: failed: none

``report.json`` of the sign-off run has ``"release": true``. ``goals``
passed on all five goals (outline 30,254.5 against at most 30,260 um2, hold
8.0 ps against at least 5 ps) and ``record`` on all 23 figures against
``runs/signoff.csv``, which was not recorded again. ``lock`` is not
applicable in the clone. In the main checkout, with its build folder pointed
at this run's results, ``signoff run signoff/rsmp.toml --release -j 12``
ended ``SIGNOFF PASS rsmp: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`` with ``lock`` passing (2 of 2 items) and
``"release": true``.

Equal to route-13
-----------------

Compared file by file with route-13:

- ``3_place.odb``, ``4_cts.odb`` and ``6_final.odb`` have the same SHA-1.
- ``6_final.gds`` has the same records apart from the time stamps of its
  library and structure headers (16,423,208 records each, compared record by
  record).
- Every one of the 108 figures of ``report.json`` is the same, apart from
  the RTL simulation time.
- The hand-off views (abstract, netlist, the three constraint files, the late
  and early timing views, the pin list and both activity files) have the same
  SHA-1; the SPEF differs in its ``*DATE`` line only.
- The own scripts printed the same figures, the hold table of ``make eco`` is
  the same, and the layout picture is the same file.

The figures, the hold ECO table, the hand-off comparison and the open RTL
comparison points are therefore those recorded in route-13::

   design_shares: PASS gated 98.2% (leaf 13.5%) of 14739 flops, slvt 13.3% of 133413 instances, die 142.02 x 213.03 um 0.6667
   clock_report: PASS 6 runs, skew 79.0 ps (80), ratio paths 21.1 ps (80), insertion clk_core 329.6 ps (350), insertion clk_half/clk_qtr 324.4 ps (420)
   reset_sim: PASS 0 control outputs unknown in 6 runs of 200 ns from power-up
   scan_shift: PASS 8 chains, 14727 flops
   power: PASS idle 1.581 mW, full 73.878 mW, ratio 2.1%
   pin_list: PASS 341 pins written to .../rsmp_pins.csv (west 43, east 178, south 99, north 21)
   largest difference: +10.4 ps, SS smp_valid hold
   handoff_compare: PASS, worst slack in ps over the bits of each port, port delays 0 at the clk_core port, setup from the late view and hold from the early view
   note: not a full proof: 3 of 47618 compare points rest on 20000 random cycles (u_ramp.product_carry[31], u_ramp.product_carry[32], u_ramp.product_carry[33])

Time
----

Minutes from the start, read from the files' times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended at
     - took
   * - synthesis, floorplan and placement
     - 32
     - 32
   * - clock tree
     - 87
     - 55
   * - routing
     - 117
     - 30
   * - final report, ECO, GDS
     - 138
     - 21
   * - sign-off run (``--release``)
     - 157
     - 19
   * - own scripts and their bad inputs
     - 193
     - 36
   * - ``make handoff``, ``make handoff-compare``
     - 206
     - 13

Peak memory was 18.4 GB in detailed routing (``5_2_route.log``) and
19.5 GB in the ECO's incremental routing (``eco/repair.log``).

Route-13 took 196 minutes while sharing the machine with a CI run and the
mutant proofs. Here the setup repairs ran longer (after placement 754 s
against 632 s, after the clock tree 2,246 s against 2,034 s) and detailed
routing shorter (1,141 s against 1,202 s), on the same databases.

Not run in this run: the mutant proofs (``make mutant-proofs``, run
mutants-1 on the same RTL) and ``make bench-36`` (run bench-4), which are not
part of ``make signoff``.
