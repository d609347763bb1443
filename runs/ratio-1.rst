ratio-1: ratio codes from power-up
==================================

Run synth-4 left one point read in the RTL and not proved: that a copy of the
ratio code without a reset cannot hold the refused code 3 where it is used,
between power-up and the first block. ``formal/ratio_code.sv`` now checks every
copy and every use of the code, in two models that SymbiYosys proves on their
own (formal/README.rst, section "Ratio codes from power-up"). The run used
four threads::

   python3 formal/ratio_code.py --proof --jobs 4 --timeout 2100 --build <folder>/proof
   python3 formal/ratio_code.py --bad --jobs 2 --build <folder>/bad

.. list-table::
   :header-rows: 1

   * - task
     - engine
     - result
     - time
   * - framer side, legal inputs
     - ``abc pdr``
     - proved
     - 43 s
   * - framer side, block schedule
     - ``abc pdr``
     - stopped at the time-out, frame 62
     - 2,100 s
   * - engines, base case of 140 edges
     - ``abc bmc3``
     - no counterexample
     - 662 s
   * - engines, induction step at 140 edges
     - ``smtbmc --induction yices``
     - proved
     - 131 s
   * - framer side, cover of a first block
     - ``smtbmc yices``
     - reached at step 112
     - 20 s
   * - engines, cover of ``inv_first``
     - ``smtbmc yices``
     - reached at step 102
     - 15 s

The runner ended ``ratio_code: FAIL 1 of 6 not as expected: framer side,
block schedule``. The engines' proof assumes two rules of the frame stream:
first words are spaced by at least the previous block's slot unless the
engines went idle, and a first word with a new ratio, or the first after
reset, comes only after the engines were idle. Those rules were found true to
366 steps (183 clk_core cycles from power-up) by ``abc bmc3`` only, which is a
bounded result. A k-induction attempt lacked an invariant that ties the last
block's ratio to ``applied_ratio_q`` and to the clock gate's state. The point
stayed on the README's open list until run ratio-2 proved the two rules.

Each bad input ended with a counterexample (``ratio_code: PASS 4 of 4 as
expected``):

.. list-table::
   :header-rows: 1

   * - bad input
     - counterexample
   * - register block takes code 3 (``regs_accept_3.patch``)
     - step 49, ``u_regs.ratio_q`` = 3
   * - ramp loads its block ratio late (``ramp_late_ratio.patch``)
     - step 70, step factor taken with ``block_ratio`` = 3
   * - forward read pointer without reset (``fft_read_pointer.patch``)
     - step 43, ``bin_ratio`` = 3 at a first bin
   * - ``s_axi_aresetn`` high at power-up
     - step 64, ``applied_ratio_q`` = 3

The last row is a property of the design, not of the proof: the staged ratio
and the apply bit power up undefined and are cleared only by
``s_axi_aresetn``, and the first window after ``rst_n`` applies them. The
integration notes had left ``s_axi_aresetn`` optional in the reset sequence.
The interface description and the integration notes now require it at
power-up. No RTL changed.

Not covered: ``BLOCK_POINTS`` 36, shift mode, and one model of the whole
block (an ``abc pdr`` run of it had not converged after 30 minutes). The list
of uses comes from reading the RTL.
