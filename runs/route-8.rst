route-8: useful skew at the multiplier sums
===========================================

Route-8 started from route-7's placed database (the same commit's synthesis,
floorplan and placement, copied into a clone of commit 99cd3e7) and ran
``make signoff NUM_CORES=12`` from the clock-tree stage on. The only change is
the useful-skew step after the first setup repair of the clock-tree stage: a
register that still has less than 10 ps of setup slack, and 120 ps or more
after it, gets one or two BUFx12 in front of its clock pin, and repair runs
again for setup and hold.

Clock-tree stage
----------------

The first repair ended as in route-7 (-34.8 ps, 99 endpoints under the
margin). The step then delayed 22 registers, all but one of them multiplier
sums (``total_i`` and ``total_q``) of the inverse engine's length-8, length-24
and length-32 stages and of the forward engine's length-24 stage::

   post_cts: u_ifft.g_stages_48.u_stage_8.g_shared.u_multiply.total_i\[30\]$_DFF_P_ at -34.8 ps, 513.1 ps after it, 2 clock buffers
   post_cts: 22 registers clocked late

and the second repair ended at +3.2 ps with 10,534 hold buffers. The stage
took 56 minutes, global routing 6 and detailed routing 22.

Sign-off
--------

Detailed routing ended with 0 violations. In the clone the sign-off run ended
``SIGNOFF FAIL`` with 24 checks passing, failing on ``rtl`` (the clone's
pending row for it, which nothing failed under), ``record`` (route-4's outline
in ``runs/signoff.csv``) and ``clocks``, with setup at SS open:

.. list-table::
   :header-rows: 1

   * - slack, ps
     - SS
     - TT
     - FF
   * - func setup
     - -2.3 (1 endpoint)
     - +207.3
     - +279.5
   * - func hold
     - +30.9
     - +14.7
     - +3.5
   * - shift setup
     - +4,640.5
     - +4,724.1
     - +4,772.2
   * - shift hold
     - +30.9
     - +14.7
     - +3.5

The one miss is the same path as in route-7, from ``common_middle[7]`` to
``total_i[30]`` of the inverse engine's length-8 multiplier, now 2.3 ps short
instead of 46.9. Clock slew at TT was 70.3 ps on the same 13 pins behind the
far leaf gate as in route-7, since placement and the leaf gates are the same.
IR drop 2.39%, DRC and LVS passed.

The own clock report at SS gave 366.2 ps of clk_core insertion against 350
(route-7: 351.3 ps), with the mean unchanged at 315.4 ps, skew 46.9 ps and
21.2 ps at ratio paths. The latest registers are now the sums behind the two
skew buffers: delaying the capture moves them past the limit. Clocking the
registers that launch these paths early instead, from the input of their leaf
buffer as the bypass selects are, would give the same setup gain and lower
their insertion. They had 185 to 515 ps of slack on their own inputs at the
clock-tree stage of route-7. That variant has not been run.

Own scripts in the clone: design shares passed (98.2% gated, 13.5% SLVT, die
2:3), the reset simulation passed, power passed (1.624 mW idle against
74.512 mW, 2.2%), and the scan shift stopped on the missing ICGx5 model as in
route-7; it was not run again on this netlist. The target took 136 minutes
from the clock-tree stage.

ECO
---

``flow/eco_vt.tcl`` was run on route-8's ``6_1_fill.odb`` in a scratch folder,
once with sign-off's SS parasitics and once with the flow's ``6_final.spef``.
Both gave the same result::

   eco_vt: round 1, 5 cells to SLVT, worst setup 3.5 ps
   eco_vt: 5 cells swapped, worst setup -2.3 to 3.5 ps

The five cells are four sum registers of that multiplier and one register
that launches into them, all SDFHx1 in LVT. ``make signoff`` now runs this
step after the final report and makes the report again (route-9). The ECO'd
database of route-8 was not taken through GDS or sign-off.
