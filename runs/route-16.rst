route-16: make signoff of the release 1.1 commit, as a whole
============================================================

A clean clone of commit d03759f ran ``make signoff NUM_CORES=12`` once, with
an empty build folder and an empty HOME, and nothing else on the machine.
Its build inputs are those of commit 926eb9e (run eco-1) with the Makefile
fix of commit 04d060d, which passes the ECO's results folder to the own
scripts and the hand-off (run route-15 failed there). It ran for 260 minutes,
exited 0 and ended::

   SIGNOFF PASS rsmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rsmp_carry: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   make signoff: failed: none

Both sign-off runs have ``"release": true``. ``lock`` is not applicable in a
clone; in the main checkout ``signoff run signoff/rsmp.toml --only lock``
passes.

Equal to route-14 and eco-1
---------------------------

SHA-1 of the files in this run's folder, against those of runs route-14 and
eco-1:

- Release 1.0's ``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and
  ``6_final.odb`` (``67e76f6b…``) equal route-14's; its ``6_final.gds`` has
  the same records as route-14's apart from the 256 time stamps of its
  library and structure headers.
- The ECO's ``6_1_fill.odb`` (``4aa3d84f…``) and ``6_final.odb``
  (``934b6f33…``) equal eco-1's, so eco-1's figures are this run's, and
  its layout is the picture of run eco-1 (``eco-1.png``), which was not drawn
  again.
- The ECO stage printed::

     eco_carry: 14739 registers and 49 clock gates in the released synthesis netlist, 14736 and 49 in the new one
     eco_carry: the new netlist drops 3 registers: u_ramp.product_carry[31]$_DFFE_PP_, u_ramp.product_carry[32]$_DFFE_PP_, u_ramp.product_carry[33]$_DFFE_PP_
     eco_carry: the database has 3 registers with a tied input: u_ramp.product_carry[31]$_DFFE_PP_, u_ramp.product_carry[32]$_DFFE_PP_, u_ramp.product_carry[33]$_DFFE_PP_
     eco_carry: guard passed: the 3 registers that the new netlist drops are the ones with a tied input
     eco_carry: 6 cells removed, 3 added, 1 scan inputs rewired, 7 nets rerouted

- The ECO's sign-off run: ``frozen`` 8 of 8 (3 clock-tree, 6 placement and
  6 logic changes, each within ``frozen.except``), ``goals`` 10 of 10,
  ``record`` 23 of 23; ``[frozen]`` figures 3 cells added, 6 removed, 0 moved,
  0 resized, 10 nets rerouted. The RTL comparison's lines::

     15988 of 15988 registers' next states proved equal to the RTL
     15527 of 15527 registers' clocks and edges proved equal to the RTL
     15527 of 15527 registers' resets and sets proved equal to the RTL

  with no note of points left to random cycles. Setup +9.4 / +211.5 /
  +281.6 ps (SS / TT / FF), hold +29.3 / +16.7 / +8.0 ps in both modes, scan
  shift setup +4,655.7 ps at SS, power 84.741 mW: eco-1's figures.
- ``make eco-carry-bad`` stopped the guard on the renamed register::

     eco_carry: FAIL the registers that the new netlist drops are not the ones with a tied input: the new netlist adds registers: u_ramp.product_carry_renamed[30]$_DFFE_PP_; ...

Own scripts and hand-off on the ECO database
--------------------------------------------

Each ran on the ECO's ``6_final.odb`` and ``6_final.v``, with the ECO's
report as the scan chains' stitch log::

   design_shares: PASS gated 98.2% (leaf 13.5%) of 14736 flops, slvt 13.3% of 133410 instances, die 142.02 x 213.03 um 0.6667
   clock_report: PASS 6 runs, skew 79.0 ps (80), ratio paths 21.1 ps (80), insertion clk_core 329.6 ps (350), insertion clk_half/clk_qtr 324.4 ps (420)
   reset_sim: PASS 0 control outputs unknown in 6 runs of 200 ns from power-up on .../carry/6_final.v, 125 s in all
   scan_shift: PASS 8 chains, 14724 flops
   power: PASS idle 1.581 mW, full 73.878 mW, ratio 2.1%
   handoff: PASS abstract / sdc func / sdc shift / liberty SS / liberty TT / liberty FF
   pin_list: PASS 341 pins written to .../handoff/rsmp_pins.csv (west 43, east 178, south 99, north 21)
   largest difference: +10.4 ps, SS smp_valid hold
   handoff_compare: PASS, worst slack in ps over the bits of each port, port delays 0 at the clk_core port, setup from the late view and hold from the early view

Each bad input was rejected with the lines that its target expects
(``design_shares``, ``clock_report`` twice, ``reset_sim``, ``scan_shift``,
``power``, ``pin_list`` twice and ``handoff_compare``).

The abstract, the netlist, the pin list, the three constraint files, the six
timing views and both activity files are the same files as eco-1's; the SPEF
differs only in its ``*DATE`` line, and the GDS only in its time stamps.

Time
----

Minutes from the start, read from the files' times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended at
   * - release 1.0's database and GDS
     - 140
   * - release 1.0's sign-off run (ECO synthesis beside it, done at 147)
     - 160
   * - the ECO, its final report and GDS
     - 179
   * - the ECO's sign-off run (``--release``) and the guard's bad input
     - 197
   * - own scripts and their bad inputs
     - 246
   * - ``make handoff`` and ``make handoff-compare``
     - 260

Route-15 reached the ECO's sign-off end at 183 minutes; this run took ten
minutes longer for release 1.0's flow and gave the same databases.

Not shown by this run
---------------------

The open items of the README stand as they were (skew 79.0 of 80 ps,
placeholder SRAMs with typical-only timing, timing views up to 10.4 ps
optimistic at hold, CI without the ECO, among others); this run changes none
of them.
