route-4: make signoff from a clean clone with route-3's misses mended
=====================================================================

A clean clone of commit 8dd9f8b ran ``make signoff NUM_CORES=12`` once, from
synthesis to GDS, the whole sign-off run in both modes and the project's own
scripts. Against route-3 the flow changed in four places, each aimed at one of
its misses:

- a register more than 50 um from its leaf buffer gets its own buffer on its
  tree's root net, which the branch balancing then delays (four clk_qtr reset
  synchronizer stages, 67 to 96 um from their leaves);
- design repair after the tree keeps a slew margin of 20%;
- the repair after the tree keeps 25 ps of setup margin
  (``SETUP_SLACK_MARGIN``);
- the flow repairs hold on ``scan_in`` against 25 ps less input delay than
  sign-off gives.

.. image:: route-4.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min 4 s
     - 115,247 cells (sign-off's count), 15,348 um2
   * - placement
     - 8 min
     - setup met after the placement repair
   * - clock tree
     - 19 min 26 s
     - 11,077 hold buffers
   * - global routing
     - 6 min 53 s
     - no overflow; M2 29.3%, M3 42.2%, M5 10.3% of their resources
   * - detailed routing
     - 26 min 52 s
     - 0 violations at the seventh iteration (27,071, 2,913, 1,626, 46, 3, 3,
       0); 498 mm of wire, 1.15 million vias; peak 18.9 GB
   * - final report, GDS
     - 6 min
     - 128,599 cells, 56.2% of the core (sign-off's figure)

Sign-off
--------

In the clone, whose pending list still held route-2's rows, the run ended
``SIGNOFF FAIL`` with 19 checks passing: grid, ir, drc, lvs, electrical,
clocks and the hold rows failed only because nothing under their pending rows
failed any more, record because ``runs/signoff.csv`` held route-3's figures,
and slack on setup at SS. With the pending list brought up to date, a second
run on the same files from the main checkout, with ``--record``, ended::

   SIGNOFF OPEN rsmp (not signed off): 26 passed; open: rtl, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode, corner and capture clock (ps), from the run's timing
reports::

   func  SS  setup  clk_core   -11.6  u_ifft...u_stage_32...shared_data[17] -> ...u_multiply.real_part_low[19]
   func  SS  setup  clk_half  +163.2  scan_lockup_7_0 -> u_regs.w_data_q[12]/SI
   func  SS  setup  clk_qtr   +362.2  u_gearbox.present_toggle -> gearbox_valid
   func  TT  setup  clk_core  +198.2  div_sync -> u_clocks.u_qtr_enable
   func  FF  setup  clk_core  +272.6  (the same path)
   func  SS  hold   clk_core   +32.7  u_framer.last_hold[14] -> frame_data[7]/SI
   func  FF  hold   clk_core    +5.2  u_out_reorder.g_bank[0].u_sram.wdata[8] -> the SRAM
   func  FF  hold   clk_half   +10.2  u_regs.w_strb_q[1] -> cfg_mask[38]
   func  FF  hold   clk_qtr    +11.2  gearbox_valid -> eq_data[98]
   shift SS  setup  scan_clk +4658.6  scan_lockup_7_0 -> u_regs.w_data_q[12]/SI
   shift FF  hold   scan_clk    +5.2  (the func FF clk_core path)

Setup misses 16 of 30,040 endpoints at SS by 0.055 ns in all, in the inverse
engine's shared multiplier of the length-32 stage. Hold is met in both modes at
every corner.

.. list-table::
   :header-rows: 1

   * - item
     - route-3
     - route-4
   * - clk_core setup at SS
     - -15.9 ps, 106 endpoints, -0.573 ns
     - -11.6 ps, 16 endpoints, -0.055 ns
   * - hold
     - -2.3 ps (shift FF, ``scan_in[2]``)
     - met (+5.2 ps at FF)
   * - slew at SS
     - 19 pins over 0.32 ns
     - none over
   * - clock slew at TT
     - 75.3 ps at one pin
     - 59.2 ps at most (limit 60)
   * - IR drop
     - 2.31%
     - 2.31%
   * - power at the workload (sign-off)
     - 83.55 mW
     - 83.90 mW

The project's own scripts, run by ``make signoff`` after sign-off, ended with
``make signoff: failed: signoff clock-report`` after 136 minutes in all:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make design-shares``
     - pass: 98.2% of 14,779 flops behind a clock gate (13.0% behind a leaf
       gate), 12.2% SLVT, 54.9% of the core less macros, die 149.96 x 224.91
       um (2:3)
   * - ``make clock-report``
     - fails on one item: clk_core insertion 385.5 ps at SS (limit 350, mean
       353.1 ps); clk_half 393.3 ps and clk_qtr 376.7 ps (limit 420); skew
       30.1 ps within a domain and 24.6 ps at the ratio paths (limit 80);
       290.4 ps at TT
   * - ``make reset-sim``
     - pass: no control output unknown in six reset sequences on
       ``6_final.v``
   * - ``make scan-shift``
     - pass: eight chains, 14,767 flops, on ``6_final.v``
   * - ``make power``
     - pass: idle 1.752 mW against 72.616 mW at full load, 2.4% (TT, activity
       of 1,024 cycles each from a Verilator run of ``6_final.v``)
   * - the bad inputs of all five scripts
     - each fails as it must

SLVT rose from 9.5% to 12.2% with the setup margin of the repair after the
tree. The clock tree keeps the structure of route-3: the pin, scan mux and
root gate take about 120 ps at SS to the root gate's clock pin, and the gated
tree has seven BUFx12 levels of about 19 ps each, so clk_core's insertion
misses 350 ps at SS by 35 ps.

After this run the outline was sized again for 54% at synthesis (commit
a1e7377), so this database's die is larger than the configuration's.

Not run or not checked: the rtl check's register matching (open, as in
route-3).
