route-17: make signoff of the release 1.2 commit, as a whole
============================================================

A clean clone of commit 8a77226 ran ``make signoff NUM_CORES=12`` once, with
an empty build folder and an empty HOME. Its build inputs are those of commit
f40ab1d (run leak-1); the commits between change records and the README
only. A ratio-code proof (run ratio-2, four threads, 12 minutes) ran beside
it during clock-tree synthesis, and nothing else. The run took 225 minutes,
exited 0 and ended::

   SIGNOFF PASS rsmp_leak: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: failed: none

The sign-off run has ``"release": true``. ``lock`` is not applicable in a
clone; in the main checkout ``signoff run signoff/rsmp.toml --only lock``
passes.

Equal to route-16 and leak-1
----------------------------

The two SHA-1 checks of the Makefile passed::

   .../results/asap7/rsmp/base/6_final.odb: OK     (67e76f6b…, route-14 and route-16)
   .../results/asap7/rsmp/carry/6_final.odb: OK    (934b6f33…, eco-1 and route-16)

The swap then gave the database of run leak-1. Its ``6_1_fill.odb`` and
``6_final.odb`` have leak-1's SHA-1 (``8649b4cb…``), and its report
``eco_leak.txt`` (one line per swapped cell) equals leak-1's line for line.
The stage printed the same figures as in leak-1::

   eco_leak: probe with every candidate at RVT: worst setup -620.1 ps, 11356 candidates keep the guard (201 s)
   eco_leak: moves: 21896 tried, 17626 kept, 13263 not tried (slack short of the guard), stopped by own 4261 driver 8 slew 1
   eco_leak: 26727 cells swapped, 0.7100 mW of leakage saved at SS (default states), worst setup 9.395 to 9.105 ps (1730 s)
   eco_leak: endpoints at SS func with setup slack under 20 ps: 40, under 50 ps: 1060
   eco_leak: PASS check SS func: 26727 swapped cells, 0 on a clock network, 0 under the guard; worst setup 9.105 ps, worst hold 31.332 ps, worst slew 294.1 ps, 0 electrical violations

Every figure of the sign-off run's ``report.json`` equals leak-1's apart from
the RTL simulation time. Among them: setup +9.1 / +183.6 / +266.9 ps (SS /
TT / FF), hold +31.3 / +19.0 / +8.1 ps in both modes, scan shift setup
+4,650.8 ps at SS, ``power_mw`` 83.584, ``leakage_power_mw`` 1.1907 of which
the standard cells 0.1595, and the ``[frozen]`` figures 0 cells added,
removed and moved, 26,727 resized and 0 nets rerouted (``frozen`` 7 of 7,
``goals`` 12 of 12, ``record`` 25 of 25).

The routed picture drawn from this run's database (``make picture
STAGE=6_final`` with its results folder) is the same file byte for byte as
``leak-1.png``, so the README's picture stands, and the pictures coloured by
threshold voltage of run leak-1 show this database.

Own scripts and hand-off on the new database
--------------------------------------------

The three streams of ``make leak-signoff`` ran beside the release run::

   power: PASS idle 1.410 mW, full 72.366 mW, ratio 1.9%, SS leakage idle 1.653 mW, full 1.115 mW
   clock_report: PASS 6 runs, skew 79.0 ps (80), ratio paths 21.1 ps (80), insertion clk_core 329.3 ps (350), insertion clk_half/clk_qtr 324.2 ps (420)
   design_shares: PASS gated 98.2% (leaf 13.5%) of 14736 flops, slvt 6.4% of 133410 instances, die 142.02 x 213.03 um 0.6667
   scan_shift: PASS 8 chains, 14724 flops
   reset_sim: PASS 0 control outputs unknown in 6 runs of 200 ns from power-up on .../leak/6_final.v, 99 s in all
   handoff: PASS abstract / sdc func / sdc shift / liberty SS / liberty TT / liberty FF
   pin_list: PASS 341 pins written to .../handoff/rsmp_pins.csv (west 43, east 178, south 99, north 21)
   largest difference: +10.5 ps, SS smp_valid hold
   handoff_compare: PASS, worst slack in ps over the bits of each port, port delays 0 at the clk_core port, setup from the late view and hold from the early view

Each bad input was rejected as its target expects. Among the lines::

   power: FAIL idle 1.581 mW, full 73.878 mW, ratio 2.1%, SS leakage idle 2.686 mW, full 1.855 mW, 1 failed check(s): SS leakage idle 2.686 mW (limit 1.75 mW)
   eco_leak: FAIL check SS func: 26729 swapped cells, 1 on a clock network, 300 under the guard; worst setup 1.973 ps, worst hold 31.332 ps, worst slew 294.1 ps, 0 electrical violations
   clock_report: FAIL 5 misses, 1 runs, skew 184.3 ps (80), ...
   design_shares: FAIL gated, slvt, outline: gated 40.0% (leaf 20.0%) of 10 flops, slvt 38.5% of 26 instances, die 30.00 x 20.00 um 1.5000
   scan_shift: FAIL 1236 of 14724 scan flops are on no chain, ... chain 7 broken: net 1'b0 has no driver, ...
   reset_sim: FAIL 1 control outputs unknown or wrong after power-up (smp_ready unknown at 34.250 ns in both, 1 of 1 runs), 25 s in all

The first is release 1.1's database under the leakage target, the second
the forced bad swap of ``tests/cases/leak_bad``. ``make vt-picture-bad``,
``make power-bad``, the pin list's two bad abstracts and the hand-off
comparison's bad views failed as expected too.

The hand-off views are the same files as leak-1's (abstract, netlist, pin
list, the three constraint files, the six timing views and both activity
files). The SPEF differs only in its ``*DATE`` line, and the GDS only in its
time stamps.

Time
----

Minutes from the start, read from the files' times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended at
   * - release 1.1's synthesis netlist (``make carry-synth``, beside the flow)
     - 7
   * - release 1.0's database (its GDS at 145)
     - 140
   * - release 1.1's ECO and its final report (its GDS at 160)
     - 156
   * - sign-off's parasitics of release 1.1's database (``make leak-parasitics``)
     - 165
   * - the swap and its check at every corner and mode
     - 197
   * - release 1.2's final report and GDS
     - 201
   * - the release run of ``signoff/rsmp_leak.toml``
     - 220
   * - the streams of own scripts, bad inputs and hand-off
     - 225

The swap itself took 1,730 s here against 2,236 s in leak-1, by the stage's
own count, and the whole stage 32 minutes against 49 min 14 s. The cause of
the difference was not traced; the result is the same database.

Not shown by this run
---------------------

The sign-off runs of releases 1.0 and 1.1 (``make signoff-base`` and ``make
signoff-carry``) are no longer part of ``make signoff`` and did not run here;
the same databases passed them in route-16. The open items of the README
stand as they were (skew 79.0 of 80 ps, placeholder SRAMs with typical-only
timing, timing views up to 10.5 ps optimistic at hold, the flop hold screen
of the swap, CI without the ECOs, among others); this run changes none of
them.
