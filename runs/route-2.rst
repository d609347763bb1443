route-2: first routed database and sign-off run
================================================

The cts-1 database with its chains re-stitched band by band (``make
restitch``, run route-1) was routed and finished with the flow at 14 threads
(``do-route``, ``do-finish``, ``do-gds`` of OpenROAD-flow-scripts), on commit
ccfa53f's flow files. Global routing had no overflow after 32 seconds::

   M3   1134754   626332   55.20%   0 / 0 / 0
   M5    843911   226272   26.81%   0 / 0 / 0
   M7    613758    66587   10.85%   0 / 0 / 0

Detailed routing took 51 minutes and reached no violation at its fifth
iteration (48,070, 10,523, 8,802, 340, 1, 0), with 847 mm of wire and 1.57
million vias; its peak memory was 42 GB. The database has 151,511 cells
(12,248 hold buffers), fills 63.7% of the core and keeps the place-5 die of
149.98 x 222.81 um. The flow's final report stopped on the VSS grid (below);
the final database, netlist, parasitics and GDS had been written before it.

.. image:: route-2.png

Sign-off
--------

``signoff run signoff/rsmp.toml -j 10`` on this database ended::

   SIGNOFF FAIL rsmp (not signed off): 18 passed; failed: rtl, structure, crossings, grid, ir, drc,
   lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The worst slack by
mode, corner and capture clock, from the run's timing tables (ps)::

   func  SS  setup  clk_core  -134.0  rot_index[3]/QN -> u_ifft.split_entry[29]/D
   func  SS  setup  clk_half   +88.7  scan_lockup_7_0/Q -> u_regs.w_data_q[3]/SI
   func  SS  setup  clk_qtr   +130.9  u_gearbox.present_data[13]/QN -> eq_data[13]/D
   func  TT  setup  clk_core  +114.3  rot_ratio[0]/QN -> u_ifft.split_entry[27]/D
   func  FF  setup  clk_core  +244.6  rot_ratio[0]/QN -> u_ifft.split_entry[27]/D
   func  SS  hold   clk_core    -5.8  u_ramp.imag_carry[0][33]/QN -> u_fft...tag_line[0][131]/SI
   func  FF  hold   clk_core    -4.0  (the same path)
   func  FF  hold   clk_half   +13.7  u_regs.w_data_q[23]/QN -> u_regs.w_data_q[2]/SI
   func  FF  hold   clk_qtr    +12.7  return_sum[2]/QN -> return_sum[1]/SI
   shift SS  setup  scan_clk +4590.4  scan_lockup_7_0/Q -> u_regs.w_data_q[3]/SI
   shift SS  hold   scan_clk    -5.8  u_ramp.imag_carry[0][33]/QN -> u_fft...tag_line[0][131]/SI
   shift FF  hold   scan_clk    -4.0  (the same path)

Setup misses 341 of 29,809 endpoints at SS (total -9.96 ns). The worst path
starts at the inverse engine's rotation index, whose fan-out to 32 lanes
takes seven buffers (290 ps) before the first gate; the same paths were the
worst after placement (place-5). Repair at global route was skipped in this
pass, and the tree's 5% derate on about 300 ps below the root gate costs each
path some 25 ps. Hold misses five scan links by up to 5.8 ps.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, equiv, macros, placement, size, parasitics, corners
     - pass
   * - structure
     - fail: the three lockup latches were not listed under ``[[allow]]``
       (now listed)
   * - crossings
     - fail: the shift-mode entry for the functional inputs matched no
       crossing, since scan enable deselects their flops' data inputs (entry
       removed)
   * - grid, lvs
     - fail: VSS below M8 is cut off from the M9 pins (2,000 pins and more);
       lvs reports the same open from the port VSS on M9
   * - electrical
     - fail: slew over 0.32 ns on 223 pins at SS, worst 0.497 ns at
       ``u_regs.w_data_q[3]/SI`` and 0.468 ns at a leaf gate clone's enable;
       no repair ran after the re-stitch and the gate clones
   * - slack
     - fail: setup at SS and hold at every corner, as above
   * - clocks
     - fail: clock slew over 60 ps at TT on 10 pins (worst 137 ps at
       ``u_framer.fetch_bank/CLK``), on the free-root leaf that the framer
       SRAMs were hung on, 52 um from them
   * - drc
     - fail: M6.W.2 (60 markers, M6 pads of 1.5 um in the grid's stacks under
       the 1.6 um M8 straps, limit 0.64 um) and V7.M7.EN.1 (7 markers)
   * - ir
     - fail: VDD drops 9.36% (limit 3%) at the west framer SRAM; VSS could not
       be analysed
   * - rtl
     - fail: 2,350 of 14,171 registers' next states differ from the RTL, in
       the engines' feedback delay lines, and 2,060 RTL registers have no
       partner; equiv (synthesis against layout) and gatesim (the bench on
       the final netlist, 24 items) pass. Not analysed yet.
   * - record
     - error: no row in ``runs/signoff.csv`` yet; a run with ``--record``
       followed
   * - routing, power, goals, gatesim, mutants, exceptions, sdc, constrained
     - pass (mutants 29 of 30 and 18 of 20; goals: input and output rate and
       latency)

The VSS grid fault lies in ``flow/pdn.tcl``: pdngen places the VSS M8 strap
first, and at an offset of 1.5 um it covered an M6 strap pair, so none of the
VSS stacks from M5 to M8 was built (77 VSS vias on M6 to M8 against 598 for
VDD). An offset of 2.3 um puts both M8 straps in the gap between M6 pairs; a
floorplan of the frozen outline then has 665 VSS stacks and only the usual
end-of-row stubs unconnected. That fix needs a new floorplan, so this
database keeps the fault.

The project's own scripts on this database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make design-shares``
     - 98.2% of flops behind a clock gate (13.1% behind a leaf gate), 10.8%
       SLVT, 63.7% of the core; fails the outline (die 0.673, the place-5
       margins)
   * - ``make scan-shift``
     - pass: eight chains, 14,651 flops, on ``6_final.v``
   * - ``make reset-sim``
     - pass: no control output unknown in six reset sequences, on
       ``6_final.v``
   * - ``make power``
     - pass: idle 1.537 mW against 82.722 mW at full load, 1.9% (TT, activity
       of 1,024 cycles each from a Verilator run of ``6_final.v``, every
       equalizer word matching the model); SRAMs 22.6 and 6.4 mW beside it
   * - ``make clock-report``
     - fails: skew within a domain 78.0 ps and at the ratio paths 38.9 ps
       (limits 80) pass, insertion 489.8 ps for clk_core and 479.3 ps for
       clk_half at SS (371.2 ps at TT) miss 350 and 420, and 102 drivers have
       no parasitics in the flow's SPEF
   * - the bad inputs of all five scripts
     - each fails as it must (``make design-shares-bad``, ``clock-report-bad``,
       ``reset-sim-bad``, ``scan-shift-bad``, ``power-bad``)

Two items were configuration faults: the lockup latches are now listed under
``[[allow]]``, and the shift-mode crossing entry for the functional inputs is
removed. A second whole run on the same database, with that configuration and
``--record`` (which wrote ``runs/signoff.csv``), ended::

   SIGNOFF OPEN rsmp (not signed off): 20 passed; open: rtl, grid, ir, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with structure and crossings passing and every failure on ``signoff/pending``. Not run: ``make signoff`` end to
end from a clean checkout; this database was built stage by stage.

After this run the grid's stacks from M5 to M8 were capped at seven cuts
(commit 124907b): a floorplan of the frozen outline then has M6 pads of 0.054
x 0.522 um, under the 0.64 um of M6.W.2, and keeps its 665 VSS stacks. The deck
has not judged it, and V7.M7.EN.1 was not looked into.

