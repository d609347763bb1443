Accuracy of sopron-rsmp
=======================

The fixed-point chain of the specification is compared with a double-precision
resampler that interpolates the whole input stream with an ideal low-pass
(sinc) kernel, at the same ratio and the same delay. The reference passes the
input Nyquist band, narrowed to the output Nyquist band at ratio 2/3. Every
output that a block keeps is compared with the reference value at the same
instant of the line, with tau held fixed and a carry of zero.

Errors are given per I or Q component in LSB of the 10-bit output, and in dB
relative to a full-scale tone (362 LSB RMS per component). The tables split
the error of the model against the stream reference into two parts: a
double-precision block resampler (the same bins and kept window, without
rounding) against the stream reference, which is the error of the
overlap-save method itself, and the model against that block resampler,
which is the error of the fixed-point arithmetic.

Results
-------

The arithmetic adds 0.63 to 0.84 LSB RMS (-53 dB at worst) and never
more than 3.9 LSB on these inputs. Most of it comes from the 14-bit bins, which hold the
forward output at 1/8 of the DFT, and from the 14-bit ramp output.

The method error is larger and sets the accuracy of the slice. For the
band of 0.60 at N = 48 the model is within 1.99 to 2.06 LSB RMS of
the stream at ratio 4/3, 2.00 to 2.06 at ratio 1 and 2.92 to 3.78
at ratio 2/3, about 45 dB and 40 dB below full scale. Two causes add up.
The block is transformed without a window, so the jump between its last and
first sample leaks into every bin, and the six samples of margin at each end
leave that leakage in the kept outputs. The bin at the input Nyquist
frequency is always dropped, which alone costs
1.84 LSB RMS at ratio 1 and tau 0, where the block resampler otherwise
returns the input samples exactly.

The error near the ends of the kept window is large. The first and last kept
outputs reach up to 6.47 LSB RMS, against a median of 1.92 over
the positions of a window. At ratio 2/3 with a signal that fills the band
of 0.70 (28 GBd at 1.5 samples per symbol with a roll-off of about 0.05)
the error rises to 25 to 29 dB below full scale, because the brick-wall
cut at the output Nyquist frequency falls on bins that carry the leakage.

An impulse of 400 LSB leaves errors of up to 24.0 LSB in the output stream
(at most 12.1 LSB within two samples of the impulse). The largest errors
appear at the last or first kept outputs of a block when the impulse lies
just outside that block, about 6.5 samples away, where the block cannot see
it although the ideal response there is still about 5% of the impulse. At
ratio 2/3 an impulse at the start of a block also wraps around to the
block's last kept outputs.

The figures were produced by ``python3 model/accuracy.py`` from fixed inputs:
60 blocks cut from one period of a complex Gaussian signal with a flat
spectrum, 100 LSB RMS per component and rounded to 10 bits, drawn by the
numpy default generator with seed 20240 at N = 48 and 20241 at N = 36. The
signal band is a fraction of the input sample rate, two-sided. Because the
stream is one period of a band-limited signal, the reference interpolates it
without truncation error.

Band 0.60 at N = 48
-------------------

.. list-table::
   :header-rows: 1

   * - ratio
     - tau
     - model against stream (RMS / max, LSB)
     - block resampler against stream
     - model against block resampler
   * - 2/3
     - -0.5
     - 3.75 / 15.9 (-39.7 dB)
     - 3.69 / 16.0 (-39.8 dB)
     - 0.68 / 2.2 (-54.5 dB)
   * - 2/3
     - 0
     - 2.92 / 16.0 (-41.9 dB)
     - 2.85 / 15.7 (-42.1 dB)
     - 0.65 / 2.2 (-55.0 dB)
   * - 2/3
     - +0.49
     - 3.78 / 15.6 (-39.6 dB)
     - 3.73 / 16.1 (-39.8 dB)
     - 0.70 / 2.5 (-54.3 dB)
   * - 1
     - -0.5
     - 2.06 / 11.9 (-44.9 dB)
     - 1.88 / 11.3 (-45.7 dB)
     - 0.82 / 3.0 (-52.9 dB)
   * - 1
     - 0
     - 2.00 / 7.0 (-45.1 dB)
     - 1.84 / 4.7 (-45.9 dB)
     - 0.79 / 3.0 (-53.2 dB)
   * - 1
     - +0.49
     - 2.03 / 10.1 (-45.0 dB)
     - 1.88 / 11.2 (-45.7 dB)
     - 0.81 / 3.5 (-53.0 dB)
   * - 4/3
     - -0.5
     - 1.99 / 10.6 (-45.2 dB)
     - 1.81 / 9.0 (-46.0 dB)
     - 0.82 / 3.4 (-52.9 dB)
   * - 4/3
     - 0
     - 2.06 / 10.3 (-44.9 dB)
     - 1.89 / 10.8 (-45.6 dB)
     - 0.79 / 3.9 (-53.2 dB)
   * - 4/3
     - +0.49
     - 2.04 / 12.8 (-45.0 dB)
     - 1.86 / 11.8 (-45.8 dB)
     - 0.84 / 3.4 (-52.7 dB)

Band 0.70 at N = 48
-------------------

.. list-table::
   :header-rows: 1

   * - ratio
     - tau
     - model against stream (RMS / max, LSB)
     - block resampler against stream
     - model against block resampler
   * - 2/3
     - -0.5
     - 14.77 / 62.4 (-27.8 dB)
     - 14.76 / 62.4 (-27.8 dB)
     - 0.67 / 2.4 (-54.7 dB)
   * - 2/3
     - 0
     - 12.96 / 46.7 (-28.9 dB)
     - 12.92 / 47.4 (-28.9 dB)
     - 0.64 / 2.3 (-55.0 dB)
   * - 2/3
     - +0.49
     - 14.80 / 68.5 (-27.8 dB)
     - 14.81 / 68.5 (-27.8 dB)
     - 0.69 / 2.3 (-54.4 dB)
   * - 1
     - -0.5
     - 2.06 / 16.3 (-44.9 dB)
     - 1.92 / 16.9 (-45.5 dB)
     - 0.80 / 3.2 (-53.1 dB)
   * - 1
     - 0
     - 2.02 / 8.0 (-45.1 dB)
     - 1.87 / 7.0 (-45.7 dB)
     - 0.77 / 2.6 (-53.4 dB)
   * - 1
     - +0.49
     - 2.06 / 15.7 (-44.9 dB)
     - 1.91 / 16.7 (-45.5 dB)
     - 0.82 / 3.1 (-52.9 dB)
   * - 4/3
     - -0.5
     - 2.01 / 12.9 (-45.1 dB)
     - 1.84 / 13.7 (-45.9 dB)
     - 0.81 / 3.3 (-53.0 dB)
   * - 4/3
     - 0
     - 2.09 / 15.8 (-44.8 dB)
     - 1.93 / 16.3 (-45.5 dB)
     - 0.78 / 3.1 (-53.3 dB)
   * - 4/3
     - +0.49
     - 2.08 / 17.7 (-44.8 dB)
     - 1.90 / 17.6 (-45.6 dB)
     - 0.84 / 3.3 (-52.7 dB)

Band 0.60 at N = 36
-------------------

.. list-table::
   :header-rows: 1

   * - ratio
     - tau
     - model against stream (RMS / max, LSB)
     - block resampler against stream
     - model against block resampler
   * - 2/3
     - -0.5
     - 4.75 / 20.7 (-37.6 dB)
     - 4.72 / 20.2 (-37.7 dB)
     - 0.66 / 2.5 (-54.7 dB)
   * - 2/3
     - 0
     - 3.59 / 14.0 (-40.1 dB)
     - 3.54 / 14.4 (-40.2 dB)
     - 0.63 / 2.3 (-55.2 dB)
   * - 2/3
     - +0.49
     - 4.81 / 23.5 (-37.5 dB)
     - 4.78 / 24.0 (-37.6 dB)
     - 0.67 / 2.2 (-54.6 dB)
   * - 1
     - -0.5
     - 2.24 / 12.3 (-44.2 dB)
     - 2.10 / 10.7 (-44.7 dB)
     - 0.80 / 2.8 (-53.1 dB)
   * - 1
     - 0
     - 2.71 / 8.0 (-42.5 dB)
     - 2.59 / 6.3 (-42.9 dB)
     - 0.78 / 2.7 (-53.4 dB)
   * - 1
     - +0.49
     - 2.26 / 10.8 (-44.1 dB)
     - 2.10 / 11.0 (-44.7 dB)
     - 0.80 / 2.7 (-53.1 dB)
   * - 4/3
     - -0.5
     - 2.41 / 9.7 (-43.5 dB)
     - 2.27 / 9.1 (-44.1 dB)
     - 0.81 / 2.9 (-53.0 dB)
   * - 4/3
     - 0
     - 2.55 / 12.2 (-43.0 dB)
     - 2.42 / 11.7 (-43.5 dB)
     - 0.78 / 3.1 (-53.4 dB)
   * - 4/3
     - +0.49
     - 2.50 / 12.5 (-43.2 dB)
     - 2.37 / 12.2 (-43.7 dB)
     - 0.81 / 3.0 (-53.1 dB)

Band 0.70 at N = 36
-------------------

.. list-table::
   :header-rows: 1

   * - ratio
     - tau
     - model against stream (RMS / max, LSB)
     - block resampler against stream
     - model against block resampler
   * - 2/3
     - -0.5
     - 14.22 / 49.9 (-28.1 dB)
     - 14.20 / 49.4 (-28.1 dB)
     - 0.67 / 2.2 (-54.7 dB)
   * - 2/3
     - 0
     - 19.85 / 67.4 (-25.2 dB)
     - 19.82 / 66.8 (-25.2 dB)
     - 0.65 / 2.1 (-55.0 dB)
   * - 2/3
     - +0.49
     - 14.22 / 52.0 (-28.1 dB)
     - 14.21 / 52.1 (-28.1 dB)
     - 0.66 / 2.1 (-54.8 dB)
   * - 1
     - -0.5
     - 2.41 / 13.9 (-43.5 dB)
     - 2.29 / 12.3 (-44.0 dB)
     - 0.78 / 2.8 (-53.3 dB)
   * - 1
     - 0
     - 2.94 / 9.0 (-41.8 dB)
     - 2.84 / 7.6 (-42.1 dB)
     - 0.78 / 2.8 (-53.3 dB)
   * - 1
     - +0.49
     - 2.44 / 13.3 (-43.4 dB)
     - 2.30 / 13.5 (-43.9 dB)
     - 0.80 / 2.8 (-53.1 dB)
   * - 4/3
     - -0.5
     - 2.59 / 11.9 (-42.9 dB)
     - 2.48 / 10.7 (-43.3 dB)
     - 0.79 / 2.9 (-53.2 dB)
   * - 4/3
     - 0
     - 2.75 / 14.4 (-42.4 dB)
     - 2.65 / 13.6 (-42.7 dB)
     - 0.79 / 2.8 (-53.3 dB)
   * - 4/3
     - +0.49
     - 2.70 / 15.3 (-42.5 dB)
     - 2.59 / 14.9 (-42.9 dB)
     - 0.80 / 3.3 (-53.2 dB)

Error by position
-----------------

RMS error in LSB of the model against the stream reference, band 0.60 at
N = 48. Position 0 is the first kept output and "last" the last one.
The middle row is the worst of the positions between.

.. list-table::
   :header-rows: 1

   * - position
     - 2/3, tau -0.5
     - 2/3, tau 0
     - 2/3, tau +0.49
     - 1, tau -0.5
     - 1, tau 0
     - 1, tau +0.49
     - 4/3, tau -0.5
     - 4/3, tau 0
     - 4/3, tau +0.49
   * - 0
     - 5.38
     - 4.86
     - 6.22
     - 3.91
     - 1.96
     - 4.44
     - 2.92
     - 1.96
     - 4.67
   * - 1
     - 4.60
     - 4.10
     - 5.25
     - 3.28
     - 2.12
     - 3.69
     - 0.97
     - 3.95
     - 2.88
   * - 2
     - 4.07
     - 3.55
     - 4.53
     - 2.96
     - 2.01
     - 3.21
     - 2.97
     - 3.19
     - 0.80
   * - 3
     - 3.62
     - 3.34
     - 4.22
     - 2.56
     - 2.07
     - 2.99
     - 3.24
     - 1.06
     - 2.80
   * - middle
     - 3.77
     - 2.98
     - 3.67
     - 2.58
     - 2.12
     - 2.52
     - 2.79
     - 3.37
     - 3.28
   * - last - 3
     - 4.00
     - 2.83
     - 3.79
     - 2.86
     - 2.08
     - 2.47
     - 3.63
     - 1.97
     - 1.80
   * - last - 2
     - 4.65
     - 3.13
     - 4.21
     - 3.24
     - 2.09
     - 2.77
     - 3.14
     - 1.34
     - 3.74
   * - last - 1
     - 5.40
     - 3.58
     - 4.84
     - 3.87
     - 1.95
     - 3.16
     - 0.84
     - 3.82
     - 3.31
   * - last
     - 6.47
     - 4.05
     - 5.49
     - 4.46
     - 2.01
     - 3.69
     - 3.64
     - 4.39
     - 0.98

Impulse
-------

An impulse of 400 LSB on I is placed at each of the N-12 positions of one
block advance in turn. The blocks that contain it are resampled, and their
kept outputs are assembled into the output stream as the slice delivers it.
The reference is the sinc response limited to the bins that the chain keeps
(N-1 bins at ratios 1 and 4/3, K at ratio 2/3), so that the dropped Nyquist
bin does not count. The table gives the largest error magnitude over the
stream, the position of the impulse in the later of its blocks (0 to N-13),
the distance in input samples from the impulse to that output, and the
largest error within two input samples of the impulse.

.. list-table::
   :header-rows: 1

   * - N
     - ratio
     - tau
     - max error (LSB)
     - impulse position
     - distance
     - max error near (LSB)
   * - 48
     - 2/3
     - -0.5
     - 21.6
     - 0
     - 41.2
     - 9.1
   * - 48
     - 2/3
     - 0
     - 18.6
     - 10
     - 40.0
     - 8.1
   * - 48
     - 2/3
     - +0.49
     - 19.9
     - 0
     - 39.8
     - 9.1
   * - 48
     - 1
     - -0.5
     - 17.8
     - 12
     - 6.5
     - 3.2
   * - 48
     - 1
     - 0
     - 10.4
     - 11
     - 40.0
     - 4.0
   * - 48
     - 1
     - +0.49
     - 18.1
     - 35
     - 6.5
     - 2.0
   * - 48
     - 4/3
     - -0.5
     - 14.5
     - 12
     - 8.6
     - 2.6
   * - 48
     - 4/3
     - 0
     - 17.8
     - 12
     - 6.8
     - 4.0
   * - 48
     - 4/3
     - +0.49
     - 19.2
     - 35
     - 6.6
     - 2.8
   * - 36
     - 2/3
     - -0.5
     - 24.0
     - 0
     - 29.2
     - 12.0
   * - 36
     - 2/3
     - 0
     - 19.9
     - 11
     - 29.0
     - 10.1
   * - 36
     - 2/3
     - +0.49
     - 19.9
     - 9
     - 27.7
     - 12.1
   * - 36
     - 1
     - -0.5
     - 16.5
     - 12
     - 6.5
     - 1.9
   * - 36
     - 1
     - 0
     - 10.4
     - 12
     - 7.0
     - 3.9
   * - 36
     - 1
     - +0.49
     - 16.8
     - 23
     - 6.5
     - 1.9
   * - 36
     - 4/3
     - -0.5
     - 14.3
     - 12
     - 7.9
     - 2.5
   * - 36
     - 4/3
     - 0
     - 18.5
     - 12
     - 6.8
     - 3.9
   * - 36
     - 4/3
     - +0.49
     - 18.9
     - 23
     - 6.6
     - 2.4

Shared line
-----------

S model slices share a line in turns at ratio 4/3, each with stride S and its own
position, all reset together and given the same return sum in each slot. A
single slice that takes every block of the line, with each slot's sum given to
the slot's block at position 0, is the reference. Every kept output of every
line block is compared. The sums are drawn from -6,000 to +6,000 LSB in 30% of
the slots (numpy default generator, seed 20242 onwards).

.. list-table::
   :header-rows: 1

   * - N
     - slices
     - line blocks
     - slope (LSB a block)
     - slots with a return
     - blocks with a carry
     - outputs compared
     - outputs that differ
   * - 48
     - 40
     - 2400
     - 63
     - 22
     - 4
     - 115202
     - 0
   * - 48
     - 4
     - 360
     - 2937
     - 32
     - 17
     - 17297
     - 0
   * - 36
     - 40
     - 2400
     - 63
     - 18
     - 4
     - 76802
     - 0
   * - 36
     - 4
     - 360
     - 2937
     - 25
     - 16
     - 11536
     - 0
