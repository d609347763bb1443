#!/usr/bin/env python3
"""Writes bin mapper and ramp unit vectors from the bit-exact model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rsmp_model as model  # noqa: E402

RATIOS = (model.RATIO_2_3, model.RATIO_1, model.RATIO_4_3)


def bin_word(value):
    i, q = value
    return ((q & 0x3FFF) << 14) | (i & 0x3FFF)


def random_bin(rng):
    choice = rng.random()
    if choice < 0.1:
        return (rng.choice((-8192, 8191)), rng.choice((-8192, 8191)))
    if choice < 0.15:
        return (0, 0)
    return (rng.randint(-8192, 8191), rng.randint(-8192, 8191))


def random_mask(rng):
    choice = rng.random()
    if choice < 0.4:
        return model.ALL_BINS
    if choice < 0.5:
        return 0
    return rng.getrandbits(64)


def block_plan(rng, count):
    """Groups of one ratio, as the framer only changes the ratio after a drain."""
    plan = []
    while len(plan) < count:
        ratio = rng.choice(RATIOS)
        for _ in range(rng.randint(2, 6)):
            plan.append(ratio)
    return plan[:count]


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def mapper_vectors(N, rng, folder, count):
    order = model.forward_order(N)
    half = N // 2
    desc, bins, expect = [], [], []
    for ratio in block_plan(rng, count):
        K = model.ratio_points(ratio, N)
        mask = random_mask(rng)
        slope = rng.getrandbits(16)
        stride = rng.randint(0, 127)
        gap = rng.choice((0, 0, 0, 1, 3))
        values = [random_bin(rng) for _ in range(N)]
        desc.append((gap << 24) | (mask << 64) | (slope << 48) | (stride << 40) | (ratio << 32))
        for k in order:
            bins.append((k << 56) | (bin_word(values[k + half]) << 28) | bin_word(values[k]))
        mapped = model.map_bins(values, K, N, mask)
        for q in range(K // 2):
            expect.append((bin_word(mapped[q + K // 2]) << 28) | bin_word(mapped[q]))
    write_lines(os.path.join(folder, "mapper_desc.hex"), desc, 32)
    write_lines(os.path.join(folder, "mapper_bins.hex"), bins, 16)
    write_lines(os.path.join(folder, "mapper_expect.hex"), expect, 14)
    return len(desc)


def ramp_settings(rng, index):
    """Slope, stride and returns; some blocks move tau far enough to clip the carry."""
    choice = rng.random()
    if index == 0 or choice < 0.3:
        return rng.randint(-300, 300), 1, rng.randint(-2000, 2000)
    if choice < 0.5:
        return rng.randint(-32768, 32767), rng.randint(1, 127), rng.randint(-40000, 40000)
    if choice < 0.6:
        return rng.randint(-32768, 32767), rng.randint(0, 127), rng.choice((-(1 << 23), (1 << 23) - 1))
    if choice < 0.7:
        return rng.randint(-32768, 32767), rng.randint(0, 127), rng.randint(-(1 << 23), (1 << 23) - 1)
    return rng.randint(-32768, 32767), rng.randint(1, 8), rng.randint(-100000, 100000)


def ramp_vectors(N, rng, folder, count):
    desc, inputs, expect = [], [], []
    tau = 0
    for index, ratio in enumerate(block_plan(rng, count)):
        K = model.ratio_points(ratio, N)
        slope, stride, returns = ramp_settings(rng, index)
        tau, carry, clipped = model.advance_tau(tau, slope, stride, returns)
        values = [random_bin(rng) for _ in range(K)]
        rotated = model.ramp(values, K, N, tau)
        gap = rng.choice((0, 0, 0, 1, 2))
        desc.append((gap << 120) | ((returns & 0xFFFFFF) << 96) | ((slope & 0xFFFF) << 80) | (stride << 72)
                    | (ratio << 64) | ((carry & 7) << 56) | (int(clipped) << 48) | ((tau & 0xFFFF) << 32))
        for q in range(K // 2):
            inputs.append((bin_word(values[q + K // 2]) << 28) | bin_word(values[q]))
            expect.append((bin_word(rotated[q + K // 2]) << 28) | bin_word(rotated[q]))
    write_lines(os.path.join(folder, "ramp_desc.hex"), desc, 32)
    write_lines(os.path.join(folder, "ramp_in.hex"), inputs, 14)
    write_lines(os.path.join(folder, "ramp_expect.hex"), expect, 14)
    return len(desc)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", type=int, choices=(36, 48), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=120)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed * 100 + args.points)
    mapper_count = mapper_vectors(args.points, rng, args.out, args.blocks)
    ramp_count = ramp_vectors(args.points, rng, args.out, args.blocks)
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (mapper_count, ramp_count))


if __name__ == "__main__":
    main()
