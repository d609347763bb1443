route-7: make signoff on the resized outline
============================================

A clean clone of commit 67134e9 ran ``make signoff NUM_CORES=12`` once, from
synthesis to GDS, the whole sign-off run in both modes and the project's own
scripts. It is the first routed run of the outline sized again after the
split-table change (die 142.02 x 213.03 um), with the synthesis changes of
synth-2 and the clock path of cts-8, the early clock of the bypass selects
included. A CI run and two other flow runs shared the machine for part of it.

.. image:: route-7.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 5 min 16 s
     - 114,892 cells (sign-off's count), 15,313 um2
   * - floorplan
     - 4 min 19 s
     -
   * - placement
     - 19 min
     - -8.1 ps after the placement repair (inverse length-8 multiplier sum)
   * - clock tree
     - 44 min 40 s
     - -34.8 ps after repair, 99 endpoints under the 25 ps margin; 10,519 hold
       buffers
   * - global routing
     - 6 min 32 s
     - no overflow; M2 33.1%, M3 48.0%, M5 12.7% of their resources
   * - detailed routing
     - 24 min 27 s
     - 0 violations; 506 mm of wire, 1.17 million vias; peak 18.5 GB
   * - final report, GDS
     - 5 min 30 s
     - 132,982 cells, 64.1% of the core (sign-off's figure)

Sign-off
--------

In the clone the run ended::

   SIGNOFF FAIL rsmp (not signed off): 24 passed; failed: rtl, clocks, record; open: slack;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

The RTL comparison passed all of its own items, and failed only because the
pending row for it no longer covers anything::

   rtl  pending/registers  nothing fails under the pending row rsmp:rtl:registers: remove the row
        note: not a full proof: 3 of 47618 compare points rest on 20000 random cycles (u_ramp.product_carry[31], u_ramp.product_carry[32], u_ramp.product_carry[33])

``record`` failed because ``runs/signoff.csv`` still held route-4's outline
and areas. ``clocks`` failed on clock slew at TT in both modes::

   slew/func/TT  87.958 ps (at most 60), u_out_reorder.g_bank[1].address[1]$_DFFE_PP_/CLK; 13 of 14742 pins over

The five ``address`` registers of that bank hang on one ICGx1, which placement
had put 44 um away from them (at y = 64.3 um, the registers at 107 to 109 um).
Leaf gates that drive 16 registers or fewer had kept their placed position.
They now move to the centre of their registers and are sized again (route-9).

.. list-table::
   :header-rows: 1

   * - slack, ps
     - SS
     - TT
     - FF
   * - func setup
     - -46.9 (11 endpoints, -209.4 in all)
     - +195.8
     - +273.9
   * - func hold
     - +28.6
     - +15.4
     - +0.6
   * - shift setup
     - +4,638.7
     - +4,722.4
     - +4,770.6
   * - shift hold
     - +28.6
     - +15.4
     - +0.6

The worst setup path runs from
``u_ifft.g_stages_48.u_stage_8.g_shared.u_multiply.common_middle[7]`` to
``total_i[30]`` of the same multiplier, 880 ps of adders and carry logic at SS
with every cell already SLVT. The same endpoint was at -8.1 ps after the
placement repair. At the clock-tree stage the registers that start these paths
had 185 to 515 ps to spare on their own inputs, and the sums 360 to 710 ps
after them, so the flow now clocks such sums late (route-8). The hold minimum
at FF is an SRAM write-data pin of the output reorder (+0.6 ps).

IR drop was 16.7 mV (2.39%), DRC and LVS passed, and the port skew at SS was
32.9 ps on clk_core against 50.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - design shares
     - pass: 98.2% of 14,739 flops gated (13.5% behind leaf gates), 13.0% SLVT,
       die 142.02 x 213.03 um (2:3)
   * - clock report
     - fail: clk_core insertion 351.3 ps at SS against 350 (mean 314.8 ps, min
       281.4 ps); clk_half and clk_qtr 331.5 ps; skew 45.2 ps, ratio paths
       22.6 ps; clk_core 262.4 ps at TT
   * - reset simulation
     - pass: no control output unknown in six runs
   * - scan shift
     - fail in the run: no model for ICGx5 (and SDFHx2) in the simulation's
       cell file, so its check on a broken chain failed too. With the models
       added (commit ebdf7b8) the script passed on this netlist, 8 chains and
       14,727 flops, run from the main checkout.
   * - idle power
     - pass: 1.612 mW idle against 74.168 mW at full load (2.2%, TT)

The whole target took 163 minutes and ended
``make signoff: failed: signoff clock-report scan-shift scan-shift-bad``.

Against route-4 the clk_core mean insertion at SS fell from 353.1 to 314.8 ps
and the latest register from 385.5 to 351.3 ps, while the spread grew from 46
to 70 ps. Which register is the latest was not traced.
