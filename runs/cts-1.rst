cts-1: clock tree from the place-5 database
============================================

The clock tree was built from the place-5 database (``3_place.odb``, commit
ce8dcf8) in four tries, each in a flow variant of its own at 4 or 8 threads.
Arrivals below are clock arrivals at register clock pins at the slow corner,
read with ``func.sdc`` and placement parasitics before timing repair.

Stock tree
----------

The tree builder with BUFx12 and the clock wires at M5's resistance, on every
clock net, balanced the latency of the whole clk_core tree and put a chain of
BUFx12 in front of each root gate and the free root::

   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 60 delay buffers

clk_half and clk_qtr registers then saw the clock at 1,059 to 1,103 ps and the
clk_core registers at 509 to 572 ps, so every ratio path had about 500 ps of
skew. The repair after the tree started at -488 ps on scan inputs
(``frame_slope[3]/SI``), whose shift paths the flow constraints also timed on
the functional clocks. The flow constraints now cut setup on paths through scan
inputs for the functional clocks (sign-off's functional mode holds ``scan_en``
at 0), and the run was stopped. ``-delay_buffer_derate 0`` did not stop the
delay buffers. With ``-no_insertion_delay`` there were none, and the raw tree
gave:

.. list-table::
   :header-rows: 1

   * - registers
     - stock tree, no balancing (ps)
     - restructured, before balancing (ps)
   * - clk_core, on leaf buffers
     - 550 to 610
     - 458 to 491
   * - clk_core, behind leaf gates
     - 658 to 745
     - 370 to 406
   * - free root
     - 297 to 434
     - 375 to 395
   * - clk_half
     - 458 to 534
     - 322 to 339
   * - clk_qtr
     - 458 to 615
     - 331 to 369

In the stock tree the root gates sat three buffer levels below the scan mux,
because the tree of the free root's 260 registers took them as sinks, and the
leaf gates of up to 184 registers had trees of their own.

Restructured tree
-----------------

The hooks now follow the plan's clock structure (specification, "Clock
tree"): a BUFx12 at the ``clk_core`` pin, the root cluster placed in the gap of
the bin-buffer column, the free root behind its own buffer so that the mux
drives the three root gates directly, 118 clones of leaf gates so that none
drives more than 16 registers, trees built only below the root gates and the
free buffer, and every branch then delayed to the latest one. Balancing added
36 BUFx12 in its first round and 4 in its second::

   post_cts: round 1 clk_gated branch clkbuf_0_clk_gated, 1554 registers at 386.0 ps, latest 475.6 ps, 4 buffers added
   post_cts: round 1 clk_half branch clkbuf_regs_1_, 102 registers at 325.5 ps, latest 475.6 ps, 7 buffers added
   post_cts: round 2 clk_half branch clkbalance_13, 102 registers at 491.5 ps, latest 491.5 ps, 0 buffers added

The project's clock report (``scripts/clock_report.py`` on ``4_cts.odb``,
placement parasitics) then read, at the slow corner: ratio-path skew 38.1 ps
(limit 80), skew within clk_core 84.1 ps (limit 80, between a framer SRAM,
hung on a leaf 52 um away, and its write-data register), insertion 513.6 ps for
clk_core (limit 350) and 494.5 ps for the divided clocks (limit 420). At the
typical corner clk_core insertion is 388.5 ps. The insertion misses come from
the pin, mux and root gate (about 190 ps, against 100 in the plan's budget)
and six buffer levels below the root gate for 12,300 registers.

Repair after the tree (28 minutes at 4 threads) started from 603 failing
endpoints at -109 ps and ended::

   final | 57 | 2007 | 592 | 14 | 391 | +0.3% | -27.070 | -6199.9 | -157.3 | 13 | u_ifft...u_stage_32.g_shared.u_multiply.total_i[29]
   [INFO RSZ-0032] Inserted 7584 hold buffers.

Most of the remaining -20 to -27 ps is the 5% derate on the 300 ps of tree
below the root gates, which the common path does not share. The database has
151,440 cells (7,584 hold buffers, 661 clock buffers, 164 clock gates) and
fills 63.8% of the core. The shares script gives 98.2% of flops behind a clock
gate and 10.8% SLVT, and fails the outline: the die is 149.98 x 222.81 um,
0.673, because the core margins are equal on all sides while the core is 2:3.

Not done here: the tree was judged with placement parasitics only; the shift
mode's hold was repaired together with the functional one under the flow
constraints.
