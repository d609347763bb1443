place-5: three-slice multipliers
================================

The flow of place-4 (``make synth place NUM_CORES=12``) on the commit that
cuts each twiddle into three slices of the factor ("Cut each twiddle into three
slices in the multipliers"). place-4 had shown that every failing path was the
first stage of a multiplier: a 17 by 7 bit partial product with its
carry-propagate add in one cycle. With slices of four bits each product is
17 by 5 bits, and the second stage sums nine terms instead of six. The engine
unit tests and all twelve bench runs stay bit-exact, and the mutants pass
(bench-2).

Synthesis gave 133,765 cells and 17,111 um2 (14,651 flops), 1% above
place-4. ``make check-floorplan`` passed every item::

   PASS outline: core 145.64 x 218.43 um, width to height 0.667
   PASS utilization: 53.8% of the core at synthesis (17111 um2)
   note utilization: 61.1% of the core after placement
   PASS scan_chains: 8 chains hold 14651 of 14651 scan flops

The run took 47 minutes at 12 threads. The placement repair ended::

   final | 14 | 4443 | 1310 | 23 | 187 | +0.7% | -11.425 | -4021.0 | -35.5 | 6 | u_ifft...u_stage_8.g_shared.shared_sum[16]

Placed timing
-------------

``make timing STAGE=3_place``, slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - place-4, WNS / TNS (ps)
     - place-5, WNS / TNS (ps)
     - failing endpoints, place-5
   * - clk_core
     - -64.1 / -11,000
     - -14.0 / -335
     - 93
   * - clk_half
     - +242.6 / 0
     - +171.0 / 0
     - 0
   * - clk_qtr
     - +407.6 / 0
     - +409.5 / 0
     - 0
   * - scan_clk
     - +4,910 / 0
     - +4,906 / 0
     - 0

The goal of -50 ps at placement is met on every clock. The worst paths are
no longer in the multipliers' first stage::

   -14.0  u_ifft.g_stages_48.u_stage_32.bypass_stage -> u_ifft...u_stage_8.g_shared.shared_sum[16]
   -12.1  rot_ratio[0] -> u_ifft.split_entry[32]
    -9.3  u_fft...u_stage_8.g_shared.u_multiply.common_middle[5] -> ...u_multiply.total_q[28]

Hold at the fast corner is -11.8 ps on 14 endpoints before the tree, for the
hold repair after the tree to take.

Early sign-off
--------------

``make early`` on this database::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   SIGNOFF PARTIAL rsmp (not signed off): 5 passed

Not checked
-----------

No clock tree, routing or hold repair. The whole CI script was not repeated
from a clean clone on this commit; place-4 ran it on the previous one, and
this run repeated its parts here (bench and mutants in bench-2, synthesis,
placement, the floorplan check and the early run above).
