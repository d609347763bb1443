Runs
====

Every run of the flow on the whole design. Up to place-5, slack is at the slow
corner with ideal clocks against the flow constraints as they stood after
place-1 (the reset bound to eq_valid corrected), hold is the worst at the fast
corner, and overflow is the placer's weighted routing congestion. From cts-1
on, slack is with the built tree (route-2: the sign-off run's), and overflow is
global routing's. Area is the cells' at synthesis, SRAMs included.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - cells at synthesis
     - area, um2
     - core, um
     - clk_core WNS, ps
     - clk_core TNS, ps
     - hold, ps
     - overflow
     - DRC
     - record
   * - synth-1 (N = 36)
     - synthesis
     - 128,221
     - 16,348
     -
     -
     -
     -
     -
     -
     - synth-1.rst
   * - synth-1 (N = 48)
     - synthesis
     - 128,624
     - 16,400
     -
     -
     -
     -
     -
     -
     - synth-1.rst
   * - place-1
     - placement
     - 121,527
     - 15,853
     - 140.18 x 210.33
     - -170.3
     - -97,717
     - -4.7
     - 1.056
     - not routed
     - place-1.rst
   * - place-2
     - placement
     - 128,624
     - 16,400
     - 142.61 x 213.84
     - -128.9
     - -96,696
     - -2.7
     - 1.057
     - not routed
     - place-2.rst

   * - place-3
     - placement
     - 127,603
     - 16,383
     - 142.51 x 213.57
     - -78.2
     - -572
     - -1.5
     - 1.089
     - not routed
     - place-3.rst

   * - place-4 (CI clone)
     - placement
     - 132,292
     - 16,930
     - 144.88 x 217.08
     - -64.1
     - -11,000
     - -1.7
     - not read
     - not routed
     - place-4.rst

   * - place-5
     - placement
     - 133,765
     - 17,111
     - 145.64 x 218.43
     - -14.0
     - -335
     - -11.8
     - not read
     - not routed
     - place-5.rst

   * - cts-1
     - clock tree
     - 133,765
     - 17,111
     - 145.64 x 218.43
     - -27.1 (propagated)
     - -157 (endpoints)
     - repaired
     - not read
     - not routed
     - cts-1.rst

   * - route-1
     - global route
     - 133,765
     - 17,111
     - 145.64 x 218.43
     - not read
     - not read
     - not read
     - 15,480 (88,009 at 0.25)
     - not routed
     - route-1.rst
   * - route-2
     - GDS, sign-off run
     - 133,765
     - 17,111
     - 145.64 x 218.43
     - -134.0 (sign-off)
     - -9,958
     - -5.8
     - 0
     - 0 router, 67 deck
     - route-2.rst

   * - place-6 (CI clone)
     - placement
     - 133,765
     - 17,111
     - 145.64 x 218.43 (die 2:3)
     - -48.1 (repair)
     - -5,226
     - not read
     - 1.074
     - not routed
     - place-6.rst

   * - route-3
     - GDS, sign-off run, own scripts (``make signoff``)
     - 115,247
     - 15,348
     - 145.64 x 218.43 (die 2:3)
     - -15.9 (sign-off)
     - -573 (sign-off)
     - -2.3 (shift)
     - 0
     - 0 router, 0 deck
     - route-3.rst

   * - route-4
     - GDS, sign-off run, own scripts (one ``make signoff``)
     - 115,247
     - 15,348
     - 145.64 x 218.43 (die 2:3)
     - -11.6 (sign-off)
     - -55 (sign-off)
     - +5.2
     - 0
     - 0 router, 0 deck
     - route-4.rst

   * - CI clone of 373b9dc
     - placement, floorplan check failed (48.2%)
     - 115,247
     - 15,348
     - 145.64 x 218.43 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - place-7.rst

   * - place-7 (CI clone)
     - placement
     - 115,247
     - 15,348
     - 137.70 x 206.55 (die 2:3)
     - -9.7 (repair)
     - -9.7
     - not read
     - not read
     - not routed
     - place-7.rst

   * - route-5
     - clock tree, stopped
     - 115,247
     - 15,348
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - place-7.rst

   * - synth-2
     - synthesis
     - 114,900
     - 15,313
     - not placed
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - synth-2.rst

   * - cts-8 (from place-7)
     - clock tree
     - 115,247
     - 15,348
     - 137.70 x 206.55 (die 2:3)
     - -11.6 (repair)
     - not read
     - met (repair)
     - not routed
     - not routed
     - cts-8.rst

   * - route-6
     - clock tree, stopped
     - 115,247
     - 15,348
     - 137.70 x 206.55 (die 2:3)
     - -11.8 (repair)
     - not read
     - met (repair)
     - not routed
     - not routed
     - cts-8.rst

   * - route-7
     - sign-off
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - -46.9
     - -209.4
     - +0.6 (FF)
     - 0
     - 0
     - route-7.rst

   * - route-8 (from route-7's placement)
     - sign-off
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - -2.3
     - -2.3
     - +3.5 (FF)
     - 0
     - 0
     - route-8.rst

   * - route-9 (from route-7's placement, ECO)
     - sign-off
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - +1.0
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - route-9.rst

   * - cts-10 (from route-7's placement, 2 threads)
     - clock tree
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - -32.1 (placement parasitics)
     - not read
     - not read
     - not routed
     - not routed
     - route-10.rst

   * - route-10 (stopped after the ECO stage)
     - ECO stage
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - -29.2 (flow parasitics, after ECO)
     - not read
     - -22.2 (FF, placement parasitics)
     - 0
     - 0
     - route-10.rst

   * - route-11 (from route-10's placement)
     - sign-off
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - +9.4
     - 0
     - +0.1 (FF)
     - 0
     - 0
     - route-11.rst

   * - route-12 (clean clone of 7196638, signed off)
     - sign-off
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - +9.4
     - 0
     - +0.1 (FF)
     - 0
     - 0
     - route-12.rst
   * - hold-1 (ECO on route-12's database)
     - hold ECO to the final report
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - +9.4
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - hold-1.rst
   * - synth-3 (constant flops replaced)
     - synthesis, not taken further
     - 3 fewer than route-12
     - 15,312
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - synth-3.rst
   * - route-13 (clean clone of 8324e8b, release 1.0's build inputs)
     - sign-off, release bars
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - +9.4
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - route-13.rst
   * - route-14 (clean clone of f1eaf32, release 1.0)
     - sign-off, release bars
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - +9.4
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - route-14.rst
   * - synth-4 (the ECO's synthesis, patch of eco/)
     - synthesis, the ECO's files.synth
     - 114,889
     - 15,312
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - synth-4.rst
   * - eco-1 (ECO on route-14's database, release 1.1)
     - sign-off, release bars
     - 114,889
     - 15,312
     - 137.70 x 206.55 (die 2:3)
     - +9.4
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - eco-1.rst
   * - route-15 (clean clone of 5e0455a, release 1.1)
     - sign-off of both configurations, release bars; own scripts failed, passed after the fix
     - 114,889
     - 15,312
     - 137.70 x 206.55 (die 2:3)
     - +9.4
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - route-15.rst
   * - route-16 (clean clone of d03759f, release 1.1)
     - sign-off of both configurations, release bars; own scripts and hand-off passed
     - 114,889
     - 15,312
     - 137.70 x 206.55 (die 2:3)
     - +9.4
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - route-16.rst
   * - leak-1 (threshold-voltage swap on route-16's release 1.1 database, release 1.2)
     - sign-off, release bars; own scripts and hand-off passed
     - 114,889
     - 15,312
     - 137.70 x 206.55 (die 2:3)
     - +9.1
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - leak-1.rst
   * - route-17 (clean clone of 8a77226, release 1.2)
     - whole ``make signoff``: both databases rebuilt, swap, sign-off on release bars, own scripts and hand-off passed
     - 114,889
     - 15,312
     - 137.70 x 206.55 (die 2:3)
     - +9.1
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - route-17.rst
   * - spare-1 (spare cells in the fill of release 1.2's database, superseded)
     - spare stage and its check passed; sign-off failed frozen, lvs, routing, drc and one goal
     - 114,889
     - 15,312
     - 137.70 x 206.55 (die 2:3)
     - +9.1
     - 0
     - +8.1 (FF)
     - 0
     - 5 (M2.S.6)
     - spare-1.rst
   * - spare-2 (spare stage tried on release 1.1's database, which has release 1.2's geometry)
     - spare stage routed clean in two rounds; its check failed (18 tie-wire shorts, 170 cells beyond reach); sign-off's frozen passed
     - 114,889
     - 15,312
     - 137.70 x 206.55 (die 2:3)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - spare-2.rst
   * - spare-3 (make signoff in a clean clone, moved forward to the spare stage's commits; release 1.3's database)
     - spare stage routed clean in four rounds and its guard passed; spread failed (153 cells beyond 20 um); sign-off failed lvs, routing, drc and record
     - 114,889
     - 15,312
     - 137.70 x 206.55 (die 2:3)
     - +9.1
     - 0
     - +8.1
     - 0
     - 1 (sign-off)
     - spare-3.rst
   * - route-18 (release 1.4: new RTL, one run from synthesis, slew split in the ECO stage, swap)
     - sign-off, release bars; own scripts and hand-off passed
     - 115,097
     - 15,348
     - 137.70 x 206.55 (die 2:3)
     - +11.6
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - route-18.rst
   * - ci-6 (CI clone of 1d9be7b, release 1.0)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-6.rst
   * - ci-7 (CI clone of f1eaf32, placement without timing repair)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-7.rst
   * - ci-8 (CI clone of 5e0455a, release 1.1)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-8.rst
   * - ci-9 (CI clone of e7e4197, Makefile fix)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-8.rst
   * - ci-10 (CI clone of d03759f, release 1.1)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-8.rst
   * - ci-11 (CI clone of 57a7a55, records)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-8.rst
   * - ci-12 (CI clone of c6d8a39, release 1.2 in work)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-8.rst
   * - ci-13 (CI clone of f40ab1d, release 1.2 in work)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-8.rst
   * - ci-14 (CI clone of 19383c4, after release 1.2)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-8.rst
   * - ci-15 (CI clone of 4c5afb5, records)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-8.rst

   * - ci-1 (CI clone of f700af9)
     - synthesis, failed
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-3.rst

   * - ci-2 (CI clones of def9e91 and d3507b0)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-3.rst

   * - ci-3 (CI clone of b9d4b55)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-3.rst

   * - ci-4 (CI clone of 3004830)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-4.rst

   * - ci-5 (CI clone of 6f3c6f7)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-5.rst

   * - ci-17 (CI clone of f8bd768, release 1.3 in work)
     - placement
     - 114,892
     - 15,313
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-8.rst
   * - ci-19 (CI clone of 3f09a37, release 1.4 with its records, alone)
     - placement
     - 115,105
     - 15,348
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-8.rst
   * - ci-18 (CI clone of bc7db2b, release 1.4)
     - placement
     - 115,105
     - 15,348
     - 137.70 x 206.55 (die 2:3)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - ci-8.rst

Testbench runs are recorded in bench-1 to bench-5; the proof of the ratio
codes from power-up in ratio-1 and ratio-2; the RTL freeze in rtl-freeze; the hand-off views of route-12 in handoff-1 and handoff-2, those of
release 1.2's database characterized on the netlist in handoff-3, route-12's
power with the activity behind it in power-2, the design's unit delays and
latencies in latency-1, and the mutant check and proofs on release 1.4's RTL
in mutants-2.

clk_half, clk_qtr and scan_clk have positive slack in every placed run (at
least +189, +410 and +4,870 ps).
