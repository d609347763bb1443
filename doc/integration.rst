Integration of sopron-rsmp
==========================

``rsmp`` is handed to chip integration as a hard block of 142.02 x 213.03 um
with its views built from the routed database by ``make handoff``. The ports,
their budgets and the registers are given in the interface description, the
clocks and the floorplan in the specification.

Views
-----

``make handoff`` writes the views to ``build/handoff``, or to the folder given
as ``HANDOFF``, from the database that ``make signoff`` made. Release 1.2's
views come from the threshold-voltage swap's database (flow variant ``leak``,
run leak-1), and ``make signoff`` runs ``make handoff`` on it after ``make
power``, whose activity it copies. The clean-clone ``make signoff`` of
release 1.2 (run route-17) wrote the same views. Release 1.1's views came from the ECO's
database (flow variant ``carry``, runs eco-1 and route-16), release 1.0's from
run route-14. Each view is
written in an OpenROAD session of its own on one thread. The abstract, the
netlist and the two resolved constraint files are written side by side first,
and the three sessions of the timing views follow, since they read the
resolved functional constraints. Run handoff-2 took 7 min 17 s.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``rsmp.gds``
     - layout
     - the flow's GDS stage, filler cells included
   * - ``rsmp.lef``
     - abstract: outline, signal pins, supply pins, obstructions
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``rsmp.v``
     - netlist without tap, fill and decap cells
     - ``write_verilog``
   * - ``rsmp.spef``
     - parasitics of every routed net
     - the flow's extraction after the ECO stage
   * - ``rsmp_func.sdc``, ``rsmp_shift.sdc``
     - the constraints of each mode, port budgets referred to a register clock
       pin at the mean arrival of the clock
     - ``write_sdc`` after the mode's constraints are read at TT
   * - ``rsmp_model.sdc``
     - the functional constraints that the timing views are written from
     - ``rsmp_func.sdc`` without the divided clocks, port budgets, port
       environment and derates
   * - ``rsmp_SS_late.lib``, ``rsmp_TT_late.lib``, ``rsmp_FF_late.lib``
     - timing view for the max analysis (setup) at each corner
     - ``write_timing_model``, moved by the constraints' derates
   * - ``rsmp_SS_early.lib``, ``rsmp_TT_early.lib``, ``rsmp_FF_early.lib``
     - timing view for the min analysis (hold) at each corner
     - the late view with the earliest clock-to-output
   * - ``rsmp_pins.csv``
     - every signal pin with its edge, layer and position
     - ``scripts/pin_list.py`` from ``rsmp.lef``
   * - ``rsmp_full.saif``, ``rsmp_idle.saif``
     - activity of the full-load and the idle power window
     - ``scripts/power.py --saif-out`` (``make power``)

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 removes three registers from release 1.0's routed database and
changes nothing else that a parent places or routes against. The ECO's
``[frozen]`` check found no change in ports, pin shapes, pin order or
outline against route-14's database, so the abstract and the pin list keep
release 1.0's pins and the floorplan needs no change. The netlist and SPEF
lose ``u_ramp.product_carry[31:33]`` and gain three tie cells
(``eco_carry_tie_1`` to ``_3``). Scan chain 0 holds 1,838 flops instead of
1,841. Each scan flop inverts, so chain 0 now returns its pattern true where
release 1.0's returned it inverted, and the tester's shift length and
expected data for that chain change (``make scan-shift`` reads both from the
netlist). Every view is
written again from the ECO's database, and its comparison with the netlist
is in run eco-1. Timing at the ports moved by under 0.5 ps.

Each corner's views are written in a session that loads only that corner,
since with several corners loaded the fast view gets the slow delays. A parent
reads the late view as its max library and the early view as its min library
(``read_liberty -max`` and ``-min`` in OpenSTA).

Timing views
~~~~~~~~~~~~

The timing views describe the block in functional mode as one cell, ``rsmp``,
whose arcs are all referred to the ``clk_core`` pin. They are written from
``rsmp_model.sdc``, which declares ``clk_core`` alone and holds ``scan_mode``
and ``scan_en`` at 0. clk_half and clk_qtr are not declared there, so
``clk_core`` passes the three root gates and reaches every register. Every
run checks that all 14,750 register clock pins are on ``clk_core`` and that
each root gate passes it.

.. list-table::
   :header-rows: 1

   * - ports
     - arcs in both views
   * - ``clk_core``
     - earliest and latest insertion to the registers
   * - ``smp_data``, ``smp_valid``, ``div_sync``, ``tph_phase``,
       ``tph_valid``, AXI4-Lite inputs
     - setup and hold to the rising edge of ``clk_core``
   * - ``rst_n``, ``s_axi_aresetn``, ``scan_in``
     - setup (recovery) to the rising edge of ``clk_core``, no hold, since the
       constraints have none
   * - ``smp_ready``, ``eq_data``, ``eq_valid``, AXI4-Lite outputs
     - clock-to-output from the rising edge of ``clk_core``, over the load
   * - ``scan_out``
     - clock-to-output, the latest in both views, since the constraints set no
       hold requirement
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``s_axi_awaddr[1:0]``,
       ``s_axi_araddr[1:0]``, ``s_axi_bresp``, ``s_axi_rresp``
     - none, since they are the shift clock, held constant, unused or tied low

``write_timing_model`` in the installed OpenROAD sets every
``set_timing_derate`` aside while it writes, and gives an output arc only the
latest clock-to-output. ``scripts/handoff.tcl`` therefore writes the model
without derates and then moves each figure by what the same path search gives
with the functional constraints' derates (0.95 and 1.05, 0.90 and 1.10 on the
SRAMs). A check moves by the change in its port's slack, an output arc by the
change in the latest arrival (late view) or to the earliest arrival (early
view), and the clock tree by the derate itself, since it holds no SRAM. The
views thus carry the block's on-chip variation, and a parent that derates
globally sets a derate of 1.0 on the block's instance.

Each port is characterized with the input transition that the functional
constraints' driving cell (a ``BUFx2`` and 5 fF) gives at it, at ``clk_core``
58.6, 37.0 and 25.8 ps at SS, TT and FF, but without the driver's delay, which
the parent's own driver adds. Output arcs are tables over the load. Checks are
single figures, so a ``clk_core`` transition far from the one above moves every
arc with the delay of the block's pin buffer, by about 13 ps at SS between an
ideal edge and 58.6 ps.

The views' area is the cells' area (17,999 um2), not the outline's, so a
parent takes the block's area from the abstract.

Ports on the divided clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views time every port at every ``clk_core`` edge, but the block launches
and captures the ports of clk_half and clk_qtr only at the edges at which the
divider enables their root gates. Let k be the ``clk_core`` edge that samples
``div_sync`` high while ``rst_n`` is asserted. clk_half then rises at edges
k+2, k+4 and so on, and clk_qtr at edges k+4, k+8 and so on, the edges at which
the divider counter passes from 3 to 0. A parent that aligns
its own clk_half and clk_qtr with the same strobe times these ports at those
clocks. A parent that times them at ``clk_core`` sets the multicycle paths
below.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - launched or captured at edge
     - multicycle at ``clk_core``, setup and hold
   * - ``tph_phase``, ``tph_valid``
     - clk_qtr
     - k+4, k+8, ...
     - 4 and 3, ``-end``
   * - ``eq_data``, ``eq_valid``
     - clk_qtr
     - k+4, k+8, ...
     - 4 and 3, ``-start``
   * - AXI4-Lite inputs (``s_axi_aw*``, ``s_axi_w*``, ``s_axi_ar*``,
       ``s_axi_bready``, ``s_axi_rready``)
     - clk_half
     - k+2, k+4, ...
     - 2 and 1, ``-end``
   * - AXI4-Lite outputs (``s_axi_awready``, ``s_axi_wready``, ``s_axi_b*``,
       ``s_axi_arready``, ``s_axi_r*``)
     - clk_half
     - k+2, k+4, ...
     - 2 and 1, ``-start``

The same statement opens ``rsmp_func.sdc`` and ``rsmp_model.sdc``, with the
port lists read from the constraints.

Budgets that ignore clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n``, ``s_axi_aresetn``, ``scan_in`` and ``scan_out`` have only a max
delay that ignores clock latency in the functional constraints. A Liberty arc
holds the clock insertion inside it, so in the views these ports are ordinary
checks and clock-to-output arcs against ``clk_core``. Timed under the block's
max delays, the views differ from the netlist by about the insertion (table
below), so these four budgets rest on ``rsmp.v``, ``rsmp.spef`` and
``rsmp_func.sdc``.

Comparison with the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` times every signal port at each corner twice. The
netlist is timed with its parasitics and the resolved functional
constraints, derates included. The views are timed in a wrapper of the
block's ports with the same port environment, the late view for setup and the
early view for hold. Every port delay is 0 at the ``clk_core`` port. The
comparison fails on a port that has a path on one side only, on a missing or
unfinished log and on a line it cannot read, and the target shows that it
fails on views without the arcs of ``smp_data[3]``. Run leak-1, on release
1.2's database, gave these largest differences over the bits of each port
(view minus netlist, ps, positive where the view is optimistic):

.. list-table::
   :header-rows: 1

   * - ports
     - setup, SS / TT / FF
     - hold, SS / TT / FF
   * - ``smp_data``
     - +3.3 / +2.0 / +1.4
     - +3.4 / +2.4 / +1.7
   * - ``smp_valid``
     - +0.1 / -1.5 / -1.6
     - +10.5 / +8.1 / +6.4
   * - ``smp_ready``
     - +2.7 / +1.9 / +1.5
     - +2.4 / +1.4 / +0.8
   * - ``div_sync``
     - +3.3 / +2.1 / +1.3
     - +4.4 / +2.8 / +1.9
   * - ``tph_phase``, ``tph_valid``
     - +3.0 / +1.9 / +1.3
     - +6.1 / +4.4 / +3.2
   * - ``eq_data``, ``eq_valid``
     - +5.1 / +3.8 / +4.0
     - +2.8 / +1.7 / -1.9
   * - AXI4-Lite inputs
     - +3.2 / +2.0 / +1.4
     - +2.7 / +1.7 / +1.2
   * - AXI4-Lite outputs
     - +2.7 / +1.9 / +1.5
     - +3.1 / +1.8 / +1.0
   * - ``rst_n``
     - +279.6 / +211.3 / +180.1
     -
   * - ``s_axi_aresetn``
     - +286.0 / +217.7 / +182.9
     -
   * - ``scan_in``
     - +290.1 / +224.1 / +188.7
     -
   * - ``scan_out``
     - -318.7 / -243.9 / -202.9
     -

The largest difference at a port timed with its clock latency is +10.5 ps, at
hold of ``smp_valid`` at SS. That port has the longest net of the block (11.1
fF), which the view gives the parent's driver as a lumped load. Every other
such port is within 6.1 ps (hold of ``tph_valid`` at SS), mostly with the view
slightly optimistic. A parent therefore keeps at least 11 ps of hold margin at
``smp_valid`` and 7 ps at the other ports, or closes them on the netlist and
its parasitics. Release 1.1's views (runs eco-1 and route-16) and release
1.0's (runs handoff-2 and route-14) differed by at most 10.4 ps at
``smp_valid`` and 5.2 ps elsewhere; after the swap the differences are up to
0.9 ps wider. The views were not read in a parent
design other than the wrapper.

Abstract
~~~~~~~~

Signal pins are on M4 at the west and east edges and on M5 at the north and
south edges. ``VDD`` and ``VSS`` are seven M9 straps each, 1.6 um wide at a
pitch of 21.6 um, running the full core height. The block routes signals on
M2 to M7 and its grid uses M1 to M9, so the abstract obstructs every layer
from M1 to M9 over the whole die. A parent joins its supply to the M9 straps
and routes no signal across the block.

SRAM macros
-----------

The eight SRAMs are the kit's ``fakeram_32x46`` and ``fakeram7_64x28``, which
have a LEF view, a typical-only Liberty view and no layout. ``rsmp.gds``
therefore references the two macro cells without drawing them, and a parent
merges their layout where one exists. Timing that passes through a macro rests
on its typical view with twice the derate of the cells, so it is an estimate.

Clocks, resets and test
-----------------------

The parent drives ``clk_core`` at 1.0 GHz. clk_half and clk_qtr are divided
on the block by a two-bit counter without reset, which enables the root gates
of the divided clocks, and every slice of the resampler must divide in the
same phase. The ``div_sync`` strobe of the reset sequence sets that phase:

1. Assert ``rst_n`` and ``s_axi_aresetn``. Both assert asynchronously. At
   power-up both must be asserted, because the staged registers and the apply
   bit have no other reset and the first window after ``rst_n`` is released
   applies them. Later, ``rst_n`` alone may be asserted, which keeps the
   staged registers.
2. At least four ``clk_core`` cycles later, pulse ``div_sync`` high for one
   ``clk_core`` cycle, at the same edge for every slice. It clears the counter
   at the next edge.
3. At least four ``clk_core`` cycles after the strobe, and no sooner than the
   minimum lengths below, release the resets. Each is released through the
   block's own synchronizers on its domain's clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 8 clk_qtr edges
   * - ``s_axi_aresetn``
     - 4 clk_qtr edges

A later strobe must come a multiple of four ``clk_core`` cycles after the
first, or clk_half and clk_qtr move against the neighbouring slices.
``s_axi_aresetn`` released before the first strobe leaves the AXI4-Lite
outputs unknown until the strobe in a four-state simulation. The interface
description gives what each reset clears and the first window after it.

In shift mode the tester holds ``scan_mode`` and ``scan_en`` high, holds
``rst_n`` and ``s_axi_aresetn`` high, and clocks the eight chains on
``scan_clk`` from ``scan_in`` to ``scan_out`` (a period of 10 ns and budgets of
3 ns in the shift constraints). ``scan_mode`` selects ``scan_clk`` at the root
mux and bypasses the reset synchronizers, and ``scan_en`` opens every clock
gate, so a chain sees every flop of its part of the block. Each chain holds
about 1,840 flops, and a lockup latch sits where a chain moves to another
clock tree. ``scan_mode`` and ``scan_en`` are static for a whole mode and have
no timing of their own. The chains are checked by shifting a pattern through
the routed netlist (``make scan-shift``); no capture patterns have been
generated for the block.

Supply
------

``VDD`` and ``VSS`` are the seven M9 straps of each net in the abstract. The
parent connects its M9 or a layer above to all fourteen. The block's static
IR drop, as the sign-off run computes it on the block alone, is 2.39% of the
supply (16.7 mV, run route-12) against the limit of 3%. Drop in the parent's
grid adds to it.

What the parent closes
----------------------

- The SRAMs are the kit's placeholder macros: typical-only timing, no layout
  in ``rsmp.gds`` and no power of their own in the views beyond the
  specification's 1.2 mW each. The real macros' views replace them, and the
  paths and hold through them are closed again.
- Hold at ``smp_valid`` is up to 10.5 ps optimistic in the timing views, and
  every other port up to 6.1 ps. The block keeps at least 5 ps of hold at
  every endpoint, so a parent keeps its own margin at the ports or closes
  them on ``rsmp.v`` and ``rsmp.spef``.
- ``rst_n``, ``s_axi_aresetn``, ``scan_in`` and ``scan_out`` are budgeted by
  max delays that ignore clock latency, which the timing views cannot carry,
  so the parent times them on the netlist.
- The divided-clock ports are timed at the ``clk_core`` edges that the
  divider enables, with the multicycle paths above, or at the parent's own
  divided clocks aligned by the same ``div_sync``.
- The activity behind the power figures is one workload at ratio 4/3 with
  zero delay; ratios 2/3 and 1, AXI4-Lite traffic and glitch power are not in
  it.

Pin order
---------

The signal pins lie on the block's edges in the order below, which is read from
the routed abstract (``rsmp.lef`` of run handoff-1, on route-12's database).
``scripts/pin_list.py`` lists every pin of the abstract with its edge, layer
and position in ``rsmp_pins.csv`` and fails if a port of the netlist has no
pin or a pin has no shape. A position is the middle of the pin's side on the
block boundary, in um from the block's south-west corner. Every pin is 0.024 um
wide and reaches 0.192 um into the block.

Pins run from south to north on the west and east edges and from west to east
on the south and north edges, the least significant bit first.

West edge (distributor), M4 at a pitch of 0.384 um:

.. list-table::
   :header-rows: 1

   * - pins
     - carries
     - first pin, um
     - last pin, um
   * - ``smp_data[0:9]``
     - sample 0, I
     - 0, 98.460
     - 0, 101.916
   * - ``smp_data[10:19]``
     - sample 0, Q
     - 0, 102.300
     - 0, 105.756
   * - ``smp_valid``
     -
     - 0, 106.140
     -
   * - ``clk_core``
     -
     - 0, 106.524
     -
   * - ``smp_ready``
     -
     - 0, 106.908
     -
   * - ``smp_data[20:29]``
     - sample 1, I
     - 0, 107.292
     - 0, 110.748
   * - ``smp_data[30:39]``
     - sample 1, Q
     - 0, 111.132
     - 0, 114.588

East edge (equalizer and timing-phase return), M4 at a pitch of 0.384 um.
Sample k of ``eq_data`` takes bits 20k to 20k+9 (I) and 20k+10 to 20k+19 (Q).

.. list-table::
   :header-rows: 1

   * - pins
     - carries
     - first pin, um
     - last pin, um
   * - ``eq_data[0:9]``
     - sample 0, I
     - 142.020, 72.540
     - 142.020, 75.996
   * - ``eq_data[10:19]``
     - sample 0, Q
     - 142.020, 76.380
     - 142.020, 79.836
   * - ``eq_data[20:29]``
     - sample 1, I
     - 142.020, 80.220
     - 142.020, 83.676
   * - ``eq_data[30:39]``
     - sample 1, Q
     - 142.020, 84.060
     - 142.020, 87.516
   * - ``eq_data[40:49]``
     - sample 2, I
     - 142.020, 87.900
     - 142.020, 91.356
   * - ``eq_data[50:59]``
     - sample 2, Q
     - 142.020, 91.740
     - 142.020, 95.196
   * - ``eq_data[60:69]``
     - sample 3, I
     - 142.020, 95.580
     - 142.020, 99.036
   * - ``eq_data[70:79]``
     - sample 3, Q
     - 142.020, 99.420
     - 142.020, 102.876
   * - ``eq_data[80:89]``
     - sample 4, I
     - 142.020, 103.260
     - 142.020, 106.716
   * - ``eq_data[90:99]``
     - sample 4, Q
     - 142.020, 107.100
     - 142.020, 110.556
   * - ``eq_data[100:109]``
     - sample 5, I
     - 142.020, 110.940
     - 142.020, 114.396
   * - ``eq_data[110:119]``
     - sample 5, Q
     - 142.020, 114.780
     - 142.020, 118.236
   * - ``eq_data[120:129]``
     - sample 6, I
     - 142.020, 118.620
     - 142.020, 122.076
   * - ``eq_data[130:139]``
     - sample 6, Q
     - 142.020, 122.460
     - 142.020, 125.916
   * - ``eq_data[140:149]``
     - sample 7, I
     - 142.020, 126.300
     - 142.020, 129.756
   * - ``eq_data[150:159]``
     - sample 7, Q
     - 142.020, 130.140
     - 142.020, 133.596
   * - ``eq_valid``
     -
     - 142.020, 133.980
     -
   * - ``tph_valid``
     - from the clock recovery
     - 142.020, 134.364
     -
   * - ``tph_phase[0:15]``
     - phase correction, from the clock recovery
     - 142.020, 134.748
     - 142.020, 140.508

South edge (AXI4-Lite), M5 at a pitch of 0.48 um, every pin at y = 0:

.. list-table::
   :header-rows: 1

   * - pins, west to east
     - first pin, x um
     - last pin, x um
   * - ``s_axi_aresetn``
     - 47.532
     -
   * - ``s_axi_awaddr[0:7]``, ``s_axi_awvalid``, ``s_axi_awready``
     - 48.012
     - 52.332
   * - ``s_axi_wdata[0:31]``, ``s_axi_wstrb[0:3]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - 52.812
     - 70.572
   * - ``s_axi_bresp[0:1]``, ``s_axi_bvalid``, ``s_axi_bready``
     - 71.052
     - 72.492
   * - ``s_axi_araddr[0:7]``, ``s_axi_arvalid``, ``s_axi_arready``
     - 72.972
     - 77.292
   * - ``s_axi_rdata[0:31]``, ``s_axi_rresp[0:1]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - 77.772
     - 94.572

North edge (reset, divider sync and test), M5 at a pitch of 0.96 um, every pin
at y = 213.030:

.. list-table::
   :header-rows: 1

   * - pins, west to east
     - first pin, x um
     - last pin, x um
   * - ``scan_in[0:7]``
     - 61.452
     - 68.172
   * - ``rst_n``, ``div_sync``, ``scan_clk``, ``scan_mode``, ``scan_en``
     - 69.132
     - 72.972
   * - ``scan_out[0:7]``
     - 73.932
     - 80.652

The distributor places its pins on the edge that faces the block in the same
order from south to north: ``smp_data[0]`` to ``smp_data[19]``, ``smp_valid``,
``clk_core``, ``smp_ready``, then ``smp_data[20]`` to ``smp_data[39]``. The
equalizer keeps ``eq_data[0]`` to ``eq_data[159]`` and then ``eq_valid`` from
south to north on its facing edge. The timing-phase return from the clock
recovery arrives north of ``eq_valid``, with ``tph_valid`` southmost and
``tph_phase[0]`` to ``tph_phase[15]`` above it, and passes north of the
equalizer's bus. With these orders every wire runs straight across the channel
to its pin and no two buses cross. A neighbour that puts its pins at the
heights given above needs no jog at all.

Power and activity
------------------

The block's power is given for two windows of one gate-level simulation of the
routed netlist (run leak-1, release 1.2; the method is recorded in run
power-2, on route-12's database). ``make power`` simulates
the final netlist with zero delay in Verilator, in a harness that plays the
distributor, the equalizer and the clock recovery with the testbench case
``workload`` and writes no register. Each window's activity is the difference
of two cumulative SAIF dumps of that run, and OpenROAD annotates it on the
routed database with its parasitics.

.. list-table::
   :header-rows: 1

   * - window
     - full load
     - idle
   * - time from power-up, ns
     - 442 to 1,466
     - 2,185 to 3,209
   * - ratio
     - 4/3, the reset value of RATIO
     - 4/3, pipeline drained
   * - samples in
     - ``smp_valid`` high throughout, ``smp_ready`` high for 768 ns (24
       cycles of every 32)
     - ``smp_valid`` low, the window opening 600 cycles after the last
       sample, ``smp_ready`` high for 32 ns (the first cycle of each input
       window)
   * - equalizer out
     - ``eq_valid`` high for 768 ns (192 words)
     - ``eq_valid`` low
   * - timing-phase returns
     - ``tph_valid`` high in 7 clk_qtr cycles
     - none
   * - AXI4-Lite
     - no request
     - no request
   * - clocks, MHz
     - clk_core 1,000 with its root gate open, clk_half 500, clk_qtr 250
     - clk_core 1,000 with its root gate closed, clk_half 500, clk_qtr 250
   * - scan_clk
     - stopped
     - stopped

Toggle rates are counted per net and clk_core cycle, so a clock net toggling
at 1 GHz has a rate of 2.

.. list-table::
   :header-rows: 1

   * - activity
     - full load
     - idle
   * - pins annotated (448,337)
     - 100%
     - 100%
   * - mean toggle rate, flip-flop outputs (14,736)
     - 0.362
     - 0.0007
   * - mean toggle rate, all nets (133,473)
     - 0.310
     - 0.0011

Power is the total at TT (0.7 V, 25 C), with the leakage at SS (0.63 V,
100 C) beside it, in mW. The clock tree is every cell that drives only clock
nets (buffers, the scan mux, the root and leaf gates), the registers are the
flip-flops and the scan lockup latches, and the SRAMs are counted at the
specification's 1.2 mW each in both windows.

.. list-table::
   :header-rows: 1

   * - part
     - full load, TT
     - leakage at SS
     - idle, TT
     - leakage at SS
   * - clock tree
     - 10.475
     - 0.180
     - 0.754
     - 0.342
   * - registers
     - 27.413
     - 0.218
     - 0.457
     - 0.227
   * - combinational logic
     - 34.477
     - 0.717
     - 0.199
     - 1.083
   * - standard cells
     - 72.366
     - 1.115
     - 1.410
     - 1.653
   * - SRAMs, 8 at 1.2 mW
     - 9.600
     -
     - 9.600
     -
   * - block
     - 81.966
     -
     - 11.010
     -

Idle standard-cell power is 1.9% of full load at TT. Release 1.2's swap
between threshold-voltage twins took the standard cells' leakage at SS from
1.855 to 1.115 mW at full load and from 2.686 to 1.653 mW idle, and their
power at TT from 73.878 to 72.366 mW at full load and from 1.581 to
1.410 mW idle (release 1.1, runs power-2 and route-16). The clock tree's
cells kept their masters, so its leakage is unchanged. The SRAM figures are
estimates, since the kit's SRAM views are typical-only placeholders. Read
with its own activity, the SRAMs' Liberty gives 22.559 mW at full load and
6.411 mW idle, which this table does not use. Leakage depends on the state
that each cell holds, so it differs between the windows. At SS the idle
standard cells leak 1.653 mW, more than their whole idle power at TT, so a
parent that budgets parked slices at the hot corner takes the leakage column.

``make handoff`` copies the activity of the two windows to ``build/handoff`` as
``rsmp_full.saif`` and ``rsmp_idle.saif``. Their nets are those of ``rsmp.v``
under the instance path ``power_harness/power_harness/dut``, which is the
scope to give ``read_saif``, and each file names its window in its first line.
Read on ``rsmp.v`` in a separate session of run power-2, each file annotated
all 448,298 pins of route-12's netlist.
