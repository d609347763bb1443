route-10: early launch instead of late capture, stopped after the ECO stage
===========================================================================

Route-10 ran ``make signoff NUM_CORES=12`` in a clone of commit 0c90b0f
through placement, and from the clock-tree stage on at commit e4de5a6. Against
route-9 it changes two steps of the clock-tree hooks:

- A leaf gate's registers are halved across their longer side until each part
  holds at most 16 registers within 25 um, and each gate is sized for its
  registers' count and half-perimeter. A trial of the halving alone (cts-10,
  from route-9's placement at 2 threads, not routed) had left an ICGx1 between
  two registers 23 um apart with 75.6 ps of clock slew at SS with placement
  parasitics, which the sizing by half-perimeter answers.
- The useful-skew step no longer delays the capturing registers. Every
  register whose worst launched path is under 10 ps and whose input has 80 ps
  takes its clock from the input of its leaf buffer, one level per round, for
  up to two levels in three rounds.

The run was stopped after the ECO stage, before sign-off.

Clock-tree stage
----------------

The step moved 154 registers, nearly all of them partial products
(``common_low``, ``common_middle``, ``common_high``) of the multipliers. The
second repair started at -17.1 ps and ended at -7.3 ps, against +3.2 ps in
route-9. With placement parasitics at FF the only hold miss was a scan input
behind an early register::

   HOLD -22.2 u_ifft.g_stages_48.u_stage_8.g_shared.u_multiply.common_high[2]$_SDFF_PP0_/QN -> u_ifft.g_stages_48.u_stage_8.g_shared.u_multiply.imag_part_middle[5]$_SDFF_PP0_/SI

The flow's hold repair did not see it, since it reads the fast corner with the
slow corner loaded.

After routing
-------------

The worst setup at SS with the flow's parasitics was -41.4 ps before the ECO
stage and -29.2 ps after it (333 cells to SLVT). The early registers had been
hung directly on their leaf's parent net, which for one parent grew to 74 pins
and 65.7 fF, with 220 ps of slew at the registers::

        74   65.7   63.3   33.6  294.5 ^ clkbuf_5_29__f_clk_gated_regs/Y (BUFx12_ASAP7_75t_SL)
                  220.4   72.6  367.1 ^ u_ifft...g_lane[0].u_multiply.common_middle[1]$_SDFF_PP0_/CLK
   ...
                                 -29.2   slack (VIOLATED)

Fix
---

Commit 4ece7d1 gives the early registers below one parent buffer BUFx12 of
their own (up to 24 registers each), fed from the parent's input, so the
parent's net keeps its load, and puts two BUFx2 per level in front of the scan
input that follows an early register. Sign-off, the GDS and the own scripts
were not run on route-10.
