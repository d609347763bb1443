latency-1: unit delays and per-block latency
============================================

The latency table of the specification summed to 160 cycles from the slot
start to the first kept word, and gave the largest latency to the first kept
sample of a block. The design's unit delays were read from the testbench's
own runs with two probes that are not part of the repository: a block of
``$display`` lines added at the end of a copy of ``rtl/rsmp.sv``, printing the
clk_core edge at which each stream's ``first`` is taken (``frame_first``,
``bin_first``, ``map_first``, ``rot_first``, ``inv_first``), the edges of the
framer's first and last accepted word and of every kept sample, and each
clk_qtr edge with ``eq_valid`` high; and a copy of the bench whose
``measure_latency`` also prints the largest latency of every block. The RTL
was that of the shared-line and reset-output repair, whose datapath timing is
the release's.

``+test=workload`` at N = 48, block 0 (ratio 4/3, carry 0, gearbox empty),
edges counted from the bench's first clk_core edge::

   PROBE first word accepted 44
   PROBE S(last word accepted) 67
   PROBE frame_first 70
   PROBE map_first 132
   PROBE rot_first 139
   PROBE kept 219
   PROBE eq_valid at qtr edge, core cycle 227

So S = 67, the words are taken at edges S-23 to S, the forward engine takes
its first input at S+3, the bin buffer is read from S+65, the ramp's first
rotated bin leaves at S+72, the first kept sample reaches the gearbox at
S+152, and the first kept word is presented at S+156 and taken at S+160. The
six kept words are taken at S+160 to S+180, so presented at S+156 to S+176.

.. list-table::
   :header-rows: 1

   * - step
     - table before
     - design
   * - position 6 accepted, to the slot start
     - 21
     - 20
   * - slot start to the first forward input
     - 2
     - 3
   * - forward engine and bin buffer
     - 60 + 2
     - 62
   * - ramp
     - 7
     - 7
   * - inverse engine and output reorder
     - 76 + 4
     - 80
   * - gearbox to the presenting edge
     - 9
     - 4
   * - position 6 to its word
     - 181
     - 176

The forward engine's and the inverse engine's own spans were not probed
apart from the bin buffer and the output reorder; the table keeps the
specification's split of 62 and 80.

Largest latency per block, counted as the bench counts it:

.. list-table::
   :header-rows: 1

   * - N
     - run
     - blocks by largest latency
   * - 48
     - ``workload``
     - 47 at 181
   * - 48
     - ``carry``
     - 521 at 181, then 4 at 182, 1 at 183, 1 at 184, 421 at 191, 1 at 192,
       150 at 193
   * - 48
     - ``ratio_2_3``
     - 19 at 144
   * - 48
     - ``ratio_1``
     - 9 at 158, 10 at 164
   * - 36
     - ``workload``
     - 39 at 145
   * - 36
     - ``ratio_2_3``
     - 9 at 116, 10 at 118
   * - 36
     - ``ratio_1``
     - 9 at 128, 10 at 130
   * - 36
     - ``carry``
     - 521 at 145, then 4 at 146 to 148, 421 at 155, 1 at 156, 150 at 157

In ``carry`` the first 521 blocks come before the first carry and find the
gearbox empty; every later block waits longer whatever its own carry. At
N = 36 (``workload``, block 0) the first probe gave S = 59, the first word at
S-17, the forward engine's first input at S+3 and the four kept words taken at
S+132 to S+144, so presented at S+128 to S+140: 142 cycles for position 6
(accepted at S-14) and 145 for position 24, the last kept word's first sample
(accepted at S-5).
