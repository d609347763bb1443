eco-1: release 1.1, the ECO that removes the ramp's constant carry registers
=============================================================================

Release 1.0's RTL comparison left three compare points to random cycles,
``u_ramp.product_carry[31:33]``. These registers always load 0, which ABC
finds only after mapping, so the netlist kept three flops with a tied input
(run synth-3). Release 1.1 removes them from release 1.0's routed database
(run route-14, after its hold ECO) instead of running the flow again, so that
route-14's placement, clock tree and margins stay.

The run was made in the main checkout at commit 926eb9e, with its build
folder pointed at route-14's results. ``make carry-synth`` gave the new
netlist (run synth-4), ``make eco-carry NUM_CORES=12`` changed the database
in 14 minutes, and ``signoff run signoff/rsmp_carry.toml`` signed it off,
first with ``--record`` and then with ``--release``. The own scripts, their
bad inputs and ``make handoff`` and ``make handoff-compare`` ran on the ECO's
database. The ECO script of that run differs from the committed one in its
comments and line breaks only, and in a check that the stitch log can be read.

.. image:: eco-1.png

The change
----------

``flow/eco_carry.tcl`` reads the register names of release 1.0's synthesis
netlist and of the new one, and the registers of the database whose data
input is driven by a tie cell and that have no asynchronous set or reset. It
stops unless the registers that the new netlist drops are exactly those. The
first stages of the three reset synchronizers have a tied input too, and are
kept, since their reset clears them. The stage's report::

   eco_carry: 14739 registers and 49 clock gates in the released synthesis netlist, 14736 and 49 in the new one
   eco_carry: the new netlist drops 3 registers: u_ramp.product_carry[31]$_DFFE_PP_, u_ramp.product_carry[32]$_DFFE_PP_, u_ramp.product_carry[33]$_DFFE_PP_
   eco_carry: the database has 3 registers with a tied input: u_ramp.product_carry[31]$_DFFE_PP_, u_ramp.product_carry[32]$_DFFE_PP_, u_ramp.product_carry[33]$_DFFE_PP_
   eco_carry: guard passed: the 3 registers that the new netlist drops are the ones with a tied input
   eco_carry: 6 cells removed, 3 added, 1 scan inputs rewired, 7 nets rerouted

The three registers and the tie cells of their inputs were removed. Each
register's functional loads (4, 7 and 4 gate inputs in the cone of
``u_ramp.step[23:19]``) now read the 1 that its ``QN`` gave, from a
``TIEHIx1_ASAP7_75t_L`` placed at the register's origin. The three registers
were consecutive on scan chain 0, so ``u_ramp.phase[0][12]`` now takes its
scan input from the net that fed the first of them, and chain 0 has 1,838
flops instead of 1,841. Every other cell was held while the tie cells were
legalized (0.0 um of displacement), the seven nets whose pins changed lost
their wires, and the incremental global route and detailed routing restored
them (52, 4, 1 and then 0 violations, 5 minutes). The fill went back into the
freed sites, and the flow's final report and GDS stages ran on the result
(flow variant ``carry``).

The area of the change, 12 um square, before (the three registers in green)
and after (the three tie cells in green), with the four nets that gained or
lost a functional or scan pin in yellow (``make carry-pictures``; fill and
tap cells hidden):

.. image:: eco-1-before.png

.. image:: eco-1-after.png

The guard was seen to fail on a bad input (``make eco-carry-bad``): with one
register of the new netlist renamed (``tests/cases/carry_bad``), it stopped
with::

   eco_carry: FAIL the registers that the new netlist drops are not the ones with a tied input: the new netlist adds registers: u_ramp.product_carry_renamed[30]$_DFFE_PP_; u_ramp.product_carry[30]$_DFFE_PP_, which the new netlist drops, has no tied input on the database

Its first version also counted clock gates as registers and every register
with a tied input, and stopped on the first run: the clock gates are numbered
by synthesis (``_207873_`` against ``_207827_``), and the synchronizers' first
stages have a tied input. Both were then excluded as described above.

Sign-off
--------

::

   SIGNOFF PASS rsmp_carry: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``--record``, which wrote the 21 figures of ``rsmp_carry`` into
``runs/signoff.csv``, and then on the release bars, after the own scripts
and the hand-off::

   SIGNOFF PASS rsmp_carry: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``"release": true`` in ``report.json``, ``lock`` passing and ``record``
passing on all 23 items. ``signoff run signoff/rsmp.toml --only lock`` passed
as well, with ``rtl/`` now among the locked files. The ``[frozen]`` check
compares the ECO's database with route-14's ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ports, pins, pin_order, outline
     - 0 changes
   * - clock_tree
     - the 3 removed registers, listed under ``except``
   * - placement
     - the 3 removed registers and their 3 tie cells, listed
   * - logic
     - ``u_ramp.phase[0][12]`` (its scan input) and ``u_ramp.step[19]`` to
       ``[23]`` (their logic now reads the constants), listed

A first sign-off run on the ECO's first database, before ``except`` was
written, failed ``frozen`` on exactly these items (and ``record``, which had
no rows yet); the list above was taken from its failure lines.

Its figures, each bounded by a goal at what the change needs: 3 cells
added, 6 removed, 0 resized, 0 moved, 10 nets rerouted (the seven above and
the three input tie nets that were removed). All ten goals passed.

The RTL comparison proves every point. ``report.json`` has no figure that
counts points on random cycles (``rtl`` has no figures at all), so its lines
stand instead::

   registers: 15988 of 15988 registers' next states proved equal to the RTL
   notes: compared only with scan_en = 0; outputs not compared: scan_out[0] ... and 3 more

Release 1.0's run had ``15988 of 15991`` and the note ``not a full proof: 3
of 47618 compare points rest on 20000 random cycles``, with a ``random`` item
of 64 runs. In this run the note and the ``random`` item are absent. ``equiv``
proved all 14,736 registers against the new synthesis netlist.

Before and after
----------------

Route-14 is the main checkout's ``--release`` run on route-14's database and
route-14's own scripts; eco-1 is this run. Slack and power are sign-off's
figures, skew and insertion the clock report's at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - route-14
     - eco-1
   * - setup at SS / TT / FF, func
     - +9.4 / +211.9 / +281.7 ps
     - +9.4 / +211.5 / +281.6 ps
   * - setup at SS / TT / FF, shift
     - +4,655.7 / +4,738.9 / +4,783.4 ps
     - +4,655.7 / +4,738.9 / +4,783.4 ps
   * - hold at SS / TT / FF, func and shift
     - +29.3 / +16.7 / +8.0 ps
     - +29.3 / +16.7 / +8.0 ps
   * - skew within a domain at SS, scan_clk in shift / clk_core in func
     - 79.0 / 77.1 ps
     - 79.0 / 77.4 ps
   * - insertion at SS, clk_core (mean) / clk_half and clk_qtr
     - 329.6 (313.1) / 324.4 ps
     - 329.6 (313.3) / 324.4 ps
   * - sign-off power at TT, full load
     - 84.741 mW
     - 84.741 mW
   * - own power, idle and full load
     - 1.581 mW, 73.878 mW
     - 1.581 mW, 73.878 mW
   * - registers, placed cells
     - 14,739, 133,413
     - 14,736, 133,410
   * - cells at synthesis
     - 114,892
     - 114,889
   * - compare points on random cycles
     - 3 of 47,618
     - 0

Own scripts on the ECO's database, each also failing on its bad input::

   design_shares: PASS gated 98.2% (leaf 13.5%) of 14736 flops, slvt 13.3% of 133410 instances, die 142.02 x 213.03 um 0.6667
   scan_shift: PASS 8 chains, 14724 flops
   reset_sim: PASS 0 control outputs unknown in 6 runs of 200 ns from power-up
   power: PASS idle 1.581 mW, full 73.878 mW, ratio 2.1%
   clock_report: PASS 6 runs, skew 79.0 ps (80), ratio paths 21.1 ps (80), insertion clk_core 329.6 ps (350), insertion clk_half/clk_qtr 324.4 ps (420)

The scan shift reads chain 0 as 1,838 flops from the ECO's report and
finds the same number in the netlist. The clock report's earliest and latest
clock pins and its worst pairs are route-14's. The leaf net that lost three
sinks was routed again and extracted with the rest, and at SS the mean
clk_core arrival moved by 0.2 ps and the worst clk_core pair (the same pair
of registers in the inverse engine) by 0.3 ps. The cause of the shift at a
pair so far from the change was not traced.

Hand-off
--------

``make handoff`` and ``make handoff-compare`` ran on the ECO's database.
Against route-14's views, the abstract (``rsmp.lef``), the pin list and the
shift and model constraints are the same files. In the functional constraints
86 budget lines name another reference pin, a register at the clock's mean
arrival, with the same delays, and the timing views differ in their delays. Port by port, the
netlist's slack moved by at most 0.1 ps and the views' by at most 0.4 ps
(``scan_out`` at FF), and the largest differences stay those of route-14::

   pin_list: PASS 341 pins written to .../rsmp_pins.csv (west 43, east 178, south 99, north 21)
   largest difference: +10.4 ps, SS smp_valid hold
   largest difference where the budget ignores clock latency: -318.9 ps, SS scan_out[0] setup
   handoff_compare: PASS, worst slack in ps over the bits of each port, port delays 0 at the clk_core port, setup from the late view and hold from the early view

Not run or not checked
----------------------

- This run worked on route-14's database in the main checkout. The rebuild
  of that database by ``make signoff`` and the ECO from it were shown in one
  run later: run route-16, a clean clone of the release 1.1 commit, rebuilt
  route-14's database and this run's ECO database with the same SHA-1 and
  ended ``SIGNOFF PASS`` for both configurations.
- The new tie cells' nets and the rerouted clock and scan-enable nets were
  not compared wire by wire with route-14's; the figures above are the whole
  comparison.
- The mutant proofs and ``make bench-36`` were not run again, since the RTL
  did not change.
