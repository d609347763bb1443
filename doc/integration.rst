Integration of sopron-rsmp
==========================

``rsmp`` is handed to chip integration as a hard block of 142.02 x 213.03 um
with its views built from the routed database by ``make handoff``. The ports,
their budgets and the registers are given in the interface description, the
clocks and the floorplan in the specification.

Views
-----

``make handoff`` writes the views to ``build/handoff``, or to the folder given
as ``HANDOFF``, from the database that ``make signoff`` made. Release 1.4's
views come from the threshold-voltage swap's database (flow variant ``leak``,
run route-18), and ``make signoff`` runs ``make handoff`` on it after ``make
power``, whose activity it copies. Written in run route-18, every signal port
of the views is within -0.01 ps of the netlist, setup and hold, in both modes
at SS, TT and FF, never optimistic. The other figures of this section are from
release 1.2's database (run handoff-3) unless a run is named. Each view is written in an OpenROAD session of its own on one
thread, at most four side by side. The abstract, the netlist and the
resolved constraints of both modes come first. Six sessions then
characterize the netlist, one for each mode and corner, and six short
sessions of the block's wrapper write the timing views. Run handoff-3 took
11 min 57 s.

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
   * - ``rsmp_model.sdc``, ``rsmp_shift_model.sdc``
     - the constraints that the timing views of each mode are written from
     - ``rsmp_func.sdc`` without the divided clocks, or ``rsmp_shift.sdc``
       with ``scan_en`` free, both without port budgets, port environment
       and derates and with the latency-free budgets timed as a parent
       times them
   * - ``rsmp_SS_late.lib``, ``rsmp_TT_late.lib``, ``rsmp_FF_late.lib``
     - functional timing view for the max analysis (setup) at each corner
     - the arcs of ``write_timing_model`` with the netlist's latest
       arrivals
   * - ``rsmp_SS_early.lib``, ``rsmp_TT_early.lib``, ``rsmp_FF_early.lib``
     - functional timing view for the min analysis (hold) at each corner
     - the same checks with the netlist's earliest clock-to-output
   * - ``rsmp_shift_SS_late.lib``, ``rsmp_shift_SS_early.lib`` and the
       same at TT and FF
     - shift-mode timing views for the max and the min analysis
     - as the functional views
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

The timing views describe the block as one cell, ``rsmp``, with one pair of
views for each mode at each corner. The functional views
(``rsmp_<corner>_late.lib`` and ``rsmp_<corner>_early.lib``) refer every arc
to the ``clk_core`` pin. They are written from ``rsmp_model.sdc``, which
declares ``clk_core`` alone and holds ``scan_mode`` and ``scan_en`` at 0.
clk_half and clk_qtr are not declared there, so ``clk_core`` passes the three
root gates and reaches every register. The shift views
(``rsmp_shift_<corner>_late.lib`` and ``rsmp_shift_<corner>_early.lib``) refer
every arc to ``scan_clk`` and are written from ``rsmp_shift_model.sdc``. Every
run checks that every register clock pin but those of spare registers, which
are tied, is on the mode's clock (14,747 pins on release 1.2's database), and
in functional mode that each root gate passes ``clk_core``.

.. list-table::
   :header-rows: 1

   * - ports
     - functional views
     - shift views
   * - ``clk_core``
     - earliest and latest insertion to the registers
     - none
   * - ``scan_clk``
     - none
     - earliest and latest insertion to the registers
   * - ``smp_data``, ``smp_valid``, ``div_sync``, ``tph_phase``,
       ``tph_valid``, AXI4-Lite inputs
     - setup and hold to the rising edge of ``clk_core``
     - none
   * - ``rst_n``, ``s_axi_aresetn``
     - recovery and removal to the rising edge of ``clk_core``
     - none, held at 1
   * - ``scan_in``
     - setup and hold to the rising edge of ``clk_core``
     - setup and hold to the rising edge of ``scan_clk``
   * - ``scan_en``
     - none, held at 0
     - setup and hold to the rising edge of ``scan_clk``
   * - ``smp_ready``, ``eq_data``, ``eq_valid``, AXI4-Lite outputs
     - clock-to-output from the rising edge of ``clk_core``, over the load
     - none
   * - ``scan_out``
     - clock-to-output from the rising edge of ``clk_core``, over the load
     - clock-to-output from the rising edge of ``scan_clk``, over the load
   * - ``scan_mode``, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``,
       ``s_axi_bresp``, ``s_axi_rresp``
     - none, since they are held constant, unused or tied low
     - none

Each view is characterized on the routed netlist with its extracted
parasitics in the port environment of the mode's constraints: a
``BUFx2_ASAP7_75t_R`` drives every input through the block's own net behind
the pin, every port carries 5 fF, and the constraints' derates apply (0.95 and
1.05, 0.90 and 1.10 on the SRAMs). ``write_timing_model`` gives only the arcs,
that is which port has which check or clock-to-output. Every figure in them is
replaced, because the writer sets the derates aside, counts the constraints'
driving cells into every check and gives an output only its latest
clock-to-output.

A check holds the netlist's margin at the worst register of each port edge,
the data arrival less the clock arrival plus the library check (the reverse
for hold and removal), both counted from the ports. From it the arrivals that
the constraints' driving cell gives at the block's pins are taken out, as a
parent's timer computes them with the pin capacitance of the view and the
constraints' 5 fF as one lumped load and the global derates on the driver. A clock-to-output is the
netlist's arrival at the port less that arrival at the clock pin, the latest
in the late view and the earliest in the early view. Its table runs over the
parent's load at 0, 5, 15 and 45 fF, and each entry is characterized with that
load at the port, so the resistance of the block's net to the pin is included.
Output pins carry no capacitance of their own, and input pins carry that of the
block's net behind the pin (up to 18.6 fF at ``rst_n``, and 11.1 fF at
``smp_valid``). The views hold the block's on-chip variation, so a parent that
derates globally sets 1.0 on the block's instance (``set_timing_derate
-cell_delay -early 1.0`` and ``-late 1.0``) and keeps its own derates on its
drivers.

Every check and clock-to-output carries a margin of 0.01 ps, so that the
rounding of the figures in the views and in the comparison cannot show an arc
that equals the netlist's as optimistic. There is no other margin.

A parent that drives and loads the ports as the constraints do then sees the
netlist's slack at every check and output (table below). With other drivers or
loads the figures move, mostly because the insertion of the block's clock tree
follows the transition at the clock pin, and the checks are single figures and
the clock-to-output tables have no axis for that transition. Run handoff-3
timed the netlist and the functional views at SS in two other environments.
With a ``BUFx12f_ASAP7_75t_R`` at every input, no load at the inputs and 20 fF
at every output, the views were from 10.8 ps pessimistic (setup at the
outputs) to 8.7 ps optimistic (hold at the outputs). With the ``BUFx2`` fed by
an 80 ps transition, 10 fF at every input and 2 fF at every output, they were
from 18.9 ps pessimistic (hold at the outputs) to 20.8 ps optimistic (setup at
the outputs). A parent whose clock pin sees another transition than the
constraints' driver gives (58.6, 37.0 and 25.8 ps at ``clk_core`` at SS, TT and
FF) closes the ports on the netlist and its parasitics, or keeps that margin.

The views' area is the cells' area (17,999 um2), not the outline's, so a
parent takes the block's area from the abstract.

Ports on the divided clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional views time every port at every ``clk_core`` edge, but the block
launches and captures the ports of clk_half and clk_qtr only at the edges at
which the divider enables their root gates. Let k be the ``clk_core`` edge
that samples ``div_sync`` high while ``rst_n`` is asserted. clk_half then
rises at edges k+2, k+4 and so on, and clk_qtr at edges k+4, k+8 and so on,
the edges at which the divider counter passes from 3 to 0. A parent that
aligns its own clk_half and clk_qtr with the same strobe times these ports at
those clocks. A parent that times them at ``clk_core`` sets the multicycle
paths below.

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
port lists read from the constraints. The release of ``rst_n`` is also checked
at the clk_qtr reset synchronizer, and that of ``s_axi_aresetn`` at the
clk_half synchronizer. Their recovery and removal checks in the views are at
the nearest ``clk_core`` edge, which is as tight as the divided clock's, so
they need no multicycle path.

Budgets that ignore clock latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional constraints budget ``rst_n`` and ``s_axi_aresetn`` by max
delays that ignore clock latency (1,000 and 2,000 ps, without removal), and
``scan_in`` and ``scan_out`` by 10,000 ps. The shift constraints budget every
functional port the same way. A Liberty arc holds the clock insertion, so no
view can carry such a budget. The views hold instead what a parent times at
these ports with the block's clock latency: recovery and removal at ``rst_n``
and ``s_axi_aresetn``, and setup, hold and clock-to-output at the scan ports,
against ``clk_core`` in functional mode and against ``scan_clk`` in shift
mode. A parent that keeps the latency-free budgets checks them on ``rsmp.v``,
``rsmp.spef`` and ``rsmp_func.sdc`` or ``rsmp_shift.sdc``.

In shift mode the tester holds the functional inputs still and ignores the
functional outputs, so ``rsmp_shift_model.sdc`` declares them false paths and
the shift views give them no arc. ``scan_en`` is left free there, since
OpenSTA passes no rising edge through a clock gate whose test enable is held
at 1, which would leave every gated register, and the scan ports' checks,
unclocked. Free, ``scan_en`` gets setup and hold to ``scan_clk`` at the scan
enables of the flops and the test enables of the clock gates, which time its
change between shift and capture.

Comparison with the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` times every signal port in each mode at each corner
twice. The netlist is timed with its parasitics and the mode's resolved
constraints (``rsmp_func.sdc`` with clk_half and clk_qtr as generated clocks,
or ``rsmp_shift.sdc``), derates and port environment included, and with the
latency-free budgets replaced as the model constraints replace them. The views
are timed in a wrapper of the block's ports with the same port environment and
the global derates, 1.0 on the block's instance, the late view for setup and
the early view for hold. Every port delay is 0 at the mode's clock port. View
minus netlist, each side taking the worst slack over the edges of a port bit,
must be at most 0 and at least -10 ps at every port bit, corner and check. The
comparison also fails on a port that has a path on one side only, on a mode
and corner without a compared port, on a missing or unfinished log and on a
line it cannot read. The target shows it failing on
copies of the functional SS views without the arcs of ``smp_data[3]``, with the
hold check of ``smp_valid`` 3 ps lower and the setup check of ``tph_valid`` at
5 ns, compared without the other logs.

Run handoff-3, on release 1.2's database, gave the differences below (view
minus netlist, ps, positive where the view is optimistic), against those of
run leak-1, whose views were written without the driving cells and the port
nets' resistance and compared with the latency-free budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - leak-1, setup, SS / TT / FF
     - leak-1, hold
     - handoff-3, setup
     - handoff-3, hold
   * - ``smp_data``
     - +3.3 / +2.0 / +1.4
     - +3.4 / +2.4 / +1.7
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``smp_valid``
     - +0.1 / -1.5 / -1.6
     - +10.5 / +8.1 / +6.4
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``smp_ready``
     - +2.7 / +1.9 / +1.5
     - +2.4 / +1.4 / +0.8
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``div_sync``
     - +3.3 / +2.1 / +1.3
     - +4.4 / +2.8 / +1.9
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``tph_phase``, ``tph_valid``
     - +3.0 / +1.9 / +1.3
     - +6.1 / +4.4 / +3.2
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``eq_data``, ``eq_valid``
     - +5.1 / +3.8 / +4.0
     - +2.8 / +1.7 / -1.9
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - AXI4-Lite inputs
     - +3.2 / +2.0 / +1.4
     - +2.7 / +1.7 / +1.2
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - AXI4-Lite outputs
     - +2.7 / +1.9 / +1.5
     - +3.1 / +1.8 / +1.0
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``rst_n``
     - +279.6 / +211.3 / +180.1
     - none
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``s_axi_aresetn``
     - +286.0 / +217.7 / +182.9
     - none
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``scan_in``
     - +290.1 / +224.1 / +188.7
     - none
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``scan_out``
     - -318.7 / -243.9 / -202.9
     - none
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``scan_in``, shift
     - no view
     - no view
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``scan_out``, shift
     - no view
     - no view
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01
   * - ``scan_en``, shift
     - no view
     - no view
     - -0.01 / -0.01 / -0.01
     - -0.01 / -0.01 / -0.01

Run leak-1's differences had four causes. The wrapper did not derate the
parent's drivers, which the netlist analysis does, so every check was 1 to
3 ps optimistic at SS. The writer's ideal ramp at each pin, with the net
behind it lumped on the parent's driver, counted the delay of the block's
port net twice and degraded its slew: at ``smp_valid`` the data reached the
port buffer 4.7 ps later than in the netlist, with a transition of 146 ps
instead of 113 ps, and the buffer took 4.3 ps longer, so hold was 10.5 ps
optimistic at SS. The writer's output tables added only the driver's lumped
delay for the load and left out the port net's resistance, so the wire to
``eq_data[64]`` took 7.8 ps in the view and 15.2 ps in the netlist with 5 fF,
and setup was 5.1 ps optimistic. The latency-free budgets left the insertion
out of the netlist side, about 280 ps. The views were not read in a parent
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

1. Assert ``rst_n`` and ``s_axi_aresetn``, at any time. Each domain enters
   reset at the third edge of its own clock after the assertion, and its ready
   and valid outputs fall right after the second, so a neighbour that keeps
   running samples them as timed outputs. At power-up both must be asserted,
   because the staged registers and the apply bit have no other reset and the
   first window after ``rst_n`` is released applies them. Later, ``rst_n``
   alone may be asserted while the distributor and the equalizer keep running.
   It keeps the staged registers, and a pending apply unless a window takes it
   before the reset acts, so software applies its set again unless
   CONTROL.apply still reads 1.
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
At power-up the ready and valid outputs are unknown until the second edge of
their clock in reset: ``smp_ready`` for two ``clk_core`` cycles, ``eq_valid``
and the AXI4-Lite outputs until two edges of clk_qtr and clk_half after the
first strobe, since the divided clocks do not run before it, and a neighbour
must not act on them before then. The interface
description gives what each reset clears and the first window after it.

The slices that share a line in turns get one ``rst_n`` and one reset
sequence, and software writes each slice's set (the line's stride and slope,
the slice's position) and apply after ``s_axi_aresetn`` is released and while
``rst_n`` is still asserted. The slots of the line's slices then coincide, and
the line starts at one phase. The clock recovery drives one
``tph_phase`` and ``tph_valid`` to all slices of the line.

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
- The timing views give the netlist's slack where the parent drives and
  loads the ports as the constraints do. Another transition at ``clk_core``
  or ``scan_clk`` moves the insertion that every arc holds (Timing views),
  so such a parent closes the ports on ``rsmp.v`` and ``rsmp.spef`` or keeps
  the margin given there.
- The latency-free budgets (resets and scan ports in functional mode,
  functional ports in shift mode) have no Liberty form. The views hold the
  latency-timed checks instead, and a parent that keeps the budgets checks
  them on the netlist.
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

In release 1.4 (run route-18) the block takes 1.560 mW idle against
70.711 mW at full load at TT (2.2%), and its standard cells leak 1.508 mW
idle and 1.017 mW at full load at SS. The tables above and the rest of this
paragraph are release 1.2's. Idle standard-cell power is 1.9% of full load at
TT. Release 1.2's swap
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

Spare cells
-----------

The block handed over holds no spare cells. Release 1.3, not signed off,
placed groups of spare cells for metal-only fixes in the fill of release 1.2's
routed database (run spare-3). Its stage, checks, trial and spare list
(``doc/rsmp_spares.csv``) run at commit af733b4, and the specification's
section on ECO readiness describes them.
