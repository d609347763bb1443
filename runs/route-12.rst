route-12: make signoff from a clean clone, signed off
=====================================================

A clean clone of commit 7196638 ran ``make signoff NUM_CORES=12`` once, with
an empty build folder. The flow inputs are those of route-11, which had
started from the clock-tree stage on route-10's placement. The machine also
ran the hand-off scripts (up to six single-thread sessions) for a few
minutes during placement and again during the own scripts.

.. image:: route-12.png

The whole run took 156 minutes::

   SIGNOFF PASS rsmp: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   ...
   make signoff: failed: none

``lock`` is not applicable in the clone, since the locked limits are compared
only where they are found beside the checkout. ``record`` passed on all 23 of
its figures against ``runs/signoff.csv``, which route-11 wrote.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min
     - 114,892 cells
   * - floorplan and placement
     - 22 min
     - database equal to route-10's (same MD5)
   * - clock tree
     - 48 min
     - database equal to route-11's (same MD5)
   * - routing, ECO, final report, GDS
     - 33 min
     - no overflow; 0 routing violations, peak 18.4 GB; no cell to swap
       (``worst setup at SS before 9.4 ps, after 9.4 ps``)
   * - sign-off run
     - 16.5 min
     - SIGNOFF PASS
   * - own scripts and their bad inputs
     - 31.5 min
     - every script passed, every bad input rejected

The final database has the same MD5 as route-11's. The two GDS files differ
only in the date fields of their library and structure records (256 records,
compared record by record), and the layout picture is the same file.

Results
-------

Every figure of the sign-off run equals route-11's, apart from the time of
the RTL simulation.

.. list-table::
   :header-rows: 1

   * - slack, ps
     - SS
     - TT
     - FF
   * - func setup
     - +9.4
     - +211.6
     - +281.7
   * - func hold
     - +29.3
     - +13.2
     - +0.1
   * - shift setup
     - +4,655.7
     - +4,738.9
     - +4,783.4
   * - shift hold
     - +29.3
     - +13.2
     - +0.1

The own scripts printed::

   design_shares: PASS gated 98.2% (leaf 13.5%) of 14739 flops, slvt 13.3% of 133386 instances, die 142.02 x 213.03 um 0.6667
   clock_report: PASS 6 runs, skew 79.0 ps (80), ratio paths 20.8 ps (80), insertion clk_core 329.6 ps (350), insertion clk_half/clk_qtr 324.4 ps (420)
   reset_sim: PASS 0 control outputs unknown in 6 runs of 200 ns from power-up ...
   scan_shift: PASS 8 chains, 14727 flops
   power: PASS idle 1.581 mW, full 73.867 mW, ratio 2.1%

The design is signed off by this run. Its thinnest margins are the skew
within a domain (79.0 ps against 80, scan_clk in shift mode) and hold at FF
(+0.1 ps at an SRAM write-data pin of the output reorder), both as in
route-11. The mutant survivors 25, 96 and 97 stand as recorded in bench-1
and bench-2.
