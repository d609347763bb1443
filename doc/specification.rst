Specification of sopron-rsmp
============================

sopron-rsmp is one slice of the frequency-domain resampler in a 100G coherent
receiver DSP. It takes complex samples of 28 GBd DP-QPSK at 1.5 samples per
symbol, resamples them by overlap-save in the frequency domain, applies a
fractional timing phase as a linear phase across bins, and hands the equalizer
eight samples per clk_qtr cycle. The equalizer behind it takes eight samples at
once, and the blind feedforward clock recovery behind it works at two samples
per symbol (Fully-blind Neural Network Based Equalization for Severe Nonlinear
Distortions in 112 Gbit/s Passive Optical Networks, sections "Blind Adaptive NN-based
Equalizers" and "Experimental Setup and Results"). That sets the output format
and the timing-phase return.

The block is one flat ASAP7 design of about 50,000 instances and eight SRAM
macros, closed at 1.0 GHz on clk_core. The chip instantiates 80 copies, 40 for
each polarization. Ports, registers and their behaviour at the boundary are
given in the interface specification (``doc/interface.rst``); this document
gives the function, the arithmetic, the schedule, the clocking and the floorplan.

Block parameters and rates
--------------------------

The block size N is the package constant ``BLOCK_POINTS``, 48 as built. 36
also synthesizes and runs the testbench (``make bench-36``, all twelve runs
pass, run bench-4). The two sizes synthesize to 128,221 and 128,624 cells (run synth-1). The
rule of taking the size nearer 50,000 cells cannot separate a difference of
0.3%, so the planned 48 is kept, because N = 36 needs 12.5% more slices for the
same line rate. Every block carries N samples, of which the first 12 are the overlap with the line's
preceding block, so each block brings N-12 new samples. The distributor sends
every block whole, overlap included, so that a slice needs no history of its
own and can take any block of the line.

The inverse size is K = r·N for the ratio r. The interpolation kernel wraps at
both ends of a block, so 6r outputs are discarded at each end. The kept outputs
of a block are those with index m in [6K/N, K-6K/N), which covers the block's
input positions 6 to N-7.

Both engines move two points per cycle, so the slot is T = max(N, K)/2 clk_core
cycles and a block's N samples arrive in N/2 cycles.

.. list-table:: Rates at N = 48
   :header-rows: 1

   * - ratio r
     - K
     - slot T (cycles)
     - new samples in per cycle
     - kept samples per block
     - samples out per cycle
   * - 2/3
     - 32
     - 24
     - 1.5
     - 24
     - 1.0
   * - 1
     - 48
     - 24
     - 1.5
     - 36
     - 1.5
   * - 4/3
     - 64
     - 32
     - 1.125
     - 48
     - 1.5

At N = 36, K is 24, 36 or 48, the slot is 18 cycles at ratios 2/3 and 1 and 24
cycles at 4/3, and the throughput scales by (N-12)/N. Ratio 4/3 is the operating
point of the receiver (1.5 to 2 samples per symbol) and is the sustained
workload.

Data flow
---------

Samples move west to east through a non-stalling pipeline that starts one block
per slot. The only back-pressure is ``smp_ready``.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - clock
     - memories
   * - ``rsmp_framer``
     - input handshake and window, slot sequencer, block store, block descriptor
     - root (ungated)
     - 2 x 32x46
   * - ``rsmp_fft``
     - forward N-point FFT, two lanes
     - clk_core
     -
   * - ``rsmp_bin_mapper``
     - bin store, inverse-order reads, drop, zero-stuff and mask
     - clk_core
     - 4 x 64x28
   * - ``rsmp_ramp``
     - timing phase and carry, phase accumulators, sine and cosine, two complex
       multipliers
     - clk_core
     -
   * - ``rsmp_ifft``
     - inverse K-point FFT, K per block, two lanes
     - clk_core
     -
   * - ``rsmp_out_reorder``
     - rounding to 10 bits, digit-reversed to natural order, kept window
     - clk_core
     - 2 x 32x46
   * - ``rsmp_gearbox``
     - packs kept samples eight to a word
     - clk_core to clk_qtr
     -
   * - ``rsmp_phase_return``
     - captures and sums ``tph_*`` and hands the sum to the ramp
     - clk_qtr to clk_core
     -
   * - ``rsmp_regs``
     - AXI4-Lite slave, staged and applied registers, status
     - clk_half to root
     -
   * - ``rsmp_clocks``
     - scan clock mux, divider counter, three root gates, reset synchronizers
     - all
     -

SRAMs, clock gates, clock muxes and reset synchronizers sit behind the wrappers
``rsmp_sram_32x46`` (fakeram_32x46), ``rsmp_sram_64x28`` (fakeram7_64x28),
``rsmp_clock_gate``, ``rsmp_clock_mux`` and ``rsmp_reset_sync``. The engines
are built from the stage modules ``rsmp_sdf_radix2`` and ``rsmp_sdf_radix3`` and
the complex multiplier ``rsmp_complex_multiply``. Constants are in ``rsmp_pkg``. The twiddle and
ramp tables are in ``rsmp_tables_pkg``, which ``model/gen_tables.py``
generates from the formulas below.

Memories
~~~~~~~~

Every 32x46 word holds an adjacent pair of samples (2m, 2m+1) as
{Q1, I1, Q0, I0}, 10 bits each, in bits 39:0. Bits 45:40 are written as zero.
Every 64x28 word holds one bin as {Q, I}, 14 bits each.

The framer writes a block into one macro of its pair while the forward engine
reads the previous block from the other. The bin buffers are banked by the sign
of the bin frequency (positive half, negative half) and ping-ponged by block, so
the two bins written and the two read in any cycle always fall into different
macros. On each side of a ping-pong pair the first read is issued in the cycle
after the last write. At ratio 1 writes and reads then fill all 2T cycles of a
side, because N/2 + K/2 must not exceed 2T. The output reorder pair is used the
same way.

Arithmetic
----------

Every value is a two's complement integer, and a complex value has real part I
and imaginary part Q of the same width. The operators used below are:

- ``rnd(x, s)`` = (x + 2^(s-1)) >> s, an arithmetic shift that rounds half up.
  ``rnd(x, 0)`` = x.
- ``sat(x, w)`` clips x to [-2^(w-1), 2^(w-1)-1].
- ``round(y)`` for a real number = floor(y + 0.5).
- A complex product (a + jb)(c + jd) = (ac - bd) + j(ad + bc) is formed exactly
  and rounded once, component by component.
- ``j·v`` = -v_Q + j·v_I.

Both rounding and saturation act on each component separately.

Twiddles
~~~~~~~~

A twiddle of exponent e on length L is W = (round(2048·cos(2πe/L)),
round(-2048·sin(2πe/L))) for the forward engine and (round(2048·cos(2πe/L)),
round(+2048·sin(2πe/L))) for the inverse engine, each component clipped to
[-2047, 2047] (12 bits). Where e mod L is 0 the twiddle is not applied: the
value passes with only the stage's scaling.

Stages
~~~~~~

An engine lane of size M computes its transform in place on an array x of M
points through a list of decimation-in-frequency stages. A stage of radix r
(2 or 3) and length L works on each group of L consecutive points (offset g, a
multiple of L). For each j in [0, L/r) it takes a_p = x[g + j + p·L/r] for
p = 0..r-1, forms the r outputs y_q, multiplies y_q by the twiddle of exponent
j·q on length L, scales and saturates, and writes the result to
x[g + j + q·L/r]. After the last stage, position p of the array holds the
lane's output of index k, where k is p with its mixed-radix digits reversed: if
p = d1·(M/r1) + d2·(M/(r1·r2)) + ... + dS, then k = d1 + d2·r1 +
d3·r1·r2 + ...

Radix 2, forward (output 14 bits):

- y0 = sat(rnd(a0 + a1, 1), 14)
- y1 = sat(rnd(a0 - a1, 1), 14) without a twiddle, else
  sat(rnd((a0 - a1)·W, 12), 14)

Radix 2, inverse (output 16 bits):

- y0 = sat(a0 + a1, 16)
- y1 = sat(a0 - a1, 16) without a twiddle, else sat(rnd((a0 - a1)·W, 11), 16)

Radix 3 first forms, exactly, s = a1 + a2, d = a1 - a2, t = 2·a0 - s,
v = rnd(d·3547, 11) (component by component; 3547 = round(2048·sqrt(3))) and
the doubled outputs:

- forward: z0 = 2·(a0 + s), z1 = t - j·v, z2 = t + j·v
- inverse: z0 = 2·(a0 + s), z1 = t + j·v, z2 = t - j·v

Radix 3, forward (output 14 bits): y_q = sat(rnd(z_q, 3), 14) without a twiddle,
else sat(rnd(z_q·W, 14), 14). Radix 3, inverse (output 16 bits):
y_q = sat(rnd(z_q, 1), 16) without a twiddle, else sat(rnd(z_q·W, 12), 16).

A forward radix-2 stage therefore scales by 1/2 and a forward radix-3 stage by
1/4; inverse stages have a gain of one.

Stage lists
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - N
     - lane
     - stages (radix, length), first to last
   * - 48
     - forward, M = 24
     - (3, 24) (2, 8) (2, 4) (2, 2)
   * - 48
     - inverse, M = 32
     - (2, 32) (2, 16) (2, 8) (2, 4) (2, 2)
   * - 48
     - inverse, M = 24
     - (3, 24) (2, 8) (2, 4) (2, 2)
   * - 48
     - inverse, M = 16
     - (2, 16) (2, 8) (2, 4) (2, 2)
   * - 36
     - forward, M = 18
     - (3, 18) (2, 6) (3, 3)
   * - 36
     - inverse, M = 24
     - (2, 24) (2, 12) (2, 6) (3, 3)
   * - 36
     - inverse, M = 18
     - (3, 18) (2, 6) (3, 3)
   * - 36
     - inverse, M = 12
     - (2, 12) (2, 6) (3, 3)

Every stage has a fixed length, so one inverse chain serves every K of a
``BLOCK_POINTS`` value: (2, 32) (3, 24) (2, 16) (2, 8) (2, 4) (2, 2) at N = 48
and (2, 24) (3, 18) (2, 12) (2, 6) (3, 3) at N = 36, where a block bypasses the
stages that its list leaves out.

Forward engine
~~~~~~~~~~~~~~

Lane 0 takes the block's even samples and lane 1 its odd samples, each as
sat(8·x, 14) (that is, the 10-bit sample shifted left by three), and each runs
the forward stage list of size N/2. The lanes give E[k] and O[k] for the same k
in the same cycle. A final radix-2 butterfly combines them:

- P = O[k] for k = 0, else P = rnd(O[k]·W, 11) with the forward twiddle of
  exponent k on length N (P is kept at 16 bits, not saturated)
- X[k] = sat(rnd(E[k] + P, 1), 14), X[k + N/2] = sat(rnd(E[k] - P, 1), 14)

The forward engine scales by 8/64 overall, so X = DFT_N(x)/8 at both values of
N.

Bin mapping
~~~~~~~~~~~

The inverse engine takes the pair (q, q + K/2) for q = 0..K/2-1 in natural
order. Lane 0 carries bin q, of frequency q, and lane 1 carries bin q + K/2, of
frequency f = q - K/2. A bin of frequency f is:

- zero if |f| >= N/2 (zero-stuffed without a read);
- zero if bit (f mod K) of the block's bin mask is clear;
- otherwise X[f mod N], read from the positive bank (f >= 0, address f) or the
  negative bank (f < 0, address f + N/2).

Ramp
~~~~

Bin q of lane l is rotated by exp(-j·2π·f·tau/K), where f is its frequency and
tau is the block's timing phase in output samples. The phase is a 24-bit
fraction of a turn. Lane 0 starts a block at 0 and lane 1 at tau_code·2^7 (mod
2^24), where tau_code is the 16-bit code of tau (LSB 2^-16 sample). Both lanes
add step = -rnd(tau_code·R_K, 12) every bin, where R_K = round(2^20/K)
(16384, 21845, 32768, 29127 and 43691 for K = 64, 48, 32, 36 and 24).

The table index is rnd(phase, 14) mod 1024, and the rotation is
c + j·s with c = round(A·cos(2π·index/1024)) and s = round(A·sin(2π·index/1024)),
12 bits each. The rotated bin is sat(rnd(bin·(c + j·s), 11), 14). The ramp
amplitude A is round(2048·32/N), 1365 at N = 48 and 1820 at N = 36. It folds the
resampler's gain into the ramp, so that the inverse engine needs no multiplier
for it.

Inverse engine
~~~~~~~~~~~~~~

A radix-2 decimation-in-frequency first stage splits the block. With a = bin q
and b = bin q + K/2 after the ramp, lane 0 takes sat(a + b, 16) and lane 1 takes
sat(a - b, 16) for q = 0, else sat(rnd((a - b)·W, 11), 16) with the inverse
twiddle of exponent q on length K. Each lane runs the inverse stage list of size
K/2. The split factors come from a table indexed by ratio and q. It is read a
cycle ahead for all three ratios, from the index before the ramp's last delay
stage, and the split stage only selects by ratio. Lane 0 gives the even outputs and lane 1 the odd outputs, so each cycle
emits the adjacent pair (2j, 2j+1), with j in digit-reversed order.

Output
~~~~~~

An output sample is sat(rnd(y, 2), 10) of the inverse engine's 16-bit output y,
for I and Q. With the forward scale of 1/8, the ramp gain of 32/N and the final
shift by 2, the fixed-point chain has the gain of an ideal resampler,
y[m] = (1/N)·sum over f of X(f)·exp(j·2π·f·(m - tau)/K).

Accuracy
~~~~~~~~

The model (``model/``) measures the fixed-point chain against a double-precision
continuous-stream resampler (sinc-kernel interpolation of the whole stream at
the same delay), per output position in the block, for every ratio and for tau
of -0.5, 0 and +0.49. The figures and the run that produced them are in
``doc/accuracy.rst``.

Timing phase and configuration
------------------------------

tau is a 16-bit two's complement fraction of one output sample,
tau_code in [-32768, 32767]. It belongs to the ramp: at each block boundary of
the ramp (the cycle in which it takes a block's first bin), with the block's
slope, the summed returns R handed to it by ``rsmp_phase_return``, and the
slice's stride S and position p on its line:

- m = p + 1 for the first block after ``rst_n``, and S for every later block
- wide = tau_code(previous block) + m·slope + R
- tau_code(block) = wide mod 2^16, read as signed
- d = slope + R at position 0 and d = slope at any other position, the phase
  step from the line's preceding block
- carry = -((tau_code(block) - d + 2^15) >> 16), an arithmetic shift, clipped
  to [-3, 3]

R is kept at 24 bits and saturates there. A carry outside [-3, 3] is clipped
and sets the sticky status bit ``phase_clipped``. ``rst_n`` sets tau_code to 0.

The carry is the change of the line's whole-sample delay since its preceding
block. It travels with the block and moves the start of that block's kept
window, which becomes [6K/N - carry, K - 6K/N), so that 47 or 49 samples are
kept at ratio 4/3 for a carry of -1 or +1. The output time base then has no
slip or repeat. The margin at each end (6K/N samples, 4 at ratio 2/3) absorbs a
carry of up to 3, so a block may move tau by at most 3.5 samples in total
(slope and returns together); the clock recovery asks for far less (20 ppm is
63 LSB a block at 4/3).

A slice alone on its line has stride 1 and position 0, so m is 1 and d is the
whole phase step of the block. Where S slices share a line in turns, each has
stride S, the line's per-block step as slope, and its own position p from 0 to
S - 1: in every slot the slice at position p takes line block Sn + p, so the
line's blocks Sn to Sn + S - 1 pass through its S slices side by side. The
line's slices are reset together, by one ``rst_n`` with one reset sequence, so
that their slots coincide, and get the same returns (one ``tph_phase`` and
``tph_valid`` for the line), so that every return reaches the S blocks of one
slot. The line starts at tau 0 before its block 0: the first block of the slice
at position p is line block p and takes p + 1 steps. Each later block takes the
S steps of the line since the slice's previous block, and the returns of its
slot. A return moves the line's phase from the slot's block at position 0 on,
so only that block counts it in its step d, and every slice takes its carry
against the tau of the line's preceding block. The line then keeps one output
time base, moved by exactly its slope and its returns.

Configuration is written into staged registers over AXI4-Lite and made active
by the self-clearing apply bit. The framer takes the staged set into the applied
set when a block's input window opens and apply is pending, so every block uses
exactly one whole configuration. The set travels with the block as its
descriptor: ratio, bin mask, slope, steps (m, which the framer forms as the
window closes) and lead (position 0). If the ratio changes, the window
does not open until the pipeline has drained, so no engine holds blocks of two
sizes. A reset of ``s_axi_aresetn`` alone clears the staged registers and the
apply bit and leaves the applied set.

Block schedule and latency
--------------------------

The divider counter counts root cycles 0, 1, 2, 3. The edge at which it goes
from 3 to 0 is the terminal count, and clk_half and clk_qtr rise at it. The
slot sequencer runs on the root beside the counter and never stops after
reset. Slot starts S follow every T cycles, and the first one after
reset or after a ratio change is at a terminal count. With T a multiple of four
every slot starts at a terminal count. At N = 36 and T = 18 every other slot
starts two cycles after one; that block's output still reaches the gearbox at a
fixed distance from its acceptance, because the output reorder reads the kept
words of a block whose slot starts mid-clk_qtr two cycles later.

The input window of a slot covers the N/2 cycles S-N/2 to S-1. ``smp_ready``
rises right after clk_core edge S-N/2, and a block's words are transferred back
to back at edges S-N/2+1 to S, two samples an edge. The last word is taken at
the slot start, which after a reset or a ratio change is a terminal count. With
T = N/2 the windows follow each other without a gap, so ``smp_ready`` can stay
high through a stream.

Every unit has a fixed delay from the slot start. The offsets below are those
of the design at N = 48, ratio 4/3 (K = 64, T = 32), for a block with carry 0
that finds the gearbox empty (run latency-1):

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - block position 6 (word 3) accepted at edge S-20, to the slot start
     - 20
   * - slot start to the first forward input (framer read and register)
     - 3
   * - forward engine, first input to last output (23 + 23 + 14 of pipeline)
     - 60
   * - bin buffer, last bin to first bin read out
     - 2
   * - ramp: tau, step, accumulator, table, multiplier
     - 7
   * - inverse engine, first input to last output (31 + 31 + 14 of pipeline)
     - 76
   * - output reorder, rounding register and last write to first kept sample
     - 4
   * - gearbox packing and clk_qtr alignment to the presenting edge
     - 4
   * - position 6, first sample of the first kept word, presented at S+156
     - 176

The six kept words are presented at S+156, S+160 and so on to S+176. Position
36, accepted at S-5, is the first sample of the last kept word and waits
longest, 181 cycles, because at ratio 4/3 a word's eight samples arrive over
three input cycles while words leave one per clk_qtr cycle. At ratio 2/3 the
samples accepted earliest wait longest. At N = 36 and ratio 4/3 the same two
figures are 142 (position 6) and 145 (position 24). The ramp needs seven
cycles, because tau and the per-bin step must be formed from the returns and
the descriptor before the second bin can be accumulated. Each engine may spend
14 pipeline registers on arithmetic.

Latency also depends on how many samples earlier blocks left waiting in the
gearbox, and at N = 36 on the slot phase. At ratio 4/3 the largest latency of a
block is 181 with the gearbox empty, and up to 193 once earlier carries have
changed the gearbox's fill, whatever the block's own carry (182 to 193 over the
blocks of the ``carry`` run after its first carry). At N = 36 it alternates by
two cycles between slots that start at a terminal count and slots that start
two cycles after one: 118 and 116 at ratio 2/3, 130 and 128 at ratio 1. Every
case is within the limit of 200 cycles.

Latency is counted for every kept output sample m of a block, from the clk_core
edge that accepted input position floor(m·N/K) of that block to the clk_qtr edge
at which the slice presents the word holding the sample on ``eq_data`` (with
``eq_valid``), one clk_qtr period before the equalizer takes it.

At ratio 1 a block keeps 36 samples (4.5 words), so up to seven samples wait
in the gearbox across an empty slot. They are never padded or dropped, and the
latency limit holds while blocks arrive in every slot.

Returns are handed to the ramp at fixed points of the schedule. For every slot
that carries a block, the sum of the returns sampled at clk_qtr edges up to and
including the last clk_qtr edge at or before S+H, and not yet handed on, goes to
that block. H is 60 at N = 48 and 48 at N = 36. The ramp takes the block's first
bin no earlier than S+H+2. Returns keep being summed while the slice is idle,
and go to the next block.

Unit interfaces
---------------

Units pass blocks as streams. A stream has ``valid``, ``first`` (the block's
first word) and ``last``, an index, data, and the block descriptor, which is
valid with ``first``. A unit that holds several blocks at once keeps one copy of
the descriptor for each. Names below are the top's nets.

.. list-table::
   :header-rows: 1

   * - stream
     - from, to
     - index
     - data
     - descriptor
   * - ``frame_*``
     - framer, forward engine
     - word m, natural order
     - 40 bits, samples 2m and 2m+1
     - ratio, mask, slope, steps, lead
   * - ``bin_*``
     - forward engine, bin mapper
     - k, digit-reversed
     - X[k] and X[k+N/2], 28 bits each
     - ratio, mask, slope, steps, lead
   * - ``map_*``
     - bin mapper, ramp
     - q, natural order
     - bins q and q+K/2, 28 bits each
     - ratio, slope, steps, lead
   * - ``rot_*``
     - ramp, inverse engine
     - q, natural order
     - rotated bins, 28 bits each
     - ratio, carry
   * - ``inv_*``
     - inverse engine, output reorder
     - j, digit-reversed
     - outputs 2j and 2j+1, 32 bits each
     - ratio, carry
   * - ``kept_*``
     - output reorder, gearbox
     - none
     - one or two 20-bit samples, with a count
     - none

Each unit also reports ``busy`` while it holds any part of a block. The framer
opens a window with a new ratio only when every unit is idle, and asks for the
clk_core gate while any unit is busy or a block is arriving.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - sinks
   * - clk_core
     - port ``clk_core``, through the scan mux (the root) and the clk_core root
       gate
     - 1.0 ns
     - datapath and its macros
   * - root
     - the scan mux output, ungated
     - 1.0 ns
     - divider, slot sequencer, gate enables, framer and its macros, reset
       synchronizers of the clk_core domain
   * - clk_half
     - clk_half root gate, enabled every second root edge
     - 2.0 ns
     - AXI side of ``rsmp_regs``
   * - clk_qtr
     - clk_qtr root gate, enabled every fourth root edge
     - 4.0 ns
     - output side of the gearbox, ``rsmp_phase_return``
   * - scan_clk
     - port ``scan_clk``, through the scan mux
     - 10 ns, shift mode only
     - every scan flop

The root cluster sits at the die centre: the scan mux (select ``scan_mode``) and
three root gates of one ICG cell (ICGx5 in the layout). The root clocks the 2-bit divider counter,
the slot sequencer and the gate enables. The clk_core gate is enabled while the
pipeline is busy, a block is arriving or the clk_core domain is in reset, and
opens and closes only at the terminal count. The clk_half and clk_qtr gates are
enabled at every second and every fourth root edge. clk_half and clk_qtr are
generated clocks on their gates' outputs, rising every 2 and 4 ns and high for
0.5 ns, and are never idle-gated, so AXI4-Lite and the timing-phase return work
while the slice is idle. The divider flops drive only enables, so every domain's
clock passes through exactly one gate of the same cell, and the divided clocks
match clk_core at every corner.

The divider counter has no reset. It is cleared by ``div_sync``, which is
honoured only while ``rst_n`` is asserted, so every slice that saw the same
strobe is in phase.

Fine-grained gates (inserted by synthesis) cover every register bank with an
enable, each sized to drive its flops without a buffer. Every gate's test enable
is driven by ``scan_en``, so in shift mode every flop sees scan_clk.

Insertion budget from the ``clk_core`` pin at SS, in ps: pin to root cluster 35
(the pin sits at mid-height on the west edge, 48 um from the centre), scan mux
35, root gate 30, tree to the leaf gates 160, leaf gate 45, margin 45, total
350. The divided clocks have the same chain. Ratio paths (clk_core to clk_half
or clk_qtr and back) are single register-to-register transfers timed at one
clk_core period, with no multicycle path. Their registers are placed close
together, and the trees are balanced at them to 80 ps.

Clock tree
~~~~~~~~~~

The tree is built after placement by the flow's clock hooks
(``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``):

Every cell on the clock path (buffers, the scan mux and all clock gates) is
SLVT, since with LVT the insertion from the pin was 490 ps (run route-2).

1. A BUFx12 at the ``clk_core`` pin drives the wire to the root cluster.
2. The scan mux, the three root gates, their enable flops and the divider
   counter are placed in the gap at the middle of the bin-buffer column. The
   mux drives the three root gates and one BUFx12 (``clk_free_buffer``) that
   feeds every other root sink, so no buffer stands between the mux and the
   root gates. The root gates become ICGx5, whose clock pin loads the mux with
   2.2 fF against 5.9 fF for the ICGx8DC that the RTL names (run cts-8).
3. A leaf gate's registers are halved across their longer side until each
   part holds at most 16 registers within 25 um either way, and the gate is
   cloned once for each part, so that every leaf gate drives its registers
   without a buffer. Every leaf gate is then placed at the centre of its
   registers and sized for a load of one per register and one per 4 um of the
   registers' half-perimeter (ICGx1 to ICGx4 for up to 4, 8, 12 and more).
   Cutting by columns alone had left a clone 110 um from two of its registers,
   with 81.6 ps of clock slew at TT (run route-9).
4. The tree builder buffers only the nets below the root gates and the free
   buffer (``clk_gated``, ``clk_half``, ``clk_qtr``, ``clk_free``), with BUFx12
   and clusters of up to 30 registers. Leaf gates are sinks of these trees.
5. A buffer that the tree builder puts on one of these nets to drive only the
   first buffer of a tree is taken out. Every branch that leaves the four nets
   is then delayed with whole BUFx12 towards the mean arrival of the latest
   branch, never past it, so that the registers of all three domains, those
   behind leaf gates included, see the clock together and the latest branch
   sets the insertion delay. This is where the ratio-path registers are
   balanced.
6. The SRAM clock pins are held out of the tree builder. Each then gets a
   BUFx12 beside its pin, fed from the same net as the nearest leaf buffer of
   its own tree, so that it is clocked with the registers around it.
7. The stage bypass selects (``bypass_stage``) that sit on a leaf buffer take
   their clock from that buffer's input, about 35 ps early at SS. Each drives
   a whole stage's output mux, and the paths from it through the next stages'
   adders were the worst of the design (run cts-8).
8. After the first setup repair, every register whose worst launched path has
   less than 10 ps of setup slack, and whose own input has 80 ps or more, is
   clocked one level early: the early registers below one parent buffer move
   to BUFx12 of their own (up to 24 registers each), fed from the parent's
   input. This is done in up to three rounds, with timing updated between
   them, and at most two levels for a register. The scan input that follows
   an early register in its chain gets two BUFx2 per level against hold.
   Repair then runs again for setup and hold. This useful skew serves the
   sums of the three-slice multipliers, whose adders are the deepest logic of
   the design and take every partial product of their multiplier (run
   route-7). It leaves the insertion delay as it was, where delaying the
   capturing sums instead had set it at 363.9 ps (run route-9). The registers
   are the ones listed by ``post_cts:`` in the clock-tree log.

After the final report, ``make signoff`` runs an ECO stage on the routed and
filled database: every LVT or RVT cell on a setup path under 5 ps at SS
becomes its SLVT twin, which keeps footprint and pins, so the routing stands,
and the final report and GDS are made again (``flow/eco_vt.tcl``, run route-9).

Resets
~~~~~~

``rst_n`` resets the root, clk_core and clk_qtr domains, and ``s_axi_aresetn``
resets the clk_half domain. Each domain has its own ``rsmp_reset_sync`` on its
own ungated clock (the root for the root and clk_core domains). Its first two
stages assert at once and release after two edges. Two further stages give the
domain's reset, asserted and released on the clock, which drives synchronous
resets, gate enables and state, and holds the domain's ready and valid outputs
low (``smp_ready``, ``eq_valid`` and the AXI ready and valid outputs). After the
reset input is asserted, these outputs fall right after the second edge of the
domain's clock and the domain's state enters reset at the third, so a running
neighbour sees them change only as timed outputs of their clock, and no
transfer completes into logic that is in reset. The domain leaves reset after
the fourth edge that follows the release. An assertion inside the setup window
of the third stage at the first edge can move all of this one edge later.
Assertion reaches every register of a domain at the same edge.

Datapath registers have no reset. Control registers take the domain's reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. A domain
in reset holds its root and leaf gates open, so the reset reaches every
register. The minimum lengths, which cover the synchronizer, the wait for a
terminal count and a clear pipeline, are given in the interface specification.
In scan mode the synchronizers are bypassed.

Modes
~~~~~

``func``: one constraint set for all three ratios, ``scan_mode`` = 0,
``scan_en`` = 0. ``shift``: ``scan_mode`` = 1, ``scan_en`` = 1, every flop on
scan_clk, eight chains. Sign-off reads ``constraints/func.sdc`` and
``constraints/shift.sdc``. The flow reads ``constraints/flow.sdc``, which leaves
``scan_mode`` and ``scan_en`` free, because a gate whose test enable is held at
1 passes no edge in OpenSTA and shift paths would get no hold repair. Chains are
stitched by location after placement, with a lockup latch where a chain changes
clock tree, and none ends on a synchronizer stage.

Floorplan
---------

The plan's estimate was 50,000 cells of about 0.14 um2, 6,900 um2 with 620
um2 of macros, which at 54% and 2:3 gave a core of about 96 x 144 um. The first
synthesis gave about 128,000 cells and 16,400 um2 (runs synth-1 and place-3),
and 133,765 cells and 17,111 um2 after the multipliers were pipelined (place-5).
Two thirds of the engines' cells are the twiddle multipliers that the exact
per-stage arithmetic needs, and every flop is a DFFHQNx1 with an inverter behind
it, since the one flop with a true output has no scan twin. At 54% and 2:3 the
core was 145.638 x 218.43 um (run place-5), and that outline was fixed at RTL
freeze. The split-table change after the freeze brought synthesis to 115,247
cells and 15,348 um2, 48% of that core (run route-3), so the core was sized
again: 137.7 x 206.55 um (765 rows of 2,550 sites, 54.0% at synthesis), inside
margins of 2.16 um at the sides and 3.24 um at top and bottom, so that the die,
142.02 x 213.03 um, is 2:3 as well. The outline is set in the flow
configuration.

The outline is a limit of this specification: the die area is at most
30,260 um2. The figure follows from the sizing above: 15,348 um2 of cells at
54% fill a core of 28,422 um2; at 2:3 and on the kit's grid (rows of 0.27 um,
sites of 0.054 um) that is 765 rows of 2,550 sites, 137.7 x 206.55 um =
28,442 um2; the margins of 2.16 and 3.24 um keep the die at 2:3,
142.02 x 213.03 um = 30,254.5 um2, which the limit rounds up to the next
10 um2. The sign-off run checks it as a goal on the routed die.

- Pins: west ``smp_*`` centred on the framer macros with ``clk_core`` at
  mid-height among them, east ``eq_*`` and ``tph_*`` along the gearbox, south
  AXI4-Lite, north reset, divider sync and test. One table holds the pin order
  along each edge (``flow/pin_order.tcl``).
- Macros (pins on the left edge, M4): the framer pair near the west edge,
  mirrored so that the pins face east; the bin buffers as a column of four at
  the die's middle, between the engines; the output pair near the east edge,
  pins facing west towards the inverse engine. Each keeps a routing and
  hold-buffer channel in front of its pins.
- Logic follows in bands west to east: framer, forward engine, mapper and ramp,
  inverse engine, reorder and gearbox. The clock root cluster is at the die
  centre.
- Power grid: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps
  (0.544 um) and M8 straps at 10.8 um, and M9 straps at 21.6 um, which are the
  block's supply pins. Macros get M5 straps across their M4 pins, joined to
  the M6 straps beside them. The M7 straps take that current up to M8 at every
  M6 crossing. Signal routing stays on M1 to M7. Both M8 straps of a pair lie
  in the gap between two M6 pairs, so that the stacks from M5 to M8 of either
  net land clear of the other net's M6.
- Routing uses M2 to M7. The kit's technology LEF has no antenna rules, so
  the flow runs no antenna repair and sign-off's antenna check does not
  apply.
- Scan chains are stitched band by band (bands of 10.8 um, serpentine within
  a band), so that a chain's links are short and horizontal.

Power
-----

Idle means ``smp_valid`` low with clk_core running. Once the pipeline has
drained, the clk_core root gate closes at the next terminal count. The scan mux,
the divider counter, the slot sequencer, the gate enables, the framer's input
stage and the clk_half and clk_qtr trees up to their leaf gates keep toggling.
Full load is the ratio 4/3 workload. Idle standard-cell power must stay at most
15% of full load, and at least 90% of flops sit behind clock gates. LVT is the
primary threshold (flops); SLVT is used on the clock path, the twiddle and ramp
multipliers and the bin-buffer read paths, at most 35% of instances; RVT goes
on paths with slack.

Release 1.2 takes leakage back on the routed database (``make eco-leak``,
``flow/eco_leak.tcl``, run leak-1). A logic cell or flop moves to its twin of
a higher threshold voltage (SLVT to LVT or RVT, LVT to RVT), which keeps
footprint and pins, wherever every path through it keeps at least 20 ps of
setup slack at SS in both modes after the swap, timed with sign-off's
parasitics, derates and uncertainty. The 20 ps keep the slowed paths clear of
the 4 to 6 ps by which a parent's flat timing reads the block worse. No cell
moves and no wire changes. The clock network keeps its masters: clock
buffers and inverters, every clock gate, the scan mux, the divider's flops
and the rest of the root cluster, with the logic that feeds the root cluster.
Flops with less than 20 ps of hold at any corner and mode keep theirs too,
since an RVT flop needs up to about 10 ps more hold time at FF. Cells whose
slack takes the whole swap go to RVT at once. The others move one step at a
time, in order of leakage saved per ps of delay that the twin added, and each
swap is timed again and kept only if the guard holds, no driver of the cell
loses slack below the guard and the slew at its loads stays under 300 ps.

After release 1.2, 82.0% of the instances are RVT, 11.6% LVT and 6.4% SLVT,
against 66.4%, 20.3% and 13.3% before. The idle standard cells' leakage at
SS is held at most 1.75 mW, 35% below release 1.1's 2.686 mW.

ECO readiness
-------------

Release 1.3 placed groups of spare cells in the fill of release 1.2's routed
database, so that a logic fix found after the base layers are made can be
wired in the metal layers alone. The cells, wires, clock tree and ports of
release 1.2 are kept (``make eco-spare``, ``scripts/spare_plan.py`` and
``flow/eco_spare.tcl``). The stage runs on the release 1.2 database of commit
af733b4 and is not part of the current layout, which holds no spare cells.

A group holds what a metal-only fix of this block most often needs in any of
its clock domains: inverting or gating a control, selecting between two
sources, comparing bits, adding a register stage, and adding a sticky status
bit with its clear (a flop with an AND-OR or OR-AND feedback).

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - count in a group
     - use
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 2
     - invert a control, or the select of the AND-OR select
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - drive a local net, delay a hold path
   * - NAND, NOR
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 1 each
     - gate a control, combine compare bits
   * - AND-OR, OR-AND
     - ``AO21x1_ASAP7_75t_L``, ``OA21x2_ASAP7_75t_L``
     - 1 each
     - set and clear terms of a sticky bit, gating
   * - XOR
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - compare two bits, invert under control
   * - 2:1 select
     - ``AO22x1_ASAP7_75t_L`` with an inverter
     - 1
     - select between two sources
   * - flop
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - add a register stage
   * - flop with asynchronous set and reset
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - 1
     - a status bit that the reset must clear
   * - tie cells
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - one low beside each spare, one high beside the reset flop
     - hold every spare input at a constant

Drive strengths are x1 and x2, so that a spare can drive a local net of a
few loads. The kit has no 2:1 multiplexer among its cells, so the select is
the AND-OR form. The flops have an inverting output only, as every flop of
the block has.

The spares are LVT. A metal-only change cannot change a threshold voltage
later, and a spare that lands on a fix's path must be about as fast as the
cells around it. The block's tight paths run through LVT and SLVT cells, and
at SS an RVT NAND2, inverter or AND-OR is 23 to 33% slower than its LVT twin
(rising delay at the middle of the kit's tables). A group of LVT spares leaks about
82 nW at SS and 8.5 nW at TT, against 12 nW and 0.9 nW in RVT and 524 nW and
86 nW in SLVT (the kit's Liberty, averaged over the input states). With
their inputs tied, the 110 groups of run spare-1 added 0.016 mW to the idle
standard-cell leakage at SS (1.653 to 1.669 mW), against a margin of
0.097 mW to the idle leakage limit. SLVT would take more than half of that
margin.

Group centres lie on a staggered lattice over the core: 17 rows 12.91 um
apart from edge to edge, with centres 22.95 um apart along a row and every
other row shifted by half of that. No point of the core is then more than
12.2 um (Manhattan) from a centre, which leaves 7.8 um for the spread of a
group within the 20 um that a fix may reach. The units' logic fills the core
outside the macros evenly (runs/place-7 and the layout pictures), so the
lattice is uniform. A centre that finds no room, mostly beside the SRAMs and
at the core's edge, moves up to 8 um toward the middle of the core, and
groups are added where logic cells are still beyond 20 um. Every logic cell
is then within 20 um of the farthest member of a complete group. The spare
area is about 1% of the standard-cell area and at most 2%.

A spare and its tie cells take only sites of the fill step's cells. In this
kit's flow the fill step places the ``DECAPx*`` cells as fill (they are in
the platform's fill list and in the LEF's spacer class), and after it no run
of plain filler is wider than four sites, so the spares take decap sites
too. The planner prefers filler sites, and the decap area taken is counted
in the run record. A spare keeps two sites of fill from every other cell, so
that no existing cell's pin access changes. It goes only where no existing
M1 or V1 shape lies over it, where its own M2 and V1 (the flops and the XOR
have inner M2 straps, and the XOR's inputs and the reset flop's set and
reset have M2 in their pins; pins are read since run spare-3, whose sign-off
LVS found existing wires shorted to them) keep the M2 spacing to every existing wire, and where
one M2 track free of existing wires crosses every pin of each tie net. A
spare may be mirrored about its vertical axis, which the site allows, to
find such a place. Every input is tied by a tie cell of its own spare: sets
and resets high, every other input, the flops' clocks included, low.
Outputs are left open, and no spare is on a clock tree or a scan chain.
Instance names are ``spare_g<group>_<kind>``, tie cells
``spare_g<group>_<kind>_tielo`` and ``_tiehi``, and tie nets
``spare_g<group>_<kind>_lo`` and ``_hi``.

The reset flop's four inner M2 straps cross four of a row's seven M2 tracks,
so it finds room least often. Each group is therefore formed around its
reset flop, which may lie up to 9 um across and 14 rows from the lattice
point. Next to the inverse engine's densest M2 no such compact group finds
room within reach of some cells (in run spare-2, 170 logic cells lay up to
22.55 um from every complete group). There the planner adds a cover group:
each of its kinds, the reset flop first, takes the free site nearest the
uncovered cell on its own, as long as the farthest member stays within
20 um of that cell and of the uncovered cells within 3 um of it. A cover
group holds every kind and is tied, named and checked like the others; its
members are only spread wider. Since the sites near the densest M2 that
hold a reset flop are few, the planner plans again, up to five times, while
cells are left beyond reach, each time placing cover groups first for every
cell that an earlier plan left beyond reach, those nearest the core's edge
first. In run spare-3 the first plan left 62 cells beyond reach and the
fifth 8, at the core's right edge above the right SRAM column, 20.03 to
20.57 um from every complete group: no free site within 20 um of them holds
the reset flop and its tie cells.

A routing round that moves a spare keeps the cells that only its group
reaches within reach where it can. Where no site does, the spare moves to
the nearest site that routes, and cells that the move leaves beyond reach
get a cover group of their own if a reset flop finds room. In run spare-3
the reset flop of group g038, whose tie-high wire touched an existing M2
wire, moved 15 um and left 145 cells up to 24.08 um from every complete
group, and no cover group found room for them. The goal that every logic
cell lies within 20 um of a complete group is not met: 153 cells are beyond
it in release 1.3's database.

The stage removes the fill under the new cells, routes only the tie nets,
fills the rest of the freed sites again and writes the final database and
GDS. No placement step runs, so no existing cell moves. The tie nets are
routed in a scratch design read from the placed DEF, in which the cells
around the groups stay and every existing wire there becomes a routing
obstruction, so the router cannot move an existing wire, and their wires are
then copied into the database. The router left some tie wires meeting an
existing wire edge to edge without reporting them (run spare-2), so the
stage also counts every shape of a routed net that touches an obstruction as
a violation. Spares whose tie
nets the router cannot finish without a violation move to other sites in a
second round, up to six rounds. The stage's check
(``make spare-check``) stops if an existing cell moved or changed master, an
existing net changed its connections or its wires, a spare input floats, a
spare pin is on a clock network, a tie wire or a spare's inner M2 or V1
touches an existing wire, a group lacks a kind, the worst setup at SS in either mode falls
more than 0.5 ps below release 1.2's, hold is under 5 ps anywhere, or a slew
or capacitance limit breaks. It is timed with sign-off's parasitics of the
new database. ``make eco-spare-bad`` shows it stopping on a floating input,
a spare flop on a clk_qtr leaf net and a moved cell. The spread is checked
apart (``make spare-spread``, the same script), so that a cell beyond reach
fails ``make signoff`` without keeping the release run and the other checks
from running: it fails if a logic cell lies more than 20 um from the
farthest member of every complete group, tie cells included, or if the
spare area passes 2% of the standard-cell area.
