ratio-2: block schedule proved
==============================

Run ratio-1 left the block schedule of the ratio-code proof undecided. The
engines' proof assumes two rules of the frame stream: first words are spaced by
at least the previous block's slot unless the engines went idle, and a first
word with a new ratio, or the first after reset, comes only after the engines
were idle. ``abc pdr`` had stopped at its time-out on these two rules alone,
and k-induction failed on states that no run reaches, for want of a relation
between the monitor of the frame stream and the framer.

``formal/ratio_code.sv`` now asserts 34 invariants beside the two rules in the
task ``frame_schedule``. Every one is proved with the rules, none is assumed,
and the rules are unchanged. They state the following:

- The power-up reset spans at least 18 clk_core edges (a counter of edges since
  power-up is added for this), and by its end the framer, the core clock gate
  and the monitor are in their reset state.
- The framer's quarter count equals the divider count while ``root_reset_n``
  is high. A strobe can only misalign them in the four cycles after it, which
  fall inside ``rst_n``.
- While the framer runs, the low bits of its slot phase equal the divider
  count. Every decision therefore falls on count 2 and every window opens on
  count 3, so no clk_half edge comes between the decision and ``cfg_take``,
  and the staged ratio taken at a running slot equals ``applied_ratio_q``. The
  slot length is that of ``applied_ratio_q``, and the window word and read
  word follow the phase.
- The core clock gate is open while a block is in the framer (from word 5 of
  a received window on). Whenever the gate is closed, or the framer's
  ``idle_before`` or ``drained`` is set, the monitor has seen the engines
  idle.
- The monitor's open frame matches ``frame_valid`` without ``frame_first``,
  its count since the last first word equals ``frame_index`` inside a block,
  and unless the engines were seen idle the last block's ratio equals
  ``applied_ratio_q`` and ``frame_ratio``. This is the relation that the
  k-induction attempt of ratio-1 lacked.
- The gated edges since the last first word are at least what the position of
  the next block requires: its slot phase while the framer runs, and its
  window word or read word after the framer stopped for a ratio change.

No RTL changed, and ``formal/ratio_code.sby`` is as it was. The runner gained
a fifth bad input, a ``--task`` option to run only some tasks, and a default
time-out of 1,800 s. The run used three threads while a flow run held the
other cores::

   python3 formal/ratio_code.py --proof --task frame --task frame_schedule --task frame_reach \
       --task engines_reach --jobs 3 --timeout 1800 --build <folder>/proof
   python3 formal/ratio_code.py --bad --jobs 3 --timeout 1800 --build <folder>/bad

.. list-table::
   :header-rows: 1

   * - task
     - engine
     - ratio-1
     - ratio-2
   * - framer side, legal inputs
     - ``abc pdr``
     - proved, 43 s
     - proved, 103 s
   * - framer side, block schedule
     - ``abc pdr``
     - stopped at the time-out, frame 62, 2,100 s
     - proved, 94 s
   * - engines, base case of 140 edges
     - ``abc bmc3``
     - no counterexample, 662 s
     - not rerun
   * - engines, induction step at 140 edges
     - ``smtbmc --induction yices``
     - proved, 131 s
     - not rerun
   * - framer side, cover of a first block
     - ``smtbmc yices``
     - reached at step 112, 20 s
     - reached at step 112, 20 s
   * - engines, cover of ``inv_first``
     - ``smtbmc yices``
     - reached at step 102, 15 s
     - reached at step 102, 16 s

The runner ended ``ratio_code: PASS 4 of 4 as expected``, and the schedule
task's log ends with::

   SBY 14:35:48 [ratio_code_frame_schedule] summary: engine_0 (abc pdr) returned PASS
   SBY 14:35:48 [ratio_code_frame_schedule] DONE (PASS, rc=0)

The engines' tasks were left out of that run, since neither their model nor
their settings changed. Both targets then ran as a whole in the main checkout
at four threads, beside a flow run in clock-tree synthesis::

   make ratio-proof       ratio_code: PASS 6 of 6 as expected       8 min 24 s
   make ratio-proof-bad   ratio_code: PASS 5 of 5 as expected       3 min 13 s

In ``make ratio-proof`` the framer side took 84 s, the schedule 89 s, the
engines' base case 504 s and their induction step 112 s, and the covers
reached steps 112 and 102. In ``make ratio-proof-bad`` the five bad inputs
ended at steps 45, 70, 43, 62 and 186.

Three further checks were run by hand in the build folder and are not part of
the runner. The same 36 assertions close by k-induction in 21 steps, on
``smtbmc yices`` and on ``smtbmc z3`` alike (prove mode, depth 21, about 5 s
each), and the induction fails at depth 20. A cover added to a copy of the
model reached a first word at exactly the spacing bound (ratio 2/3, 24 gated
edges after the previous first word, engines not idle) at step 160, so the
spacing rule is met with equality and is not vacuous. The bad input below,
run on a copy without the 34 invariants (``abc bmc3``), fails the drain rule
itself at step 162. ``frame_schedule`` stays on ``abc pdr`` because, on this
bit-level model, ``yosys-smtbmc`` stops with a solver error while it writes
the witness of a failed induction step ("argument is not a bit-vector term"),
so a bad input would end in an error rather than a counterexample.

Each bad input ended with a counterexample (``ratio_code: PASS 5 of 5 as
expected``):

.. list-table::
   :header-rows: 1

   * - bad input
     - counterexample
   * - register block takes code 3 (``regs_accept_3.patch``)
     - step 48, ``u_regs.ratio_q`` = 3
   * - ramp loads its block ratio late (``ramp_late_ratio.patch``)
     - step 70, step factor taken with ``block_ratio`` = 3
   * - forward read pointer without reset (``fft_read_pointer.patch``)
     - step 43, ``bin_ratio`` = 3 at a first bin
   * - ``s_axi_aresetn`` high at power-up
     - step 60, ``applied_ratio_q`` = 3
   * - framer opens a window with a new ratio without a drain
       (``framer_ratio_no_drain.patch``)
     - step 128, a window opened by the stopped framer while a 4/3 block is
       still being read and the engines were not seen idle

``abc pdr`` does not return the shortest trace, so the steps of its tasks
differ from run to run (49 and 64 in ratio-1, 45 and 62 in ``make
ratio-proof-bad``). In the new bad input the framer meets a
staged ratio of 1 at the decision of a 4/3 slot. It stops its slots as it
should, but opens the window all the same, and the invariant that a window
opened by a stopped framer follows idle engines fails (306 s). Earlier runs
of the same patch, on the model before its last comment was added, ended at
steps 122 and 188, and ``make ratio-proof-bad`` at step 186. At step 188 the framer had already restarted with 24-cycle
slots, and four invariants failed, the ratio relations and the spacing bound
among them.

Not covered: ``BLOCK_POINTS`` 36, shift mode, and one model of the whole
block. ``pipe_busy`` stays a free input of the framer side, held only to change
at gated edges, so the schedule is proved for any engine that does so. The
list of uses of the ratio code still comes from reading the RTL, and the two
models are joined by the argument of "Proofs of the surviving mutants",
section "Ratio codes from power-up", not by a tool.
