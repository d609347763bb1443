place-3: placement with the supplies connected
==============================================

The flow of place-2, with global_connect at the end of the placement repair,
on a newer RTL (127,603 cells, 16,383 um2 at synthesis, 13,336 flops). The
core is 142.51 x 213.57 um, 53.8% full at synthesis and 61.3% after
placement. ``make check-floorplan`` passed all 17 items, among them the two
that place-2 failed::

   PASS macros_legal: 8 macros inside the core, on the grid, apart
   PASS supplies: every supply pin is on VDD or VSS
   PASS scan_chains: 8 chains hold 13336 of 13336 scan flops

Each chain holds 1,667 flops, with three lockup latches in all. Global
placement ended at a weighted routing congestion of 1.089. The run took
45 minutes.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - clock
     - place-2, WNS / TNS (ps)
     - place-3, WNS / TNS (ps)
     - failing endpoints, place-3
   * - clk_core
     - -128.9 / -96,696
     - -78.2 / -572
     - 83
   * - clk_half
     - +239.6 / 0
     - +189.5 / 0
     - 0
   * - clk_qtr
     - +410.7 / 0
     - +410.2 / 0
     - 0
   * - scan_clk
     - +4,908 / 0
     - +4,874 / 0
     - 0

The placement repair started from 857 violating endpoints and ended with 9
in its own count::

   final | 31 | 3217 | 1179 | 22 | 123 | +0.7% | -77.788 | -4242.1 | -372.1 | 9 | u_fft...

Hold at the fast corner was -1.5 ps on 5 endpoints before the tree. The worst
groups, by register::

   -78.2  u_fft...u_stage_24.g_feedback.g_lane[1].u_multiply.factors[11] -> ...common_high[20]  (5)
   -30.4  u_ifft.g_stages_48.tag_32[8] -> ...u_stage_16.g_shared.shared_sum[16]                   (4)
   -14.8  rot_index[1] -> u_ifft.split_entry[32]                                                   (1)
    -8.5  u_ifft...u_stage_24.g_butterfly[0].d_q[2] -> ...g_butterfly[0].v_q[16]                   (2)

Only the first group misses -50 ps, and its cause is placement, not depth.
The same multiplier in lane 0 is at -6.1 ps. In lane 1 the factor register
lies away from its cone: 155 ps pass between its output and the first gate,
through three buffers that repair added on a long wire::

   63.1    63.1 v ...factors[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   26.8    90.0 v place33943/Y (BUFx6f_ASAP7_75t_SL)
   33.3   133.4 v place33942/Y (BUFx24_ASAP7_75t_SL)
   44.7   178.1 v place33941/A (BUFx12f_ASAP7_75t_SL)     wire
   37.3   215.4 v place33941/Y (BUFx12f_ASAP7_75t_SL)
   40.3   259.0 v _164484_/Y (OR3x1_ASAP7_75t_L)

What pulls the register away (a second load far off, or the timing weights of
global placement) was not traced.

Early sign-off
--------------

``make early`` (with the configuration's port budgets for div_sync and the
scan ports) passed every early item::

   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   SIGNOFF PARTIAL rsmp (not signed off): 5 passed

Not checked
-----------

No clock tree or routing. 16 of the leaf clock gates drive more than 40 flops
each and still need cloning or a tree behind them.
