Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan and working concrete cases through them. A second reading added cases
S1 to S5. Each row gives the failing case, its severity, the fix that is now in
the specification, and the test or run that covers it. Bench runs are named by
their plusargs (``+test=NAME``). Rows whose test or run does not exist yet say
so, and the item is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - R1
     - Discarding only the first 12r outputs keeps the block tail, where the
       kernel wraps (N=48, ratio 4/3, tau 0: output 63 takes x[0] with weight
       0.31).
     - serious
     - 6r outputs are discarded at each end; kept outputs cover block
       positions 6 to N-7.
     - ``model/accuracy.py`` (error by output position against a
       continuous-stream double-precision resampler, every ratio, tau -0.5, 0
       and +0.49, impulse), ``doc/accuracy.rst``; every bench run compares bit
       for bit with the model.
   * - R2
     - A 16-bit tau that wraps while the block still keeps 48 samples drops or
       repeats a sample.
     - serious
     - The carry travels with the block and moves its kept window (47 or 49
       kept); the gearbox packs single samples.
     - ``+test=carry``: slope 63 over 1,100 blocks and alternating returns of
       plus and minus 32 LSB near +0.5, bit-exact against the model.
   * - R3
     - Settings captured at every block start can be torn, and an
       ``s_axi_aresetn`` pulse alone makes the next block take reset values.
     - serious
     - Staged registers with a self-clearing apply bit, taken at window
       opening; ``s_axi_aresetn`` leaves the applied set.
     - ``+test=apply_mask`` (mask halves and apply at every clk_half offset of
       a slot); ``+test=resets`` (minimum-length ``s_axi_aresetn``
       mid-traffic, output equal to an undisturbed run).
   * - R4
     - tau taken at the framer's slot start reaches the ramp three block
       boundaries late.
     - moderate
     - tau advances at the ramp's block boundary; returns are handed on at
       S+H.
     - ``+test=returns``: a return at each clk_qtr phase of a slot.
   * - R5
     - At ratio 1 a block keeps 4.5 words; leftovers wait across empty slots.
     - moderate
     - The latency limit holds while blocks arrive in every slot; leftovers are
       never padded or dropped.
     - ``+test=idle``: ratio 1, one block then two empty slots.
   * - R6
     - At N=36 and slot 18 alternate slots start mid-clk_qtr, so latency would
       alternate by two cycles.
     - moderate
     - The output reorder starts its reads at a fixed phase of the divider
       counter. (Blocks are now delivered whole, so the input window cannot
       move inside an 18-cycle slot.)
     - Bench built at ``BLOCK_POINTS`` 36 (``make bench-36``), ratios 2/3 and
       1.
   * - R7
     - A reset while idle never reaches gated control registers; ``rst_n``
       0.3 ns into a clk_qtr cycle leaves ``eq_valid`` high.
     - serious
     - A domain in reset holds its gates open; minimum reset lengths in
       clk_qtr edges; the reset sequence pulses ``div_sync``.
     - ``+test=resets`` (``rst_n`` in each clk_core cycle of a clk_qtr period
       while ``eq_valid`` is 1); ``make reset-sim``, a four-state Icarus run of
       the gate-level netlist from power-up through six reset sequences, with
       no control output unknown on the placed netlist and on the routed
       netlists of runs route-2, route-3, route-4, route-7, route-9, route-11
       and route-12.
   * - R8
     - A gated slot sequencer loses cycles in idle spans and moves later blocks
       off the clk_qtr edge; ``div_sync`` while running shortens a clk_qtr
       pulse.
     - serious
     - The sequencer runs on the ungated root from terminal counts;
       ``div_sync`` is honoured only while ``rst_n`` is asserted.
     - ``+test=idle`` (idle spans of 1,000 plus 0 to 3 cycles);
       ``+test=resets`` (``div_sync`` strobes mid-traffic).
   * - R9
     - With ``scan_en`` held at 1 no shift path gets hold repair; a divider
       bypass clocks the divided trees early in shift.
     - serious
     - The flow's SDC leaves ``scan_mode`` and ``scan_en`` free; divided clocks
       come from root gates, so shift needs no bypass; lockup latches.
     - Sign-off shift mode in runs route-11 and route-12: setup +4,655.7 ps at SS and hold
       +0.1 ps at FF (five scan links missed by up to 5.8 ps in route-2, one
       scan input by 2.3 ps in route-3, one scan input behind an early
       register by 22.2 ps with placement parasitics in route-10). ``make
       scan-shift``: all eight chains shift on the routed netlists of route-2,
       route-3, route-4, route-7 (with the cell models of commit ebdf7b8),
       route-9, route-11 and route-12.
   * - R10
     - A ratio taken at slot start makes the first block of the new ratio
       wait for the drain, above 200 cycles.
     - moderate
     - The set is taken at window opening and a ratio change holds the window
       closed until the pipeline drains.
     - ``+test=ratio_change``: ratio writes in each cycle of a window, both
       directions, largest latency at most 200.
   * - R11
     - The first block after reset reads overlap words never written.
     - moderate
     - Blocks are delivered whole (S1), so the framer reads no history.
     - ``+test=resets``: the first block after ``rst_n`` matches a fresh model
       run.
   * - R12
     - A return after the last output is lost once clk_qtr is gated; a
       transfer completes into a framer in reset.
     - serious
     - clk_qtr is never idle-gated; ``smp_ready`` is ANDed with the reset
       synchronizer's asynchronously asserted output.
     - ``+test=returns`` (``tph_valid`` 1 to 50 clk_qtr cycles after the last
       ``eq_valid``, then idle and wake); ``+test=resets`` (sub-cycle offsets
       in a window, bench assertion that no handshake happens while ``rst_n``
       is low).
   * - R13
     - clk_core insertion at SS does not fit 350 ps with the pin far from the
       root and weak gates.
     - serious
     - Pin at mid-height on the west edge; a strong root gate; leaf gates that
       drive their flops unbuffered; a per-stage budget.
     - ``make clock-report`` on the routed database of runs route-11 and route-12: 329.6 ps
       at SS (mean 313.1 ps) and 250.3 ps at TT, within the limit, with the
       useful skew now on the launching registers. Route-9, whose flow clocked
       the multiplier sums late for setup, gave 363.9 ps, route-7 351.3 ps
       (route-4: 385.5 ps, route-2 with an LVT clock path: 489.8 ps). The pin
       and the mux take 99.4 ps to the root gates' clock pins and the clk_half
       gate 30.9 ps more, against the 100 ps budgeted for all three.
   * - R14
     - A divider flop and bypass mux on clk_qtr's path only give 103 ps of
       skew at ratio paths.
     - serious
     - Every domain passes through one root gate of the same cell; divided
       clocks are generated on the gate outputs.
     - ``make clock-report`` on the routed database of runs route-11 and route-12: 20.8 ps
       of skew at the ratio paths at SS, with the divided trees balanced to
       the clk_core registers after the tree (the stock tree had given about
       500 ps, run cts-1). The sign-off runs of route-11 and route-12 meet setup and hold on
       every clock at every corner.
   * - R15
     - At ratio 1 a bin-buffer macro gets a read and a write in one cycle.
     - moderate
     - The first read is issued in the cycle after the last write;
       N/2 + K/2 is at most 2T.
     - Assertion in ``rsmp_bin_mapper``, exercised by ``+test=ratio_1`` with
       back-to-back blocks.
   * - S1
     - Forty slices share a line in turns, so a slice's previous block is not
       the line's; a third of the outputs use a false overlap, and every slice
       applies the line's carry.
     - serious
     - The distributor sends every block whole, overlap included. The
       line's slices share one reset and one return stream. A slice's first
       block after reset takes its position + 1 line steps and every later
       block the stride's, and only the block at position 0 counts the
       slot's returns in its step, so the carry is taken against the line's
       preceding block (slope, stride and position registers).
     - Every bench run delivers whole blocks; ``+test=line`` and
       ``+test=line_returns`` run the RTL at one position of a line whose
       other slices are the model, after a common reset and with returns;
       the model's own test and the accuracy report's shared line compare a
       line of model slices with one slice that takes every block.
   * - S2
     - An asynchronously asserted reset into synchronous logic can clear the
       staged mask before the apply bit and corrupt the applied set.
     - serious
     - Each domain's reset asserts and releases on its clock, and also
       holds the domain's ready and valid outputs low, so they fall right
       after the edge before the one at which the domain enters reset.
     - ``+test=resets``, which also checks that ``smp_ready``, ``eq_valid``
       and the AXI ready and valid outputs change only at edges of their
       clocks with the resets asserted mid-cycle; the race itself is below
       what a zero-delay bench
       shows, so the structure is held by the crossings check at sign-off.
   * - S3
     - A later ``div_sync`` out of phase moves one slice's clk_qtr against
       its neighbours and gives clk_half a short period.
     - moderate
     - Every later strobe comes a multiple of four cycles after the first
       (interface rule).
     - Bench assertion on every ``div_sync``; ``+test=resets`` with an
       ``rst_n``-only reset and a strobe during AXI traffic.
   * - S4
     - Summed returns can carry more than one sample; a 16-bit sum drops whole
       samples.
     - serious
     - The sum is 24 bits; the window moves by the whole carry up to 3, clips
       beyond and sets ``phase_clipped``.
     - ``+test=carry`` (carry of 2 and a clipped carry).
   * - S5
     - The first block after a ratio change waits for positions held from the
       old ratio and breaks 200 cycles.
     - serious
     - Whole-block delivery (S1) removes the pending positions; the block
       after the drain carries its own overlap.
     - ``+test=ratio_change``, largest latency at most 200.

Closure findings
----------------

The signed-off block was read again as chip integration receives it. Rows C1
to C5 are closure findings on the block, H1 to H3 on its hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covering test or run
   * - C1
     - The outline is fixed in the flow configuration but is no limit of its
       own, so a later run could grow the die unnoticed.
     - minor
     - The specification states the outline as a limit (die area at most
       30,260 um2, derived in its floorplan section).
     - Goal ``die_area_um2`` of the sign-off run; ``signoff run --only lock``
       passes with it in the locked limits; runs route-13 and route-14.
   * - C2
     - Hold at FF is +0.1 ps at an SRAM write-data pin (route-12), and a
       parent's flat timing reads hold inside a block 4 to 6 ps worse, so the
       pin fails in the chip.
     - serious
     - ``make eco`` reads hold per corner and mode against the sign-off
       view and buffers every endpoint under 8 ps on the routed database;
       the sign-off run has a goal of 5 ps at every corner and mode.
     - Run hold-1 (27 endpoints, FF hold 0.13 to 8.02 ps, setup and skew
       unchanged); goal ``hold_slack_ns`` in runs route-13 and route-14.
   * - C3
     - Mutants 25, 96 and 97 survive the bench and are not proved
       unobservable.
     - moderate
     - A proof of each under the interface's legal inputs: design and
       mutant compared at the module's ports from one power-up state, with
       the module's input assumptions proved on the top.
     - ``make mutant-proofs``: all three proved, SBY and EQY, with the
       top-level proof of the module assumptions; ``make
       mutant-proofs-bad``: four bad inputs each give a counterexample (run
       mutants-1).
   * - C4
     - Three compare points of the RTL comparison rest on random cycles
       (``u_ramp.product_carry[31:33]``).
     - minor
     - The cause is three flops with a tied input that only ABC finds
       constant. A synthesis step that replaces them closes the comparison
       on the synthesis netlist but changes the gate netlist, so it is not
       in release 1.0.
     - Run synth-3; open in the README.
   * - C5
     - At N = 36 the ``returns`` run fails in the bench: block 47's return
       sum cannot be split over the four clk_qtr edges of its 18-cycle slot.
     - minor
     - The bench splits large sums evenly over the edges left and holds a
       block back by whole slots where full-scale returns cannot reach its
       sum, as the return rules allow.
     - ``make bench-36``, 12 of 12 (run bench-4).
   * - H1
     - The timing models have no arcs at the clk_half and clk_qtr ports and
       are optimistic at hold of ``smp_ready`` and ``smp_valid`` by 65 and
       23 ps.
     - serious
     - Late and early views per corner written with ``clk_core`` alone
       declared, without the clock port's driving cell, and moved by the
       derates; the divided-clock ports' edges stated in the SDC and the
       integration notes.
     - ``make handoff-compare``: every port at each corner, largest
       difference +10.4 ps (run handoff-2).
   * - H2
     - The pin order exists only as a flow input.
     - minor
     - A pin order section in the integration notes and a per-pin list from
       the routed abstract.
     - ``scripts/pin_list.py`` in ``make handoff``, shown to reject a missing
       pin and a broken shape (run power-2 record, handoff-2).
   * - H3
     - The power figures come without the activity that produced them.
     - minor
     - ``make power`` reports each window's scenario, annotation, toggle
       rates and power by part with SS leakage, and ``make handoff`` copies
       its SAIF.
     - Run power-2; integration notes, "Power and activity".
