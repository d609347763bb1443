#!/usr/bin/env python3
"""Stimulus and expected output for the engine testbenches, from the bit-exact model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import rsmp_model as model  # noqa: E402

PIPELINE_BUDGET = 14


def hex_field(value, bits):
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def pack_pair(sample, bits):
    i, q = sample
    return ((q & ((1 << bits) - 1)) << bits) | (i & ((1 << bits) - 1))


def random_complex(rng, bits, amplitude):
    low = max(-(1 << (bits - 1)), -amplitude)
    high = min((1 << (bits - 1)) - 1, amplitude)
    return (rng.randint(low, high), rng.randint(low, high))


def block_amplitude(rng, bits):
    choice = rng.random()
    if choice < 0.25:
        return 1 << (bits - 1)
    if choice < 0.5:
        return 1 << (bits - 4)
    return rng.randint(1, 1 << (bits - 1))


class Writer:
    def __init__(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.stimulus = open(folder / "stimulus.txt", "w")
        self.expected = open(folder / "expected.txt", "w")
        self.limits = open(folder / "limits.txt", "w")
        self.blocks = 0
        self.words = 0

    def idle(self, cycles, width):
        for _ in range(cycles):
            self.stimulus.write(" ".join(["0"] * width) + "\n")

    def close(self):
        for handle in (self.stimulus, self.expected, self.limits):
            handle.close()


def forward_schedule(rng, N):
    """(gap before, block count) sections: single, back to back, 4/3 slots, random gaps."""
    half = N // 2
    slot = 2 * N // 3
    plan = [(0, [0])]
    plan.append((80, [0] * 12))
    plan.append((80, [slot - half] * 8))
    plan.append((80, [rng.choice([0, 0, 1, 3, 8, 17, 40]) for _ in range(12)]))
    return plan


def write_forward(folder, N, seed):
    rng = random.Random(seed)
    writer = Writer(folder)
    half = N // 2
    width = 9
    for lead, gaps in forward_schedule(rng, N):
        writer.idle(lead, width)
        for gap in gaps:
            writer.idle(gap, width)
            amplitude = block_amplitude(rng, 10)
            samples = [random_complex(rng, 10, amplitude) for _ in range(N)]
            ratio = rng.randint(0, 2)
            mask = rng.getrandbits(64)
            slope = rng.getrandbits(16)
            stride = rng.getrandbits(7)
            descriptor = [hex_field(ratio, 2), hex_field(mask, 64), hex_field(slope, 16), hex_field(stride, 7)]
            for m in range(half):
                word = pack_pair(samples[2 * m], 10) | (pack_pair(samples[2 * m + 1], 10) << 20)
                fields = ["1", "%d" % (m == 0), "%d" % (m == half - 1), hex_field(m, 5), hex_field(word, 40)]
                writer.stimulus.write(" ".join(fields + descriptor) + "\n")
            bins = model.forward(samples, N)
            order = model.forward_order(N)
            for p, k in enumerate(order):
                fields = ["%d" % (p == 0), "%d" % (p == half - 1), hex_field(k, 5),
                          hex_field(pack_pair(bins[k], 14), 28), hex_field(pack_pair(bins[k + half], 14), 28)]
                writer.expected.write(" ".join(fields + descriptor) + "\n")
                writer.words += 1
            writer.limits.write("%d\n" % (2 * (half - 1) + PIPELINE_BUDGET))
            writer.blocks += 1
    writer.idle(200, width)
    writer.close()
    return writer


def inverse_schedule(rng, N):
    """(ratio, gap before, block gaps) sections, drained between ratios."""
    plan = []
    for ratio in (model.RATIO_4_3, model.RATIO_1, model.RATIO_2_3):
        K = model.ratio_points(ratio, N)
        slot = max(N, K) // 2
        plan.append((ratio, 100, [0]))
        plan.append((ratio, 100, [0] * 10))
        plan.append((ratio, 100, [slot - K // 2] * 8))
        plan.append((ratio, 100, [rng.choice([0, 0, 1, 2, 5, 9, 30]) for _ in range(10)]))
    return plan


def write_inverse(folder, N, seed):
    rng = random.Random(seed)
    writer = Writer(folder)
    width = 8
    for ratio, lead, gaps in inverse_schedule(rng, N):
        K = model.ratio_points(ratio, N)
        half = K // 2
        writer.idle(lead, width)
        for gap in gaps:
            writer.idle(gap, width)
            amplitude = block_amplitude(rng, 14)
            bins = [random_complex(rng, 14, amplitude) for _ in range(K)]
            carry = rng.randint(-3, 3)
            descriptor = [hex_field(ratio, 2), hex_field(carry, 3)]
            for q in range(half):
                fields = ["1", "%d" % (q == 0), "%d" % (q == half - 1), hex_field(q, 5),
                          hex_field(pack_pair(bins[q], 14), 28), hex_field(pack_pair(bins[q + half], 14), 28)]
                writer.stimulus.write(" ".join(fields + descriptor) + "\n")
            outputs = model.inverse(bins, K, N)
            order = model.inverse_order(K, N)
            for p, j in enumerate(order):
                fields = ["%d" % (p == 0), "%d" % (p == half - 1), hex_field(j, 5),
                          hex_field(pack_pair(outputs[2 * j], 16), 32),
                          hex_field(pack_pair(outputs[2 * j + 1], 16), 32)]
                writer.expected.write(" ".join(fields + descriptor) + "\n")
                writer.words += 1
            writer.limits.write("%d\n" % (2 * (half - 1) + PIPELINE_BUDGET))
            writer.blocks += 1
    writer.idle(200, width)
    writer.close()
    return writer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("engine", choices=["fft", "ifft"])
    parser.add_argument("folder")
    parser.add_argument("--points", type=int, default=48, choices=[36, 48])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.folder)
    if arguments.engine == "fft":
        writer = write_forward(folder, arguments.points, arguments.seed)
    else:
        writer = write_inverse(folder, arguments.points, arguments.seed)
    print("%s N=%d: %d blocks, %d output words" % (arguments.engine, arguments.points, writer.blocks, writer.words))


if __name__ == "__main__":
    main()
