place-2: placement with the corrected reset bound
=================================================

The same flow as place-1 on a newer RTL (128,624 cells, 16,400 um2 at
synthesis; the complex multiplier now forms three products), with the flow
constraints' bound on rst_n to eq_valid set to one clk_qtr period. The
floorplan's repair no longer stops at eq_valid::

   0* | 0 | 0  | 0 | 0 | 0 | +0.0% | -12.053 | -28039.7 | -105.9 | 17 | u_ifft.g_stages_48.u_stage_1...
   final | 0 | 20 | 0 | 0 | 1 | +0.0% |   0.637 | -28000.0 |    0.0 |  0 | u_fft.product_qi[25]

``make check-floorplan`` passed every item, on a core of 142.61 x 213.84 um
(53.8% at synthesis, 63.1% after placement) with 12,802 scan flops in eight
chains of 1,595 to 1,601 and three lockup latches. The run took 40 minutes.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - clock
     - place-1, WNS / TNS (ps)
     - place-2, WNS / TNS (ps)
     - failing endpoints, place-2
   * - clk_core
     - -170.3 / -97,717
     - -128.9 / -96,696
     - 1,413
   * - clk_half
     - +239.8 / 0
     - +239.6 / 0
     - 0
   * - clk_qtr
     - +411.6 / 0
     - +410.7 / 0
     - 0
   * - scan_clk
     - +4,909 / 0
     - +4,908 / 0
     - 0

The placement repair started from -343.9 ps on 1,532 endpoints and ended at
-123.2 ps on 1,390. Hold at the fast corner was -2.7 ps on 14 endpoints before
the tree. The worst groups, by register (placed)::

   -128.9  u_fft...u_stage_24.g_feedback.g_lane[1].u_multiply.factors[33] -> ...product_real[29]
   -123.0  u_ifft...u_stage_24.g_butterfly[1].d_i[5] -> ...g_butterfly[1].v_i[16]
   -122.6  u_ifft...u_stage_8.g_shared.shared_sum[7] -> ...u_multiply.product_common[27]
   -122.3  u_fft...u_stage_24.a0[7] -> ...g_lane[0].u_multiply.product_imag[28]
   -118.7  u_ifft.difference_sum[3] -> u_ifft.u_multiply.product_common[26]
   -116.1  u_ramp.turned_q[0][0] -> u_ramp.q_cos_low[0][20]
   -115.8  rot_ratio[0] -> u_ifft.split_entry[1]            (33 endpoints)
   -114.9  u_ifft...u_stage_4.g_shared.u_multiply.product_real[12] -> ...early_chain[2][3]
   -114.7  u_ramp.sine[0][2] -> u_ramp.i_sin_low[0][18]
   -112.5  u_ifft.chain_tag[0] -> ...u_stage_24.g_butterfly[0].t_q[16]
   -111.9  u_ifft.chain_tag[0] -> ...u_stage_2.g_lanes.g_lane[0].delay_line[0][33]

Each is 26 to 34 cells from flop to flop. The three-product multiplier cut
the worst path by 41 ps, but a product still takes its whole operand and the
pre-addition in one cycle, and the radix-3 butterfly (d_i to v_i, the product
by 3547 and its rounding), the inverse engine's ratio decode (rot_ratio) and
its stage bypass (chain_tag) are as deep. The goal of -50 ps at placement
needs one more register in each of these paths; repair in the flow has
reached its limit.

Early sign-off
--------------

The early run on this database fails only the three port budgets that the
configuration does not give (div_sync in functional mode, scan_in and
scan_out in shift mode). With them added it ends SIGNOFF PARTIAL, every early
item passed.

Supplies and macros
-------------------

Two items added to the floorplan check after this run failed on its
database::

   FAIL supplies: 54004 supply pins unconnected, first place34638/VDD
   FAIL macros_legal: u_bin_mapper.g_buffer\[1\].u_sram.u_ram off the site grid, ...

Every cell added after the grid (repair and port buffers, tie cells, lockup
latches) had its VDD and VSS open, because nothing ran global_connect after
the grid stage. The placement repair now ends with global_connect, which
applies the grid's own connection rules; on a copy of this database it left
no supply pin open. The macro item was wrong, not the placement: place_macro
puts an SRAM on its pins' tracks, which need not be rows, so the check now
asks for the manufacturing grid, inside the core and apart, and passes.

Not checked
-----------

No clock tree or routing. 19 of the 46 leaf clock gates drive more than 40
flops each and will need cloning or a tree behind them.
