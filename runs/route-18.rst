route-18: release 1.4, one run from the RTL
===========================================

The RTL of commit d14f8bd (a slice's position on a shared line, and ready and
valid outputs timed on their clocks) needs a new layout. It was made in the
main checkout with the flow of commit c604337, whose synthesis replaces flops
with a tied input by their constant, at 12 threads: ``make -C $FLOW_HOME ...
finish``, ``make eco`` and the GDS, then ``make leak-parasitics`` and ``make
eco-leak``, as ``make signoff`` runs them.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4 min 49 s
     - 115,105 cells, 15,348.3 um2 (release 1.2: 114,889, 15,312)
   * - floorplan, placement
     - 10 min
     -
   * - clock tree with its repair
     - 27 min 34 s
     - 10,421 hold buffers; no register met the rule for an early clock
       after the first setup repair
   * - global routing
     - 3 min 38 s
     - no overflow, M3 at 46.7% and M2 at 33.1%
   * - detailed routing
     - 18 min 28 s, 18.2 GB
     - 0 violations, 0 antenna violations
   * - final report
     - 3 min 42 s
     -

The flow to GDS with the ECO stage took 86 minutes. The ECO stage made no
SLVT swap (worst setup +11.1 ps in the flow's view) and buffered four hold
endpoints (worst at FF from 7.58 to 8.21 ps, func and shift).

The swap's check then failed at every corner on slew::

   eco_leak: FAIL 68 max_slew violations
   eco_leak: FAIL check SS func: 22153 swapped cells, 0 on a clock network, 0 under the guard; worst setup 11.585 ps, worst hold 30.201 ps, worst slew 374.4 ps, 68 electrical violations

The base database had the same 67 violations at SS before the swap, on the
flow's parasitics and on sign-off's. All are loads of one net,
``net16918``: a BUFx10 at (45.2, 29.7) um, driven by
``u_ramp.phase[1][16]``, fans out to 110 inputs of the ramp's cosine and
sine lookup, and the loads 6 to 7 um below it see 372 to 375 ps while the
driver's output has 106 ps. The flow's final report does not check slew.
The ECO stage now moves the loads of such a net that are over 320 ps to a
BUFx6f at their centre (commit a1d9b77). Run again from the routed
database::

   eco_hold: 1 nets over the slew limit of 320.0 ps at SS split
   eco_hold: 4 endpoints buffered with 4 BUFx2, 0 short of the target, 1 nets split for slew
   split net16918: 67 loads over 320 ps at SS, worst 375.3 ps, moved to a BUFx6f at their centre

after which no input is over 320 ps at SS on the new final parasitics, and
the hold table is the one above.

Swap
----

``make leak-parasitics`` (3 min) and ``make eco-leak`` on the repaired base
database, SHA-1 923d7cc87328a2cb27a16112c9ace4cd87ea92ac::

   eco_leak: start at SS func: worst setup 11.089 ps, worst hold 30.426 ps
   eco_leak: 22154 cells swapped, 0.6085 mW of leakage saved at SS (default states), worst setup 11.089 to 11.585 ps (1105 s)
   eco_leak: PASS check SS func: 22154 swapped cells, 0 on a clock network, 0 under the guard; worst setup 11.585 ps, worst hold 30.201 ps, worst slew 302.2 ps, 0 electrical violations
   eco_leak: PASS check FF func: 22154 swapped cells, 0 on a clock network, 0 under the guard; worst setup 277.046 ps, worst hold 8.650 ps, worst slew 288.1 ps, 0 electrical violations

with the guard at 10.589 ps. Release 1.2's swap had taken 26,727 cells and
saved 0.7100 mW; this base has more setup slack at the start (+11.1 against
+9.4 ps) but 12,012 candidate moves had slack short of the guard. The ECO
stage, the GDS, the parasitics and the swap took 49 minutes. The swapped
database has SHA-1 d6aacdbcdd5d99b7f83b440f174e917ec4d98795 and its GDS
16dd144ee1944689af908743396ea70c588f8eef.

Sign-off and own scripts
------------------------

``signoff run signoff/rsmp_leak.toml --record`` first renewed
``runs/signoff.csv``. Its gate simulation failed all 24 runs on "eq_valid
high with no block sent" at clk_core edge 7 with every register at 1: the
output is now gated by the synchronized clk_qtr reset, which is defined only
from the second clk_qtr edge after ``div_sync``, and the bench watched it
from the edge after the strobe. The bench now watches it from that edge
(commit bc7db2b), and ``--only gatesim`` passed 24 of 24. In the same streams
``make reset-sim`` failed all six sequences on the same outputs unknown at
0.25 ns, and passed after its bench took the interface's power-up rule
(commit 7f749a2); its bad input still fails.

``make leak-signoff NUM_CORES=12`` at commit bc7db2b (26 minutes)::

   PASS  frozen       7 of 7 items passed, 371 s
   PASS  mutants      2 of 2 items passed, 1190 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rsmp_leak: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff: failed: none

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (leak-1)
     - release 1.4 (route-18)
   * - setup at SS / TT / FF, ps
     - +9.1 / +183.6 / +266.9
     - +11.6 / +195.2 / +277.0
   * - hold at FF / TT / SS, ps
     - +8.1 / +19.0 / +31.3
     - +8.7 / +16.5 / +30.2
   * - skew within a domain, ps
     - 79.0
     - 52.5
   * - insertion clk_core, ps
     - 329.3
     - 332.4
   * - sign-off power, mW
     - 83.584
     - 82.405
   * - standard-cell leakage at TT, mW
     - 0.1595
     - 0.1430
   * - idle leakage at SS, mW
     - 1.653
     - 1.508
   * - IR drop
     - 2.39%
     - 2.40%
   * - wire length, um
     - 504,641
     - 496,099

The own scripts: ``make clock-report`` passed (skew 52.5 ps, ratio paths
15.2 ps, insertion 332.4 and 327.6 ps), ``make power`` (idle 1.560 mW
against 70.711 mW, SS leakage idle 1.508 mW), ``make design-shares`` (98.2%
gated, SLVT 5.9%), ``make scan-shift`` (8 chains, 14,747 flops), ``make
reset-sim`` (six sequences) and ``make handoff-compare`` (-0.01 ps at every
port, both modes, three corners), and every bad input failed as required,
``make eco-leak-bad`` with the new clock buffer and worst-path cell. No
register was clocked early by the clock-tree stage in this run, so the skew
within a domain fell to 52.5 ps.

Not done: ``make signoff`` as a whole from a clean clone of the release
commit, which would show that the two databases' SHA-1 come back.
