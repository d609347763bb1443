Runs
====

Every run of the flow on the whole design. Slack is at the slow corner with
ideal clocks against the flow constraints as they stood after place-1 (the reset bound to
eq_valid corrected); hold
is the worst at the fast corner. Overflow is the placer's weighted routing
congestion. Area is the cells' at synthesis, SRAMs included.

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

clk_half, clk_qtr and scan_clk have positive slack in every placed run (at
least +189, +410 and +4,870 ps).
