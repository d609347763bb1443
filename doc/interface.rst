Interface of sopron-rsmp
========================

This is what is seen at the ports and registers of ``rsmp``. Times in clk_core
cycles are counted on the root clock, which runs whenever ``clk_core`` runs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``clk_core``
     - in
     - 1
     -
     - west, mid-height
     -
   * - ``smp_data``
     - in
     - 40
     - clk_core
     - west
     - input 450 ps
   * - ``smp_valid``
     - in
     - 1
     - clk_core
     - west
     - input 450 ps
   * - ``smp_ready``
     - out
     - 1
     - clk_core
     - west
     - output 500 ps
   * - ``eq_data``
     - out
     - 160
     - clk_qtr
     - east
     - output 1.8 ns
   * - ``eq_valid``
     - out
     - 1
     - clk_qtr
     - east
     - output 1.8 ns
   * - ``tph_phase``
     - in
     - 16
     - clk_qtr
     - east
     - input 2.2 ns
   * - ``tph_valid``
     - in
     - 1
     - clk_qtr
     - east
     - input 2.2 ns
   * - ``s_axi_*``
     - both
     - see below
     - clk_half
     - south
     - input and output 1.0 ns
   * - ``s_axi_aresetn``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     -
   * - ``div_sync``
     - in
     - 1
     - clk_core
     - north
     - input 450 ps
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     -
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - north
     -
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - north
     -
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - north
     -

The AXI4-Lite ports are ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[7:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and
``s_axi_rready``. There is no protection port.

Budgets count from the mean clock arrival at the port registers. clk_half and
clk_qtr are the block's own divided clocks, aligned with the neighbours' by
``div_sync``; the ``eq_*``, ``tph_*`` and ``s_axi_*`` budgets refer to them.
Every edge of the block has its pin order in ``flow/pin_order.tcl``, which is
also the table handed to the distributor and equalizer teams.

In shift mode (``scan_mode`` and ``scan_en`` high) the scan mux passes only
``scan_clk``, so ``clk_core`` may run or stand still. The tester holds
``rst_n`` and ``s_axi_aresetn`` high and the functional inputs still, and each
chain is as long as the stitch report gives (about 1,830 flops, eight chains).

Samples in
----------

``smp_data`` carries two samples as {Q1, I1, Q0, I0}, 10-bit two's complement
each, sample 0 in bits 19:0 and first in time. A word is transferred at a
clk_core edge where ``smp_valid`` and ``smp_ready`` are both high.

The distributor sends each block whole: N samples (N/2 words), of which the
first 12 repeat the last 12 of the line's preceding block. The slice opens one
input window per slot. For a slot that starts at clk_core edge S, ``smp_ready``
rises right after edge S-N/2, and the block's words are transferred at edges
S-N/2+1 to S. The last word is taken at the slot start, which after a reset or
a ratio change is a terminal count of the divider.

- A block starts only in the first cycle of a window. If ``smp_valid`` is high
  there, ``smp_ready`` stays high for the N/2 cycles of the window and the
  block's words must follow back to back.
- If ``smp_valid`` is low in the first cycle of a window, the slot is empty and
  ``smp_ready`` falls for the rest of that window.
- If ``smp_valid`` falls during a block, the words that arrive are discarded
  with the whole block, the slot stays empty, and the sticky status bit
  ``block_dropped`` is set. ``smp_ready`` stays high to the end of the window.

When blocks follow without a gap and T = N/2 (ratios 2/3 and 1), the next
window opens in the cycle after the last word of a block, so ``smp_ready``
stays high. At ratio 4/3 there are T - N/2 cycles with ``smp_ready`` low
between windows. While ``rst_n`` is asserted, while the first window after
reset has not opened, and while a ratio change waits for the pipeline to drain,
``smp_ready`` is low. After ``rst_n`` is asserted, ``smp_ready`` falls right
after the second clk_core edge and the framer enters reset at the third, so no
transfer completes into the framer while it is in reset.

Equalizer output
----------------

``eq_data`` carries eight samples, sample 0 in bits 19:0 and first in time,
each as {Q, I} of 10 bits. It is valid for one clk_qtr cycle at each clk_qtr
edge where ``eq_valid`` is high, and the equalizer takes it at that edge with no
back-pressure. Kept samples are packed in order with no padding; samples that
do not fill a word wait for the next block. After ``rst_n`` is asserted,
``eq_valid`` falls right after the second clk_qtr edge, and it stays low until
the first word after the release is complete.

Timing-phase return
-------------------

``tph_phase`` is a 16-bit two's complement phase correction, in units of
2^-16 output sample, sampled at each clk_qtr edge where ``tph_valid`` is high.
The slice sums the returns (24 bits, saturating) and adds the sum to tau at the
next block boundary of the ramp, as the specification's schedule gives: a return
sampled at or before the last clk_qtr edge at or before S+H of a block's slot
goes to that block. Returns are summed while the slice is idle and go to the
next block. At N = 36 and ratios 2/3 and 1 a slot holds four or five clk_qtr
edges, so blocks in consecutive slots take the returns of four and five clk_qtr
edges in turn, at most 131,068 and 163,835, and a larger sum needs an empty
slot before the block. While the clk_qtr domain is in reset ``tph_*`` is
ignored and the sum is cleared. Returns are summed again from the fifth clk_qtr
edge after ``rst_n`` is released; the testbench sends none in the first 24
clk_core cycles.

Where S slices share a line in turns, each is set to stride S, the line's slope
per block and its own position p, and takes line blocks p, p + S, p + 2S and so
on, one in each slot. The line's slices must be reset by one ``rst_n`` with one
reset sequence, with their staged sets applied by the first window after the
release, so that their slots coincide, and must all get the same ``tph_phase``
and ``tph_valid``: the clock recovery sends each correction to every slice of
the line at the same clk_qtr edge. The correction then moves the line's phase
from the block at position 0 of the slot that takes it, and the line keeps one
output time base. A set with another slope or stride is applied to a shared
line in the same way, with ``rst_n`` asserted.

Registers
---------

Registers are 32 bits at word addresses, and address bits 1:0 are ignored.
Reads of an undefined address return zero, and writes to it are ignored; both
get an OKAY response. ``s_axi_wstrb`` selects the bytes written. Bits outside a
field read 0 and writes to them are ignored, so SLOPE reads as 16 bits, not
sign-extended.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - CONTROL
     - 0 apply, 1 clear_status
     - apply: write 1 to set, reads 1 while pending; clear_status: write 1,
       reads 0
     - 0
     - apply makes the staged set active at the next window; clear_status
       clears the sticky status bits
   * - 0x04
     - RATIO
     - 1:0
     - read and write
     - 2
     - staged ratio: 0 is 2/3, 1 is 1, 2 is 4/3; a write of 3 leaves the
       field unchanged
   * - 0x08
     - MASK_LOW
     - 31:0
     - read and write
     - all ones
     - staged bin mask, inverse bins 0 to 31
   * - 0x0C
     - MASK_HIGH
     - 31:0
     - read and write
     - all ones
     - staged bin mask, inverse bins 32 to 63
   * - 0x10
     - SLOPE
     - 15:0
     - read and write
     - 0
     - staged slope, signed, 2^-16 output sample per line block
   * - 0x14
     - STRIDE
     - 6:0 stride, 14:8 position
     - read and write
     - 1, 0
     - staged stride, the number of slices sharing the line in turns, and
       position, this slice's place among them (0 to stride - 1)
   * - 0x18
     - STATUS
     - 0 apply_pending, 1 busy, 3:2 ratio, 4 phase_clipped, 5 block_dropped
     - read only
     - 0, 0, 2, 0, 0
     - busy: from the cycle after a block's first word until its last full
       output word has passed to the clk_qtr side (a partial word waiting for
       the next block does not count); ratio: the applied ratio;
       phase_clipped and block_dropped are sticky
   * - 0x1C
     - IDENT
     - 31:0
     - read only
     - 0x524D01nn
     - nn is ``BLOCK_POINTS``

Bin mask bit b belongs to inverse bin b in natural DFT order, so bins K/2 to
K-1 are the negative frequencies. Bits at K and above are not used.

The applied set resets to the register reset values. A block uses the applied
set that was active when its window opened.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A write and a read may be in progress at once. A read that is accepted in the
  same clk_half cycle as a write to the same address returns the value before
  the write.
- A write address and its data may arrive in either order. The write takes
  effect at the clk_half edge where the later of the two is accepted, and its
  response follows. One write and one read are handled at a time.
- apply written at the clk_core edge at which a window opens is not taken by
  that window; it stays pending and is taken by the next window. A staged
  register written at the clk_core edge at which a window takes the set is not
  taken by that window either.
- A sticky status event in the cycle in which clear_status acts wins, and the
  bit reads 1.
- If ``s_axi_aresetn`` is asserted in the cycles before a window takes a
  pending apply, the window takes the whole staged set or none of it.
- A staged register written while apply is pending changes the set that will be
  taken. Software writes the staged set, then apply, and waits for apply to read
  0 before it writes the staged set again.
- A ratio change waits for the pipeline to drain, so the windows after it stay
  closed for up to the latency of one block.
- A return sampled at the clk_qtr edge S+H (or the last one before it) goes to
  the block of that slot; one sampled at the next clk_qtr edge goes to the next
  block.

Resets
------

Each reset reaches a domain through a synchronizer on the domain's own clock
(the root for the framer and engines, clk_qtr for the output side of the
gearbox and the returns, clk_half for the AXI side). After the reset is
asserted, the domain runs on and enters reset at the third edge of its clock,
and its ready and valid outputs fall right after the second edge, so they
change only as timed outputs of the clock. The domain leaves reset after the
fourth edge of its clock that follows the release. An assertion within the
synchronizer's setup time before the first edge can move both one edge later.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_n``
     - 8 clk_qtr edges
     - framer, engines, buffers' state, tau, returns sum, gearbox, applied set,
       status
     - staged registers, apply bit, the divider counter
   * - ``s_axi_aresetn``
     - 4 clk_qtr edges
     - staged registers, apply bit, AXI state
     - the applied set and every other domain
   * - both
     - 8 clk_qtr edges
     - all of the above
     - the divider counter

At power-up ``s_axi_aresetn`` must be asserted together with ``rst_n``. The
staged registers and the apply bit have no other reset, and the first window
after ``rst_n`` is released applies them, so a staged ratio that powered up at
the refused code 3 would otherwise be applied (the ratio-code proof's bad
input, run ratio-1).

``smp_ready`` and ``eq_valid`` are low from the second edge of their clock after
``rst_n`` is asserted until the release, and ``tph_*`` is ignored while the
clk_qtr domain is in reset. ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the second
clk_half edge after ``s_axi_aresetn`` is asserted until the release. At
power-up these outputs are unknown until then, and the clk_qtr and clk_half
ones until the second edge of their clock after the first ``div_sync``, since
the divided clocks do not run before it.

The staged set survives ``rst_n``, and so does a pending apply unless a window
takes it before the framer enters reset. A window can still open within the
three clk_core cycles after the assertion, and the reset then clears the set
that it applied with the rest of the applied set. After ``rst_n``, software applies its set again unless
CONTROL.apply still reads 1, and STATUS.ratio gives the applied ratio. Until the
reset acts, STATUS can show ``block_dropped`` for a block that ``rst_n`` cut. After ``rst_n`` is released, the first window opens within 16 clk_qtr
edges. After ``s_axi_aresetn`` is released, the slave accepts a request within
4 clk_qtr edges.

``div_sync`` clears the divider counter at the next clk_core edge, and is
honoured only while the root domain is in reset, from two clk_core edges after
``rst_n`` is asserted to two after it is released. The reset sequence pulses it
for one clk_core cycle at least four clk_core cycles after ``rst_n`` is asserted
and at least four before it is released. Every
later strobe must come a multiple of four clk_core cycles after the first, so
that it leaves the counter in phase; a strobe out of phase would move clk_half
and clk_qtr against the neighbours and give clk_half one short period while the
AXI domain runs.

The divider has no reset, so clk_half has no defined phase until the first
``div_sync``. ``s_axi_aresetn`` may be released before it, but the AXI domain
then leaves reset only after the strobe and four clk_half edges, so the reset
sequence should pulse ``div_sync`` first.
