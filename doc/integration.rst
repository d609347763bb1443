Integration of sopron-rsmp
==========================

``rsmp`` is handed to chip integration as a hard block of 142.02 x 213.03 um
with its views built from the routed database by ``make handoff``. The ports,
their budgets and the registers are given in the interface description, the
clocks and the floorplan in the specification.

Views
-----

``make handoff`` writes the views to ``build/handoff`` from the database that
``make signoff`` routed. Each view is written in an OpenROAD session of its
own on one thread, and the sessions run side by side in about two minutes.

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
   * - ``rsmp_SS.lib``, ``rsmp_TT.lib``, ``rsmp_FF.lib``
     - timing model in functional mode at each corner
     - ``write_timing_model``, one session for each corner

Each corner's timing model is written in a session that loads only that
corner, since with several corners loaded the fast view gets the slow delays.

Timing model
~~~~~~~~~~~~

The timing model holds the arcs that are referred to ``clk_core``: the sample
input and ``smp_ready``, ``div_sync``, ``rst_n``, the scan ports, and the
clock tree's insertion from ``clk_core``. The ports that are timed on clk_half
(AXI4-Lite, ``s_axi_aresetn``) and on clk_qtr (``eq_*``, ``tph_*``) have no arc
in it, since ``write_timing_model`` wrote none to clk_half and clk_qtr, which
are generated on the block. Their
budgets stand in ``rsmp_func.sdc`` and in the interface description, and a
parent that needs their timing analyses the block from ``rsmp.v`` and
``rsmp.spef``.

The model's area is the cells' area (17,999 um2 in run handoff-1), not the
outline's, so a parent takes the block's area from the abstract.

``make handoff-compare`` times the ``clk_core`` ports from the netlist with its
parasitics and from the model in a wrapper, with every port delay referred
to the ``clk_core`` port and no derate, at each corner. Run handoff-1, on
route-12's database, gave these differences (model minus netlist, ps):

.. list-table::
   :header-rows: 1

   * - port
     - setup, SS / TT / FF
     - hold, SS / TT / FF
   * - ``smp_data``
     - +1.1 / +0.7 / +0.0
     - -3.2 / -3.2 / -2.4
   * - ``smp_valid``
     - -30.1 / -18.2 / -10.5
     - +22.8 / +14.6 / +10.5
   * - ``div_sync``
     - +1.6 / +0.4 / +0.1
     - -2.1 / -0.8 / +0.2
   * - ``smp_ready``
     - -0.7 / -0.8 / -0.7
     - +64.8 / +47.8 / +35.9

The model carries no on-chip-variation derate, so the parent applies its own.
Its output arc has one delay, the latest clock-to-output, so hold at
``smp_ready`` is up to 65 ps optimistic at SS. Hold at ``smp_valid`` is up to
23 ps optimistic. A parent closes hold at these two ports on the netlist and
its parasitics.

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
on the block and aligned with the neighbouring slices by the ``div_sync``
strobe of the reset sequence, which the interface description gives with
``rst_n`` and ``s_axi_aresetn``. Both resets assert asynchronously and are
released through the block's own synchronizers.

In shift mode the tester holds ``scan_mode`` and ``scan_en`` high and clocks
the eight chains on ``scan_clk`` (a period of 10 ns in the shift constraints)
from ``scan_in`` to ``scan_out``. ``scan_mode`` and ``scan_en`` are static for
a whole mode and have no timing of their own.
