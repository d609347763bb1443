place-1: first placement of the whole RTL
=========================================

The first run of the full RTL through placement (``make place``), with the
scripted floorplan, pins, SRAM placement, grid and taps, the scan swap after
the floorplan and the chains stitched after global placement. Synthesis gave
121,527 cells and 15,853 um2 (an earlier RTL than synth-1's counts).

Floorplan and scan
------------------

``make check-floorplan`` passed every item::

   PASS outline: core 140.18 x 210.33 um, width to height 0.666
   PASS utilization: 53.8% of the core at synthesis (15853 um2)
   note utilization: 64.2% of the core after placement
   PASS macros_u_framer: 2 fakeram_32x46 at the west, pins facing east, channels kept
   PASS scan_chains: 8 chains hold 12780 of 12780 scan flops

The chains hold 1,594 to 1,598 flops, with three lockup latches where a chain
moves from one root gate's tree to the next. Global placement converged at a
weighted routing congestion of 1.056 after 20 routability passes, and took 12
of the run's 53 minutes. repair_design then inserted 3,700 buffers on 1,579
nets for slew; which nets they serve was not broken down.

A constraint that could not be met
----------------------------------

The floorplan's repair stopped at eq_valid::

   final | 0 | 55 | 0 | 0 | 20 | +0.0% | -882.274 | -28882.3 | -882.3 | 1 | eq_valid

With scan_mode free in the flow constraints, the bypassed clk_qtr reset
synchronizer passes rst_n straight through the AND gate to eq_valid. The
bound of one root period on rst_n then left that path 1000 - 1800 ps once the
equalizer's output delay was taken off. The flow constraints now give
rst_n to eq_valid one clk_qtr period. The functional constraints need no such
bound, because the synchronizer's asynchronous set is not a timed path there,
and the early run showed that the same exception matched no path in that mode,
so it was taken out of them. The placement repair of this run still carried
the old bound and spent part of its effort on eq_valid.

Placed timing
-------------

At the slow corner with ideal clocks, after the placement repair
(``make timing``):

.. list-table::
   :header-rows: 1

   * - clock
     - after global placement, WNS / TNS (ps)
     - placed, WNS / TNS (ps)
     - failing endpoints, placed
   * - clk_core
     - -302.6 / -233,233
     - -170.3 / -97,717
     - 1,339
   * - clk_half
     - +237.6 / 0
     - +239.8 / 0
     - 0
   * - clk_qtr
     - +410.4 / 0
     - +411.6 / 0
     - 0
   * - scan_clk
     - +4,910 / 0
     - +4,909 / 0
     - 0

Hold at the fast corner was -4.7 ps on 10 endpoints before the tree. Every
failing clk_core path ends in the engines' or the ramp's arithmetic, 28 to 35
cells deep. Grouped by register (worst of each group, placed)::

   -170.3  u_fft.g_stages_48.u_stage_8.compute_line[1] -> ...g_shared.u_multiply.product_ii[25]
   -170.2  u_fft.g_stages_48.u_stage_2.g_lanes.g_lane[1].result[0] -> u_fft.product_iq[24]
   -169.4  u_fft.g_stages_48.u_stage_24.a0[7] -> ...g_feedback.g_lane[0].u_multiply.product_ii[28]
   -165.5  u_ifft...u_stage_24.g_feedback.g_lane[0].u_multiply.twiddle[20] -> ...product_iq[30]
   -161.6  u_ifft.g_stages_48.u_stage_16.tap_entry[0][40] -> ...g_shared.u_multiply.product_qq[27]
   -160.5  u_ifft.difference_i[5] -> u_ifft.u_multiply.product_iq[26]
   -156.5  u_ramp.turned_i[1][5] -> u_ramp.i_sin_low[0][40]
   -146.3  u_fft.product_ii[2] -> bin_data1[9]
   -143.3  u_ramp.q_sin_low[0][0] -> u_ramp.low_i[0][21]
   -138.9  u_ifft...u_stage_24.g_feedback.g_lane[1].u_multiply.product_iq[0] -> ...result[17]

The products of ``rsmp_complex_multiply`` take a whole operand (14 or 16 by
12 bits), often through a select in front of it (compute_line, tap_entry), in
one cycle, and the sum of two products is rounded and saturated in the next.
At 1.0 GHz at SS each needs one more register stage. Sizing, VT swap and
buffering took these paths from about -300 to -170 ps and cannot take them
further.

Early sign-off
--------------

``signoff run signoff/rsmp.toml --early 3_place.odb``, with the constraints
as they now stand::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  sdc          18 of 21 items passed
     fail input_delay/func: div_sync: no [[timing.port]] gives input_ns
     fail input_delay/shift: scan_in[0], ... no [[timing.port]] gives input_ns
     fail output_delay/shift: scan_out[0], ... no [[timing.port]] gives output_ns

The locked limits give no budget to div_sync (450 ps in, as the interface
states) or to the scan ports in shift mode (3.0 ns against scan_clk in these
constraints). With those three entries added to the configuration, the same
database gives SIGNOFF PARTIAL with every early item passed.

Not checked
-----------

Clock tree, routing and hold repair were not run. The SDC checks of the early
run hold the constraints to the limits, not to each other, so the shift budget
of 3.0 ns is this project's choice.
