#!/usr/bin/env python3
"""Measures the bit-exact model against the double-precision resampler and writes doc/accuracy.rst."""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsmp_model as model  # noqa: E402
import reference  # noqa: E402

FULL_SCALE_RMS = 512 / np.sqrt(2)
TAUS = [(-32768, "-0.5"), (0, "0"), (32113, "+0.49")]
RATIOS = [model.RATIO_2_3, model.RATIO_1, model.RATIO_4_3]
SEED = 20240
SIGNAL_RMS = 100.0
BLOCKS = 60
IMPULSE = 400


def db(rms):
    return 20 * np.log10(max(rms, 1e-12) / FULL_SCALE_RMS)


def ideal_block(samples, K, N, tau):
    """Double-precision block resampler with the same bins as the fixed-point chain."""
    spectrum = np.fft.fft(np.array([complex(i, q) for i, q in samples]))
    frequency = np.fft.fftfreq(N) * N
    used = (np.abs(frequency) < N / 2) & (frequency >= -K / 2) & (frequency < K / 2)
    times = (np.arange(K) - tau) * N / K
    return np.exp(2j * np.pi * np.outer(times, frequency[used]) / N) @ spectrum[used] / N


def measure_signal(N, band, rng_seed):
    rng = np.random.default_rng(rng_seed)
    length = BLOCKS * (N - model.OVERLAP) + model.OVERLAP
    stream = reference.quantize(reference.band_limited_stream(length, band, SIGNAL_RMS, rng))
    blocks = model.cut_blocks(stream, N, BLOCKS)
    results = {}
    for ratio in RATIOS:
        K = model.ratio_points(ratio, N)
        start, end = model.kept_window(K, N, 0)
        for tau_code, _ in TAUS:
            tau = tau_code / 65536
            expected = reference.resample_blocks(stream, range(BLOCKS), K, N, [tau] * BLOCKS)
            fixed = np.array([[complex(*v) for v in model.process_block(b, ratio, model.ALL_BINS, tau_code, 0, N)[0]]
                              for b in blocks])
            ideal = np.array([ideal_block(b, K, N, tau) for b in blocks])
            results[(ratio, tau_code)] = {
                "fixed": (fixed - expected)[:, start:end],
                "ideal": (ideal - expected)[:, start:end],
                "arith": (fixed - ideal)[:, start:end],
            }
    return results


def stats(error):
    parts = np.concatenate([error.real.ravel(), error.imag.ravel()])
    return np.sqrt(np.mean(parts ** 2)), np.max(np.abs(parts))


def per_position(error):
    rms = np.sqrt(np.mean(error.real ** 2 + error.imag ** 2, axis=0) / 2)
    peak = np.maximum(np.max(np.abs(error.real), axis=0), np.max(np.abs(error.imag), axis=0))
    return rms, peak


def impulse_band(K, N):
    """Band of the bins that the chain keeps, so that only the block error remains."""
    return min(K, N - 1) / N


def impulse_response(N, ratio, tau_code):
    """Largest error of the assembled output stream for an impulse at every position of a block."""
    K = model.ratio_points(ratio, N)
    advance = N - model.OVERLAP
    tau = tau_code / 65536
    count = 5
    worst = (0.0, 0.0, 0)
    worst_near = 0.0
    for offset in range(advance):
        position = 2 * advance + offset
        stream = [(0, 0)] * (count * advance + model.OVERLAP)
        stream[position] = (IMPULSE, 0)
        times = []
        values = []
        for b, samples in enumerate(model.cut_blocks(stream, N, count)):
            _, kept = model.process_block(samples, ratio, model.ALL_BINS, tau_code, 0, N)
            start, end = model.kept_window(K, N, 0)
            times.extend(reference.block_times(b, K, N, tau, range(start, end)))
            values.extend(complex(*v) for v in kept)
        times = np.array(times)
        expected = reference.sinc_interpolate([complex(*v) for v in stream], times, impulse_band(K, N))
        error = np.abs(np.array(values) - expected)
        index = int(np.argmax(error))
        if error[index] > worst[0]:
            worst = (float(error[index]), float(abs(times[index] - position)), offset)
        near = np.abs(times - position) <= 2
        worst_near = max(worst_near, float(np.max(error[near])))
    return worst, worst_near


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        assert len(row) == len(header)
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return lines + [""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def cell(error):
    rms, peak = stats(error)
    return f"{rms:.2f} / {peak:.1f} ({db(rms):.1f} dB)"


def build_report(arguments):
    signal = {}
    for N in arguments.points:
        for band in arguments.bands:
            signal[(N, band)] = measure_signal(N, band, SEED + (0 if N == 48 else 1))
    impulses = {}
    for N in arguments.points:
        for ratio in RATIOS:
            for tau_code, _ in TAUS:
                impulses[(N, ratio, tau_code)] = impulse_response(N, ratio, tau_code)

    main = signal[(arguments.points[0], arguments.bands[0])]
    main_N = arguments.points[0]
    main_band = arguments.bands[0]
    arith = [stats(entry["arith"])[0] for results in signal.values() for entry in results.values()]
    arith_peak = max(stats(entry["arith"])[1] for results in signal.values() for entry in results.values())

    def ratio_range(ratio):
        values = [stats(main[(ratio, t)]["fixed"])[0] for t, _ in TAUS]
        return min(values), max(values)

    ends = []
    middles = []
    for key, entry in main.items():
        rms, _ = per_position(entry["fixed"])
        ends.append(max(rms[0], rms[-1]))
        middles.append(np.median(rms))
    low_2_3, high_2_3 = ratio_range(model.RATIO_2_3)
    low_1, high_1 = ratio_range(model.RATIO_1)
    low_4_3, high_4_3 = ratio_range(model.RATIO_4_3)
    nyquist = stats(main[(model.RATIO_1, 0)]["ideal"])[0]
    impulse_worst = max(v[0][0] for v in impulses.values())
    impulse_near = max(v[1] for v in impulses.values() if v is not None)

    lines = heading("Accuracy of sopron-rsmp", "=")
    lines += [
        "The fixed-point chain of the specification is compared with a double-precision",
        "resampler that interpolates the whole input stream with an ideal low-pass",
        "(sinc) kernel, at the same ratio and the same delay. The reference passes the",
        "input Nyquist band, narrowed to the output Nyquist band at ratio 2/3. Every",
        "output that a block keeps is compared with the reference value at the same",
        "instant of the line, with tau held fixed and a carry of zero.",
        "",
        "Errors are given per I or Q component in LSB of the 10-bit output, and in dB",
        "relative to a full-scale tone (362 LSB RMS per component). The tables split",
        "the error of the model against the stream reference into two parts: a",
        "double-precision block resampler (the same bins and kept window, without",
        "rounding) against the stream reference, which is the error of the",
        "overlap-save method itself, and the model against that block resampler,",
        "which is the error of the fixed-point arithmetic.",
        "",
    ]

    lines += heading("Results", "-")
    lines += [
        f"The arithmetic adds {min(arith):.2f} to {max(arith):.2f} LSB RMS ({db(max(arith)):.0f} dB at worst) and never",
        f"more than {arith_peak:.1f} LSB on these inputs. Most of it comes from the 14-bit bins, which hold the",
        "forward output at 1/8 of the DFT, and from the 14-bit ramp output.",
        "",
        "The method error is larger and sets the accuracy of the slice. For the",
        f"band of {main_band:.2f} at N = {main_N} the model is within {low_4_3:.2f} to {high_4_3:.2f} LSB RMS of",
        f"the stream at ratio 4/3, {low_1:.2f} to {high_1:.2f} at ratio 1 and {low_2_3:.2f} to {high_2_3:.2f}",
        "at ratio 2/3, about 45 dB and 40 dB below full scale. Two causes add up.",
        "The block is transformed without a window, so the jump between its last and",
        "first sample leaks into every bin, and the six samples of margin at each end",
        "leave that leakage in the kept outputs. The bin at the input Nyquist",
        "frequency is always dropped, which alone costs",
        f"{nyquist:.2f} LSB RMS at ratio 1 and tau 0, where the block resampler otherwise",
        "returns the input samples exactly.",
        "",
        "The error near the ends of the kept window is large. The first and last kept",
        f"outputs reach up to {max(ends):.2f} LSB RMS, against a median of {np.median(middles):.2f} over",
        "the positions of a window. At ratio 2/3 with a signal that fills the band",
        "of 0.70 (28 GBd at 1.5 samples per symbol with a roll-off of about 0.05)",
        "the error rises to 25 to 29 dB below full scale, because the brick-wall",
        "cut at the output Nyquist frequency falls on bins that carry the leakage.",
        "",
        f"An impulse of {IMPULSE} LSB leaves errors of up to {impulse_worst:.1f} LSB in the output stream",
        f"(at most {impulse_near:.1f} LSB within two samples of the impulse). The largest errors",
        "appear at the last or first kept outputs of a block when the impulse lies",
        "just outside that block, about 6.5 samples away, where the block cannot see",
        "it although the ideal response there is still about 5% of the impulse. At",
        "ratio 2/3 an impulse at the start of a block also wraps around to the",
        "block's last kept outputs.",
        "",
        "The figures were produced by ``python3 model/accuracy.py`` from fixed inputs:",
        f"{BLOCKS} blocks cut from one period of a complex Gaussian signal with a flat",
        f"spectrum, {SIGNAL_RMS:.0f} LSB RMS per component and rounded to 10 bits, drawn by the",
        f"numpy default generator with seed {SEED} at N = 48 and {SEED + 1} at N = 36. The",
        "signal band is a fraction of the input sample rate, two-sided. Because the",
        "stream is one period of a band-limited signal, the reference interpolates it",
        "without truncation error.",
        "",
    ]

    for N in arguments.points:
        for band in arguments.bands:
            results = signal[(N, band)]
            lines += heading(f"Band {band:.2f} at N = {N}", "-")
            rows = []
            for ratio in RATIOS:
                for tau_code, tau_name in TAUS:
                    entry = results[(ratio, tau_code)]
                    rows.append([model.RATIO_NAMES[ratio], tau_name, cell(entry["fixed"]), cell(entry["ideal"]),
                                 cell(entry["arith"])])
            lines += table(["ratio", "tau", "model against stream (RMS / max, LSB)",
                            "block resampler against stream", "model against block resampler"], rows)

    lines += heading("Error by position", "-")
    lines += [
        f"RMS error in LSB of the model against the stream reference, band {main_band:.2f} at",
        f"N = {main_N}. Position 0 is the first kept output and \"last\" the last one.",
        "The middle row is the worst of the positions between.",
        "",
    ]
    header = ["position"]
    columns = []
    for ratio in RATIOS:
        for tau_code, tau_name in TAUS:
            header.append(f"{model.RATIO_NAMES[ratio]}, tau {tau_name}")
            columns.append(per_position(main[(ratio, tau_code)]["fixed"])[0])
    rows = []
    edge = 4
    for index in range(edge):
        rows.append([str(index)] + [f"{c[index]:.2f}" for c in columns])
    rows.append(["middle"] + [f"{np.max(c[edge:-edge]):.2f}" for c in columns])
    for index in range(edge, 0, -1):
        rows.append([f"last - {index - 1}" if index > 1 else "last"] + [f"{c[-index]:.2f}" for c in columns])
    lines += table(header, rows)

    lines += heading("Impulse", "-")
    lines += [
        f"An impulse of {IMPULSE} LSB on I is placed at each of the N-12 positions of one",
        "block advance in turn. The blocks that contain it are resampled, and their",
        "kept outputs are assembled into the output stream as the slice delivers it.",
        "The reference is the sinc response limited to the bins that the chain keeps",
        "(N-1 bins at ratios 1 and 4/3, K at ratio 2/3), so that the dropped Nyquist",
        "bin does not count. The table gives the largest error magnitude over the",
        "stream, the position of the impulse in the later of its blocks (0 to N-13),",
        "the distance in input samples from the impulse to that output, and the",
        "largest error within two input samples of the impulse.",
        "",
    ]
    rows = []
    for N in arguments.points:
        for ratio in RATIOS:
            for tau_code, tau_name in TAUS:
                (peak, distance, position), near = impulses[(N, ratio, tau_code)]
                rows.append([str(N), model.RATIO_NAMES[ratio], tau_name, f"{peak:.1f}", str(position),
                             f"{distance:.1f}", f"{near:.1f}"])
    lines += table(["N", "ratio", "tau", "max error (LSB)", "impulse position", "distance", "max error near (LSB)"],
                   rows)

    lines += heading("Shared line", "-")
    lines += [
        "S model slices share a line in turns at ratio 4/3, each with stride S and its own",
        "position, all reset together and given the same return sum in each slot. A",
        "single slice that takes every block of the line, with each slot's sum given to",
        "the slot's block at position 0, is the reference. Every kept output of every",
        "line block is compared. The sums are drawn from -6,000 to +6,000 LSB in 30% of",
        f"the slots (numpy default generator, seed {SEED + 2} onwards).",
        "",
    ]
    rows = []
    for index, (N, slices, slots, slope) in enumerate([(N, s, t, m) for N in arguments.points
                                                         for s, t, m in ((40, 60, 63), (4, 90, 2937))]):
        line_blocks, corrected, carried, compared, differing = shared_line(N, slices, slots, slope,
                                                                          np.random.default_rng(SEED + 2 + index))
        rows.append([str(N), str(slices), str(line_blocks), str(slope), str(corrected), str(carried),
                     str(compared), str(differing)])
    lines += table(["N", "slices", "line blocks", "slope (LSB a block)", "slots with a return", "blocks with a carry",
                    "outputs compared", "outputs that differ"], rows)
    return lines


def shared_line(N, slices, slots, slope, rng):
    """A line of model slices in turns against one slice that takes every block of the line."""
    length = slices * slots * (N - model.OVERLAP) + model.OVERLAP
    stream = reference.quantize(reference.band_limited_stream(length, 0.6, SIGNAL_RMS, rng))
    blocks = model.cut_blocks(stream, N, slices * slots)
    corrections = [int(rng.integers(-6000, 6001)) if rng.random() < 0.3 else 0 for _ in range(slots)]
    single = model.Slice(N)
    turns = [model.Slice(N) for _ in range(slices)]
    compared = 0
    differing = 0
    carries = 0
    for slot in range(slots):
        for position in range(slices):
            b = slot * slices + position
            alone = single.process(model.Block(blocks[b], slope=slope, returns=corrections[slot] if position == 0 else 0))
            shared = turns[position].process(model.Block(blocks[b], slope=slope, stride=slices,
                                                         returns=corrections[slot], position=position))
            compared += len(alone.kept)
            differing += sum(1 for x, y in zip(alone.kept, shared.kept) if x != y)
            differing += abs(len(alone.kept) - len(shared.kept))
            carries += alone.carry != 0
    return slices * slots, sum(1 for c in corrections if c), carries, compared, differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc",
                                                      "accuracy.rst"))
    parser.add_argument("--points", type=int, nargs="*", default=[48, 36])
    parser.add_argument("--bands", type=float, nargs="*", default=[0.6, 0.7])
    arguments = parser.parse_args()
    text = "\n".join(build_report(arguments)).rstrip() + "\n"
    if arguments.out == "-":
        print(text)
    else:
        with open(arguments.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
