route-3: whole flow from a clean clone, with sign-off and the own scripts
=========================================================================

A clean clone of commit 88579de ran ``make cts NUM_CORES=6`` (synthesis to
the clock tree), and the same clone, updated to commit c319dbd, ran ``make
signoff NUM_CORES=12``, which went on from global routing to GDS, the whole
sign-off run in both modes and the project's own scripts. The flow files did
not change between the two commits (c319dbd adds the clock report's rule for
drivers without a load, and documents). The RTL is commit 899d13d's, with the
split table read a cycle early.

A second clean clone, of commit 8face02 with the old RTL, ran ``make signoff
NUM_CORES=8`` beside it and was stopped in its clock-tree stage, since
detailed routing had needed 45 GB in route-2 and two routers at once would not
have fitted in 48 GB. Route-3's router then peaked at 18 GB.

.. image:: route-3.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min 42 s
     - 115,247 cells (133,765 in route-2, before the RTL change)
   * - placement (global, repair, legalization)
     - 9 min
     - setup met after the placement repair (+0.015 ps, ideal clocks)
   * - clock tree
     - 18 min 25 s
     - setup met after repair (+0.006 ps), 11,019 hold buffers
   * - global routing
     - 5 min 29 s
     - no overflow; M2 29%, M3 42%, M4 4.5%, M5 10.4% of their resources
   * - detailed routing
     - 20 min 49 s
     - 0 violations at the seventh iteration (27,046, 2,812, 1,468, 14, 2, 2,
       0); 497 mm of wire, 1.15 million vias; peak 18.5 GB
   * - fill, final report, GDS
     - 5 min
     - 128,380 cells, 56.1% of the core (sign-off's figure)

Sign-off
--------

``signoff run signoff/rsmp.toml -j 12`` in the clone ended::

   SIGNOFF FAIL rsmp (not signed off): 19 passed; failed: grid, ir, drc, lvs, record;
   open: rtl, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Grid, ir, drc and lvs failed only on their pending rows, which nothing under
them failed any more ("remove the row"): the VSS grid is whole, VDD drops
16.2 mV (2.31%, limit 3%), the deck finds no violation, and lvs traces every
pin. Record failed because ``runs/signoff.csv`` held route-2's figures. Lock
was not applicable in the clone, which has no lock folder beside it. With the
pending list brought up to date, a second sign-off run on the same files from
the main checkout, with ``--record`` (which wrote ``runs/signoff.csv``),
ended::

   SIGNOFF OPEN rsmp (not signed off): 24 passed; open: rtl, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode, corner and capture clock (ps), from the run's timing
reports::

   func  SS  setup  clk_core   -15.9  u_fft...u_stage_2...result[0] -> u_fft.part_ii_high[19]
   func  SS  setup  clk_half  +175.3  scan_lockup_7_0 -> u_regs.w_data_q[12]
   func  SS  setup  clk_qtr   +370.0  u_gearbox.present_data[32] -> eq_data[32]
   func  TT  setup  clk_core  +213.0  div_sync -> u_clocks.u_qtr_enable
   func  FF  setup  clk_core  +284.7  (the same path)
   func  SS  hold   clk_core   +31.8  u_framer.last_hold[14] -> frame_data[7]/SI
   func  FF  hold   clk_core    +5.9  u_fft.part_qq_high[4] -> u_fft.part_ii_low[11]/SI
   func  FF  hold   clk_half   +10.5  u_regs.w_data_q[28] -> cfg_ratio[1]
   func  FF  hold   clk_qtr    +10.2  u_gearbox.taken_toggle -> eq_data[15]
   shift SS  setup  scan_clk +4666.0  scan_lockup_7_2 -> u_framer.applied_mask[0]/SI
   shift SS  hold   scan_clk    +1.4  scan_in[2] -> u_ifft.u_multiply.common_high[6]/SI
   shift FF  hold   scan_clk    -2.3  (the same path)

Setup misses 106 of 30,040 endpoints at SS by 0.573 ns in all, in the forward
engine's multipliers. The scan_in[2] path runs through its port buffer alone to
a flop clocked 40 ps after the mean arrival that the port's budget follows.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, size, structure, design, bench, crossings, coverage, equiv,
       parasitics, corners, macros, gatesim, power, exceptions, constrained,
       sdc, mutants, routing, goals
     - pass (mutants 29 of 30 and 18 of 20; power 83.55 mW at the workload)
   * - grid, ir, drc, lvs
     - pass but for their stale pending rows (above)
   * - slack
     - open: setup at SS and shift hold at FF, as above
   * - electrical
     - open: 19 pins over 0.32 ns of slew at SS, all on the SE pins of leaf
       gate clones (worst 0.351 ns at ``_208591__split_8/SE``)
   * - clocks
     - open: one clock pin over 60 ps at TT, 75.3 ps at
       ``u_clocks.u_sync_qtr.u_stage2/CLK``, a reset synchronizer stage near
       the die centre put on a clk_qtr leaf whose other 18 registers lie
       some 75 um away
   * - rtl
     - open: 2,307 of 14,320 registers' next states differ from the RTL;
       ``points.txt`` lists 118 that differ, 117 undecided, 2,189 RTL
       registers without a partner (among them ``rot_data0`` and the
       gearbox's ``present_data``, whose netlist flops keep their names) and
       3,388 points only in one design. Not resolved.

The project's own scripts on this database, run by ``make signoff`` after
sign-off, ended with ``make signoff: failed: signoff clock-report`` after 78
minutes (from global routing on):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make design-shares``
     - pass: 98.2% of 14,779 flops behind a clock gate (13.0% behind a leaf
       gate), 9.5% SLVT, 54.8% of the core less macros, die 149.96 x 224.91
       um (2:3 within 0.027 um)
   * - ``make clock-report``
     - fails on one item: clk_core insertion 383.6 ps at SS (limit 350, mean
       351.9 ps); clk_half 397.4 ps and clk_qtr 369.1 ps (limit 420); skew
       29.4 ps within a domain and 28.9 ps at the ratio paths (limit 80); 289.1
       ps at TT. The 93 drivers without parasitics all have no load.
   * - ``make reset-sim``
     - pass: no control output unknown in six reset sequences on
       ``6_final.v``
   * - ``make scan-shift``
     - pass: eight chains, 14,767 flops, on ``6_final.v``
   * - ``make power``
     - pass: idle 1.595 mW against 72.193 mW at full load, 2.2% (TT, activity
       of 1,024 cycles each from a Verilator run of ``6_final.v``); SRAMs
       22.6 and 6.4 mW beside it
   * - the bad inputs of all five scripts
     - each fails as it must

Changes since route-2
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - route-2
     - route-3
     - change
   * - clk_core setup at SS
     - -134.0 ps, 341 endpoints
     - -15.9 ps, 106 endpoints
     - split table read a cycle early (RTL, 899d13d)
   * - VSS grid, lvs
     - cut off below M8
     - whole
     - M8 straps between M6 pairs
   * - IR drop
     - 9.36% VDD, VSS not analysed
     - 2.31%
     - M7 straps, M8 at 10.8 um
   * - grid DRC
     - 67 markers
     - 0
     - seven-cut stacks from M5 to M8
   * - clock slew at TT
     - 137 ps, 10 pins
     - 75.3 ps, 1 pin
     - own buffer beside each SRAM clock pin
   * - slew at SS
     - 223 pins, worst 0.497 ns
     - 19 pins, worst 0.351 ns
     - fresh placement and stitch, design repair after the tree
   * - cells (synthesis, routed)
     - 133,765 and 151,511
     - 115,247 and 128,380
     - RTL change
   * - wire
     - 847 mm
     - 497 mm
     -

Experiments beside the run
--------------------------

- Grid, on the CI clone's placed database of commit 1cdf1c0 with route-2's
  instance powers, rebuilt with ``pdngen -ripup`` and analysed with
  ``analyze_power_grid`` (a probe, not sign-off): the worst drop was at an
  SRAM in every variant. Route-2's grid gave 9.8% (VDD), M8 at 10.8 um 7.5%,
  denser SRAM straps 7.3%, M7 straps of 0.288 um 3.0%, of 0.544 um 2.5%, and
  the committed grid 2.3%. A stack from the SRAMs' M5 straps straight to M8
  left an SRAM's straps unconnected, so it was dropped.
- Clock tree with the SLVT clock path and the SRAM clock buffers, on the CI
  clone's placed database of commit 1cdf1c0 (variant cts6): the latest
  branch mean was 401.1 ps at placement parasitics, against 491.5 ps with the
  LVT path (variant cts5). Its timing repair was stopped while it ground on
  the split-table paths that the RTL change then removed.
- Clock tree from route-3's placed database with sink clusters of 60 in place
  of 30 (variant cts7): the latest branch mean rose from 403.3 to 406.9 ps at
  placement parasitics, so the clusters stay at 30.
- Hold ECO on route-2's routed database: a hold repair with a second detailed
  route was killed by the kernel at 40 GB, 10% into the router's first
  iteration; a threshold swap (no new wire) found a slower twin for two cells
  on 31 endpoints under 5 ps and left the worst hold slack unchanged. Neither
  is in the flow.

Not run or not checked: the lock comparison (not applicable in the clone),
and the rtl check's register matching.
