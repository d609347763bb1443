bench-5: the shared-line and reset-output tests before and after the RTL change
==============================================================================

The bench of commit 9fd9b64 (new line, line_returns and position-independent
reset-output checks, model with the slice's position) was built with
Verilator on the RTL of commit af733b4, as it stood before the change, and on
the RTL of commit d14f8bd.

On the earlier RTL, at N = 48, each run stops at its first failure::

   line: BENCH FAIL line: scenario line: eq_data differs from the model (clk_core edge 271, 271250)
   line_returns: BENCH FAIL line_returns: scenario line_returns: eq_data differs from the model (clk_core edge 467, 467250)
   resets: BENCH FAIL resets: an AXI ready or valid output changed 1.960 ns after the last clk_half edge, not at an edge (clk_core edge 275, 275460)
   first_tau: BENCH FAIL first_tau: scenario first_tau: eq_data differs from the model (clk_core edge 259, 259250)
   axi: BENCH FAIL axi: write of 0x1a53b389 with wstrb 0011: 0x14 read 0x00000009, expected 0x00003309 (clk_core edge 236, 236000)
   workload: BENCH PASS

The first mismatch of ``line`` is word 0 (block 0 at position 2 of four,
expected tau_code 8811 and carry 0), that of ``line_returns`` word 36
(block 6, returns 5711). At N = 36 the same runs fail at words 0 and 24.
``resets`` stops on the AXI outputs first. A copy of the bench that goes on
after a failure, on the same RTL, also shows the rst_n outputs::

   BENCH FAIL resets: smp_ready went to 0 0.990 ns after the last clk_core edge, not at an edge (clk_core edge 2527, 2527490) [phase rst_n just before an equalizer edge]
   BENCH FAIL resets: eq_valid went to 0 3.990 ns after the last clk_qtr edge, not at an edge (clk_core edge 2527, 2527490) [phase rst_n just before an equalizer edge]
   BENCH FAIL resets: smp_ready went to 0 0.990 ns after the last clk_core edge, not at an edge (clk_core edge 3106, 3106490) [phase rst_n inside a window, step 4]

``axi`` and ``first_tau`` fail on the new position field and the new
first-block rule, which the specification changed with the RTL.

On the RTL of d14f8bd ``make bench`` and ``make bench-36`` pass all twelve
runs, ``make model-check`` passes and ``python3 model/test_model.py`` passes
24 tests. Two checks on the checks were planted in copies of the RTL: without
the reset term on ``smp_ready`` the bench fails with "a word was accepted at
clk_core edge 1616, edge 3 after rst_n was asserted", and without it on
``s_axi_arready`` it fails with the output "high 2 clk_half edges into
s_axi_aresetn". Without it on ``eq_valid`` the bench still passes, because
the clk_core side is in reset long before and leaves no word to present;
that gate is not observable in the bench.

Later commits added the ``position_change`` scenario (run mutants-2) and the
watch of ``eq_valid`` from the second clk_qtr edge after the power-on strobe
(run route-18); ``make bench`` and ``make bench-36`` pass 12 of 12 at
commit bc7db2b.
