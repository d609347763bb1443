place-4: the CI flow from a clean clone
=======================================

``.ci/run`` on a fresh clone of commit 229f81e (the multipliers split over two
register stages, the ramp at seven cycles), with an empty HOME and
``NUM_CORES=12``. Every step passed and the script exited 0 after 45 minutes::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  placement    2 of 2 items passed      (early)
   PASS  exceptions   3 of 3 items passed      (early)
   PASS  constrained  19 of 19 items passed    (early)
   PASS  sdc          21 of 21 items passed    (early)
   check_floorplan: 0 failed
   check_floorplan: 15 failed                  (the bad case, as it must)

The clone was not beside the locked limits, so ``lock`` read N/A there; in CI
it is compared. The run took 45 minutes against the aim of 20: synthesis 8,
mutants 6, placement 25 and the early run 4.

Synthesis gave 132,292 cells and 16,930 um2 (14,179 flops after the extra
multiplier stage). The core is 144.88 x 217.08 um, 53.8% full at synthesis
and 60.6% after placement, and the eight chains hold 1,768 to 1,773 flops.

Placed timing
-------------

``make timing STAGE=3_place`` on the clone's database, slow corner, ideal
clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - place-3, WNS / TNS (ps)
     - place-4, WNS / TNS (ps)
     - failing endpoints, place-4
   * - clk_core
     - -78.2 / -572
     - -64.1 / -11,000
     - 510
   * - clk_half
     - +189.5 / 0
     - +242.6 / 0
     - 0
   * - clk_qtr
     - +410.2 / 0
     - +407.6 / 0
     - 0
   * - scan_clk
     - +4,874 / 0
     - +4,910 / 0
     - 0

Hold at the fast corner was -1.7 ps on 2 endpoints before the tree. The worst
paths are all the first stage of a multiplier, one partial product of the
operand by a six- or seven-bit slice of the twiddle::

   -64.1  u_ifft...u_stage_24.g_feedback.g_lane[1].delay_line[14][25] -> ...u_multiply.real_part_high[25]
   -59.9  u_ifft...u_stage_16.g_shared.shared_data[17] -> ...u_multiply.real_part_low[20]
   -58.3  u_fft...u_stage_24.g_feedback.g_lane[1].u_multiply.factors[3] -> ...common_low[22]
   -57.1  u_ifft...u_stage_16.g_shared.shared_entry[35] -> ...u_multiply.real_part_high[22]
   -53.2  u_fft...u_stage_8.g_shared.shared_data[2] -> ...u_multiply.imag_part_low[17]

The placement repair ended at -60.3 ps with 479 endpoints in its own count.
The goal of -50 ps is missed by 14 ps. place-3 (four threads, an RTL one step
older) had fewer failing endpoints but a worse single group, so the thread
count and placement move this figure by tens of picoseconds.

Cause and next step
-------------------

A partial product and its final carry-propagate add share one cycle, and ABC
maps the add as a chain of majority cells, so each of these products ends
with a ripple of 20 or more bits. The next step is to keep the partial
products in carry-save form into the second stage (or cut the twiddle into
three slices), which moves the carry-propagate add to the stage that already
sums the products. A synthesis with ABC_AREA (delay-driven mapping) was tried
on the same RTL: 149,603 cells and 18,051 um2 against 132,292 and 16,930, near the limit
of 1.5 times the planned cells, so it was not placed.

Not checked
-----------

No clock tree, routing or hold repair. The picture (``place-4.png``) colours
only cells whose names keep their unit (registers mostly); the rest are grey.
