mutants-2: the mutant check and its proofs on the shared-line RTL
==================================================================

The RTL that gives the slice its position on a shared line and times the
ready and valid outputs on their clocks changed the mutant check's draw. Run
as ``make signoff-function NUM_CORES=4`` on that RTL with the new bench
(line, line_returns and reset-output checks), the check passed with four
survivors::

   survivor 25 (all): rtl/rsmp_sdf_radix2.sv:85: u_fft.g_stages_48.u_stage_2.reset_n stuck at 1 in 'tag_line[i][0] <= 1'b0', in the logic of u_ifft.g_stages_48.u_stage_2.tag_line
   survivor 96 (control): rtl/rsmp_framer.sv:333: u_framer.window_end stuck at 1 as the condition of 'end else if (window_end) begin', in the logic of u_framer.frame_lead
   survivor 97 (control): rtl/rsmp_sdf_radix2.sv:85: 'tag_line[i][0] <= 1'b0' stuck at 0, in the logic of u_ifft.g_stages_48.u_stage_2.tag_line
   survivor 98 (control): rtl/rsmp_framer.sv:99: 'opening && !running' stuck at 1 as the condition of 'if (opening && !running) begin', in the logic of u_framer.slot_last

Survivors 25, 97 and 98 are the mutations that run mutants-1 drew as 25, 96
and 97, and the mutant that the framer proof's bad input plants (107 there) is
now 108. The patches in ``tests/cases/mutants/`` carry the new numbers.

Survivor 96 is new. It copies the lead bit (position 0) into the block
descriptor in every cycle instead of when the window closes, so a block
takes the lead of a set that the next window applies before the forward
engine reads the descriptor three cycles later. No run changed the position
between blocks. The bench's ``position_change`` scenario (in the run
``+test=first_tau+line+line_returns``, and at N = 36) now does: 24 blocks at
ratio 1, stride 3, slope 700, each after one empty slot, positions 2, 0, 2, 0,
1, 0 and so on, each set applied by the window at the previous block's slot
start, with return sums that cross the half sample between tau - slope - R
and tau - slope, so that the lead decides every block's carry. With the
mutation planted by hand in a copy of ``rtl/`` it fails at N = 48::

   MISMATCH scenario position_change word 0 at clk_qtr edge 13864 (blocks 0 to 0)
   BENCH FAIL first_tau+line+line_returns: scenario position_change: eq_data differs from the model (clk_core edge 13875, 13875250)

and at N = 36 at clk_core edge 11167. It passes on the RTL at both sizes.

``make mutant-proofs`` passed 9 of 9 as expected at four threads on the new
RTL, with the renumbered patches (the proofs of 25, 97 and 98 took 2, 137,
2, 167, 80 s and the covers 13, 3 and 148 s), and ``make mutant-proofs-bad``
4 of 4 (1, 2, 146 and 4 s). ``make ratio-proof`` passed 6 of 6 after its
harness took the forward engine's ratio one bit higher in the wider
descriptor, and ``make ratio-proof-bad`` 5 of 5 after two of its patches were
moved to the new line numbers and port names.

``make signoff-function NUM_CORES=4`` with the scenario in place: mutants
29 of 30 caught (3 others proved equivalent) and 18 of 20 control mutants,
with mutant 96 caught by ``+test=first_tau+line+line_returns`` and 25, 97 and
98 the survivors.
