route-15: make signoff of the release 1.1 commit
================================================

A clean clone of commit 5e0455a ran ``make signoff NUM_CORES=12`` once, with
an empty build folder and an empty HOME, and nothing else on the machine.
It ran for 184 minutes and ended::

   SIGNOFF PASS rsmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rsmp_carry: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: failed: design-shares clock-report reset-sim scan-shift power reset-sim-bad scan-shift-bad power-bad handoff handoff-compare

Both sign-off runs have ``"release": true``. ``lock`` is not applicable in a
clone.

Equal to route-14 and eco-1
---------------------------

- Release 1.0's ``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and
  ``6_final.odb`` have the same SHA-1 as route-14's.
- The ECO's synthesis netlist equals run synth-4's apart from the source-path
  attributes, and the ECO's report is the same file.
- The ECO's ``6_1_fill.odb`` and ``6_final.odb`` have the same SHA-1 as
  eco-1's, so eco-1's figures are those of this run. The ECO's sign-off run
  gave the same setup (+9.4 ps), hold (+8.0 ps), power (84.741 mW) and
  ``[frozen]`` figures (3 cells added, 6 removed, 0 moved, 10 nets
  rerouted), ``15988 of 15988 registers' next states proved equal to the
  RTL`` with no random-cycle note, ``frozen``, ``goals`` (10 of 10) and
  ``record`` (23 of 23) passing.
- ``make eco-carry-bad`` stopped the guard on the renamed register, as in
  eco-1.

The failure
-----------

Every own script and the hand-off were called on ``/6_final.odb`` and
``/6_final.v``::

   design_shares: FAIL cannot read /6_final.odb
   scan_shift: FAIL missing netlist /6_final.v

``make signoff`` passes the ECO's results folder to them in ``CARRY_FINAL``,
which was defined with ``:=`` above ``CARRY_RESULTS`` and so expanded to an
empty folder. Run eco-1 had called each script with the folder given on the
command line, which hid it. The bad inputs that take the netlist failed for
the same reason; ``design-shares-bad`` and ``clock-report-bad``, which read
only their own cases, passed. The definition now expands when used (commit
04d060d); printed from the Makefile, it gave
``FINAL_RESULTS= STITCH_LOG=/eco_carry.txt`` before the change and the ECO's
folders after it.

Time
----

Minutes from the start, read from the files' times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended at
   * - release 1.0's database and GDS
     - 130
   * - release 1.0's sign-off run (ECO synthesis beside it)
     - 150
   * - the ECO, its final report and GDS
     - 165
   * - the ECO's sign-off run (``--release``)
     - 183

Own scripts after the fix
-------------------------

After the fix, the twelve steps that had failed or passed without their
database ran again in the same clone, on its ECO database, with the folders
that the fixed ``make signoff`` passes (``FINAL_RESULTS`` and ``STITCH_LOG``
on the command line, the same environment), one after the other in 52
minutes::

   design_shares: PASS gated 98.2% (leaf 13.5%) of 14736 flops, slvt 13.3% of 133410 instances, die 142.02 x 213.03 um 0.6667
   clock_report: PASS 6 runs, skew 79.0 ps (80), ratio paths 21.1 ps (80), insertion clk_core 329.6 ps (350), insertion clk_half/clk_qtr 324.4 ps (420)
   reset_sim: PASS 0 control outputs unknown in 6 runs of 200 ns from power-up
   scan_shift: PASS 8 chains, 14724 flops
   power: PASS idle 1.581 mW, full 73.878 mW, ratio 2.1%
   pin_list: PASS 341 pins written to .../rsmp_pins.csv (west 43, east 178, south 99, north 21)
   largest difference: +10.4 ps, SS smp_valid hold
   handoff_compare: PASS, worst slack in ps over the bits of each port, port delays 0 at the clk_core port, setup from the late view and hold from the early view
   own checks on the ECO database: failed: none

Each bad input was rejected. The abstract, the pin list, the netlist, the
functional constraints and the timing views are the same files as eco-1's.
A single ``make signoff`` of the fixed commit, from a clean clone, has not
run, so the whole sequence is not yet shown in one run.
