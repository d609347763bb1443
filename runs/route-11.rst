route-11: early clock buffers for the launching registers
=========================================================

Route-11 ran ``make signoff NUM_CORES=12`` at commit 4ece7d1 from the
clock-tree stage on, on route-10's placed database (synthesis, floorplan and
placement of a clean clone of commit 0c90b0f, whose inputs to those stages
are the same). Against route-10 the useful-skew step gives the early
registers below one parent buffer BUFx12 of their own (up to 24 registers
each), fed from the parent's input, and puts two BUFx2 per level in front of
the scan input that follows an early register. The sign-off run was then
repeated from the main checkout with ``--record``. Route-10's sign-off run
shared the machine for the first 14 minutes of the clock-tree stage, and short
single-thread timing analyses of the clock-tree database ran during global
routing. The whole ``make signoff`` took 125 minutes, 77 of them from the
clock-tree stage to the GDS.

.. image:: route-11.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 45 min 14 s
     - leaf gates 106 ICGx4, 24 ICGx3, 33 ICGx2, 4 ICGx1; first repair
       -34.8 ps; 161 registers clocked early through 21 early clock buffers
       (14, 5 and 2 in three rounds), 176 hold buffers on scan inputs; second
       repair +11.8 ps; 10,625 hold buffers
   * - global routing
     - 3 min 48 s
     - no overflow; M2 33.1%, M3 47.9%, M5 12.5% of their resources
   * - detailed routing
     - 17 min 19 s
     - 0 violations; 505 mm of wire, 1.17 million vias; peak 18.4 GB
   * - final report
     - 4 min 20 s
     -
   * - ECO, final report again, GDS
     - 5 min 31 s
     - no cell to swap; worst setup at SS +9.4 ps with the flow's parasitics

All but 3 of the 168 moves (161 registers, 7 of them twice) are multiplier
registers (``common_*``, ``real_part_*``, ``imag_part_*``)::

   post_cts: round 1 u_fft.g_stages_48.u_stage_24.g_feedback.g_lane\[0\].u_multiply.common_high\[0\]$_SDFF_PP0_ launches at 4.3 ps with 645.6 ps before it, clock 1 levels early

Sign-off
--------

In the clone, ``make signoff`` ended::

   SIGNOFF FAIL rsmp (not signed off): 27 passed; failed: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` failed only on the count of excepted endpoints (1,022 against
route-9's recorded 1,024). The clone's pending list had the clock slew row
taken out before its sign-off run, since ``clocks`` now passes.

From the main checkout, with the slew row and the own insertion row taken out
of the pending list, which is now empty, ``signoff run signoff/rsmp.toml
--record -j 12`` on the same database ended::

   SIGNOFF PASS rsmp: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

and wrote its figures to ``runs/signoff.csv``.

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

The worst setup path at SS runs from ``shared_entry[12]`` to
``imag_part_high[18]`` in the forward engine's length-8 multiplier. The worst hold at FF is again an
SRAM write-data pin of the output reorder (+0.13 ps), as in route-9 (+1.9 ps).
Clock slew is 41.5 ps at TT (limit 60) on the inverse engine's length-16
bypass select, IR drop 2.39% (16.7 mV), utilization 64.0%, and 133,386 cells
are placed.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - design shares
     - pass: 98.2% of 14,739 flops gated (13.5% behind leaf gates), 13.3%
       SLVT, die 142.02 x 213.03 um (2:3)
   * - clock report
     - pass: clk_core insertion 329.6 ps at SS (limit 350, mean 313.1 ps);
       clk_half and clk_qtr 324.4 ps (420); skew 79.0 ps (80), from scan_clk
       in shift mode, 77.1 ps on clk_core; ratio paths 20.8 ps
   * - reset simulation
     - pass: no control output unknown in six runs
   * - scan shift
     - pass: 8 chains, 14,727 flops
   * - idle power
     - pass: 1.581 mW idle against 73.867 mW at full load (2.1%, TT)

The bad-input runs of the five scripts followed in the same ``make signoff``,
and each rejected its bad input as its target requires. The clone's ``make
signoff`` ended ``make signoff: failed: signoff``, for the ``record`` check
above, and listed no own script.

The skew is now within 1 ps of its limit, since the early registers are the
earliest clock pins of their domain (241.7 ps against a mean of 313.1 ps at
SS), and setup at SS keeps 9.4 ps. Both are thin margins for any later change
to the clock tree.

Against route-9
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - route-11
   * - setup at SS, ps
     - +1.0 (after 10 ECO swaps)
     - +9.4 (no ECO swap)
   * - hold at FF, ps
     - +1.9
     - +0.1
   * - clock slew at TT, ps
     - 81.6 (2 pins over 60)
     - 41.5
   * - clk_core insertion at SS, ps
     - 363.9
     - 329.6
   * - skew within a domain, ps
     - 52.0
     - 79.0
   * - clock-tree stage
     - 57 min 47 s
     - 45 min 14 s
