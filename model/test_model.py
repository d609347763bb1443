import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rsmp_model as model  # noqa: E402
from reference import band_limited_stream, quantize  # noqa: E402


def as_complex(values):
    return np.array([complex(i, q) for i, q in values])


def in_band_block(N, rms, seed):
    rng = np.random.default_rng(seed)
    spectrum = np.zeros(N, dtype=complex)
    used = N // 2 - 3
    spectrum[1:used + 1] = rng.normal(size=used) + 1j * rng.normal(size=used)
    spectrum[-used:] = rng.normal(size=used) + 1j * rng.normal(size=used)
    signal = np.fft.ifft(spectrum)
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    return quantize(signal)


# operators

def test_operators():
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -2
    assert model.rnd(-6, 2) == -1
    assert model.rnd(7, 0) == 7
    assert model.sat(9000, 14) == 8191
    assert model.sat(-9000, 14) == -8192
    assert model.round_half_up(-2.5) == -2
    assert model.round_half_up(2.5) == 3
    assert model.wrap(32768, 16) == -32768
    assert model.times_j((3, 5)) == (-5, 3)


def test_twiddles_clip_and_sign():
    assert model.twiddle(12, 24, False) == (-2047, 0)
    assert model.twiddle(6, 24, False) == (0, -2047)
    assert model.twiddle(6, 24, True) == (0, 2047)
    assert model.twiddle(1, 8, False) == (1448, -1448)
    assert model.twiddle(1, 8, True) == (1448, 1448)
    for length in (2, 3, 4, 6, 8, 12, 16, 18, 24, 32, 36, 48, 64):
        for exponent in range(length):
            for inverse in (False, True):
                assert all(abs(c) <= 2047 for c in model.twiddle(exponent, length, inverse))


def test_table_constants():
    assert model.ramp_amplitude(48) == 1365
    assert model.ramp_amplitude(36) == 1820
    assert [model.step_factor(K) for K in (64, 48, 32, 36, 24)] == [16384, 21845, 32768, 29127, 43691]
    assert model.SQRT3_CODE == model.round_half_up(2048 * math.sqrt(3))
    assert model.ramp_table(48)[0] == (1365, 0)
    assert model.ramp_table(48)[256] == (0, 1365)


# stage lists

def test_inverse_lists_fit_one_chain():
    for (N, half), stages in model.INVERSE_STAGES.items():
        chain = model.INVERSE_CHAIN[N]
        positions = [chain.index(stage) for stage in stages]
        assert positions == sorted(positions)
        assert stages[0][1] == half
        assert math.prod(radix for radix, _ in stages) == half
    for N, stages in model.FORWARD_STAGES.items():
        assert math.prod(radix for radix, _ in stages) == N // 2


def test_digit_reversal():
    order = model.lane_order(model.INVERSE_STAGES[(48, 32)])
    assert order == [int(format(p, "05b")[::-1], 2) for p in range(32)]
    order = model.forward_order(48)
    assert sorted(order) == list(range(24))
    assert order[:4] == [0, 12, 6, 18]
    assert order[8] == 1
    order = model.forward_order(36)
    assert order[:4] == [0, 6, 12, 3]
    assert order[6] == 1


# forward engine

def test_forward_tone_lands_in_its_bin():
    for N in (48, 36):
        for k, amplitude in ((1, 400), (5, 300), (N - 3, 500)):
            samples = [(model.round_half_up(amplitude * math.cos(2 * math.pi * k * n / N)),
                        model.round_half_up(amplitude * math.sin(2 * math.pi * k * n / N))) for n in range(N)]
            bins = as_complex(model.forward(samples, N))
            expected = amplitude * N / 8
            assert abs(bins[k] - expected) < 3
            others = np.delete(bins, k)
            assert np.max(np.abs(others)) < 3


def test_forward_matches_dft():
    rng = np.random.default_rng(3)
    for N in (48, 36):
        for _ in range(20):
            samples = [(int(a), int(b)) for a, b in rng.integers(-512, 512, size=(N, 2))]
            bins = as_complex(model.forward(samples, N))
            exact = np.fft.fft(as_complex(samples)) / 8
            assert np.max(np.abs(bins - exact)) < 4
            assert np.sqrt(np.mean(np.abs(bins - exact) ** 2)) < 1.2


def test_forward_saturates_full_scale_dc():
    bins = model.forward([(-512, 511)] * 48, 48)
    assert bins[0] == (-3072, 3066)
    assert all(abs(i) <= 1 and abs(q) <= 1 for i, q in bins[1:])


# inverse engine

def test_inverse_matches_idft():
    rng = np.random.default_rng(4)
    for N in (48, 36):
        for ratio in (model.RATIO_2_3, model.RATIO_1, model.RATIO_4_3):
            K = model.ratio_points(ratio, N)
            for _ in range(10):
                bins = [(int(a), int(b)) for a, b in rng.integers(-1500, 1500, size=(K, 2))]
                out = as_complex(model.inverse(bins, K, N))
                exact = np.fft.ifft(as_complex(bins)) * K
                assert np.max(np.abs(out - exact)) < 24
                assert np.sqrt(np.mean(np.abs(out - exact) ** 2)) < 8


def test_inverse_single_bin_is_a_tone():
    K, N = 64, 48
    bins = [(0, 0)] * K
    bins[3] = (1000, 0)
    out = as_complex(model.inverse(bins, K, N))
    exact = 1000 * np.exp(2j * np.pi * 3 * np.arange(K) / K)
    assert np.max(np.abs(out - exact)) < 2


# mapping and ramp

def test_map_bins_zero_stuffs_and_masks():
    N = 48
    bins = [(k + 1, -k - 1) for k in range(N)]
    mapped = model.map_bins(bins, 64, N)
    assert sum(1 for b in mapped if b != (0, 0)) == 47
    assert mapped[23] == bins[23] and mapped[24] == (0, 0)
    assert mapped[64 - 23] == bins[48 - 23] and mapped[64 - 24] == (0, 0)
    mapped = model.map_bins(bins, 32, N)
    assert mapped[16] == bins[48 - 16] and mapped[15] == bins[15]
    mapped = model.map_bins(bins, 48, N, mask=model.ALL_BINS & ~(1 << 47))
    assert mapped[47] == (0, 0) and mapped[46] == bins[46] and mapped[24] == (0, 0)


def test_ramp_phase_law():
    assert model.ramp_phases(64, 0) == [0] * 64
    phases = model.ramp_phases(64, 16384)
    assert phases[0] == 0
    assert phases[32] == (16384 << 7)
    step = -model.rnd(16384 * 16384, 12)
    assert phases[5] == (5 * step) % (1 << 24)
    for K in (32, 48, 64):
        for tau in (-32768, -1000, 1, 32767):
            phases = model.ramp_phases(K, tau)
            for n in range(K):
                f = model.bin_frequency(n, K)
                ideal = (-f * tau / 65536 / K) % 1.0
                error = (phases[n] / (1 << 24) - ideal + 0.5) % 1.0 - 0.5
                assert abs(error) < 1e-4


def test_ramp_rotation_gain():
    rotated = model.ramp([(3000, 0)] * 64, 64, 48, 0)
    assert rotated[0] == (model.rnd(3000 * 1365, 11), 0)


# whole block

def test_round_trip_ratio_1():
    for N in (48, 36):
        for seed in range(5):
            samples = in_band_block(N, 120, seed)
            outputs, kept = model.process_block(samples, model.RATIO_1, model.ALL_BINS, 0, 0, N)
            error = as_complex(outputs) - as_complex(samples)
            assert max(max(abs(e.real), abs(e.imag)) for e in error) <= 6
            assert np.sqrt(np.mean(np.abs(error) ** 2) / 2) < 1.6
            assert len(kept) == N - 12


def test_fractional_delay_matches_interpolation():
    N = 48
    samples = in_band_block(N, 120, 9)
    spectrum = np.fft.fft(as_complex(samples))
    frequency = np.fft.fftfreq(N) * N
    for ratio in (model.RATIO_2_3, model.RATIO_1, model.RATIO_4_3):
        K = model.ratio_points(ratio, N)
        used = (np.abs(frequency) < N / 2) & (frequency >= -K / 2) & (frequency < K / 2)
        for tau in (-32768, 16384, 32113):
            outputs, _ = model.process_block(samples, ratio, model.ALL_BINS, tau, 0, N)
            times = (np.arange(K) - tau / 65536) * N / K
            exact = np.exp(2j * np.pi * np.outer(times, frequency[used]) / N) @ spectrum[used] / N
            error = as_complex(outputs) - exact
            assert np.sqrt(np.mean(np.abs(error) ** 2) / 2) < 1.6


def test_output_round_saturates():
    assert model.output_round((2045, -2050)) == (511, -512)
    assert model.output_round((6, -6)) == (2, -1)
    assert model.output_round((40000, -40000)) == (511, -512)


# timing phase and carry

def test_tau_wraps_with_carry():
    assert model.advance_tau(32700, 100, 1, 0) == (-32736, 1, False)
    assert model.advance_tau(-32736, -100, 1, 0) == (32700, -1, False)
    assert model.advance_tau(1000, 63, 1, 0) == (1063, 0, False)
    assert model.advance_tau(20000, 0, 1, 100000) == (-11072, 2, False)
    assert model.advance_tau(0, 0, 1, 230000) == (-32144, 3, True)
    assert model.advance_tau(0, 0, 1, -230000) == (32144, -3, True)
    assert model.advance_tau(0, 0, 1, -196000) == (608, -3, False)


def test_stride_carry_counts_only_the_line_step():
    tau, carry, _ = model.advance_tau(30000, 1000, 4, 0)
    assert tau == 34000 - 65536 and carry == 0
    tau, carry, _ = model.advance_tau(29000, 1000, 4, 0)
    assert tau == 33000 - 65536 and carry == 1
    assert model.advance_tau(0, 0, 1, 1 << 30)[0] == model.wrap((1 << 23) - 1, 16)


def test_first_block_takes_its_position_steps():
    assert model.advance_tau(0, 1000, 4, 0, 2, True) == (3000, 0, False)
    assert model.advance_tau(0, 1000, 4, 0, 2, False) == (4000, 0, False)
    assert model.advance_tau(0, 1000, 4, 500, 0, True) == (1500, 0, False)
    assert model.advance_tau(30000, 1000, 2, 2000, 0, False) == (-31536, 1, False)
    assert model.advance_tau(30000, 1000, 2, 2000, 1, False) == (-31536, 0, False)


# shared line

def crossing_returns(stride, slope, slots):
    # corrections that carry the line's tau across the half sample at a slot's first block, up and then back down
    top = 1 << 15
    returns = [0] * slots
    tau = stride * slope
    for n in range(1, slots):
        before = tau + slope
        if top - 5000 <= before < top:
            returns[n] = top - before + 1000
        elif -top <= before < 4000 - top:
            returns[n] = -(before + top + 1000)
        tau = model.wrap(tau + stride * slope + returns[n], 16)
    return returns


def line_blocks(N, stride, slope, returns, seed):
    """The line cut into blocks, and the line as a slice alone takes it, with each slot's returns at its first block."""
    rng = np.random.default_rng(seed)
    count = stride * len(returns)
    stream = quantize(band_limited_stream(count * (N - model.OVERLAP) + model.OVERLAP, 0.7, 100, rng))
    cut = model.cut_blocks(stream, N, count)
    alone = [model.Block(cut[j], model.RATIO_4_3, slope=slope, returns=(returns[j // stride] if j % stride == 0 else 0))
             for j in range(count)]
    return cut, alone


def slice_blocks(cut, stride, position, slope, returns):
    return [model.Block(cut[position + stride * n], model.RATIO_4_3, slope=slope, stride=stride, returns=returns[n],
                        position=position) for n in range(len(returns))]


def old_rule_walk(blocks):
    # every block S steps from tau 0, and the returns in every slice's step
    tau = 0
    walk = []
    for block in blocks:
        tau, carry, _ = model.advance_tau(tau, block.slope, block.stride, block.returns, 0, False)
        walk.append((tau, carry))
    return walk


def test_line_slices_equal_one_slice_alone():
    slots = 40
    cases = [(4, 2937, [0] * slots), (2, 2086, crossing_returns(2, 2086, slots))]
    for N in (48, 36):
        for stride, slope, returns in cases:
            cut, alone = line_blocks(N, stride, slope, returns, stride)
            reference = model.run_slice(alone, N).blocks
            assert {r.carry for r in reference} >= {0, 1}
            for position in range(stride):
                blocks = slice_blocks(cut, stride, position, slope, returns)
                run = model.run_slice(blocks, N)
                expected = [reference[position + stride * n] for n in range(slots)]
                for result, line_result in zip(run.blocks, expected):
                    assert (result.tau_code, result.carry, result.clipped) == \
                        (line_result.tau_code, line_result.carry, line_result.clipped)
                    assert result.kept == line_result.kept
                samples = [sample for line_result in expected for sample in line_result.kept]
                whole = len(samples) // 8 * 8
                assert run.words == [model.pack_word(samples[i:i + 8]) for i in range(0, whole, 8)]

                # the rule before positions: only the last slice of a line without returns kept its time base
                old = old_rule_walk(blocks)
                same = old == [(r.tau_code, r.carry) for r in expected]
                assert same == (position == stride - 1 and not any(returns))


def test_kept_counts_per_carry():
    expected = {(48, 32): 24, (48, 48): 36, (48, 64): 48, (36, 24): 16, (36, 36): 24, (36, 48): 32}
    for (N, K), count in expected.items():
        for carry in range(-3, 4):
            start, end = model.kept_window(K, N, carry)
            assert end - start == count + carry
            assert start >= 1


# slice

def test_packing_and_leftovers():
    samples = [(n - 256, 255 - n) for n in range(8)]
    word = model.pack_word(samples)
    assert model.unpack_word(word) == samples
    assert word & 0x3FF == (-256) & 0x3FF
    assert (word >> 10) & 0x3FF == 255

    stream = [(n % 200, -(n % 200)) for n in range(36 * 3 + 12)]
    blocks = [model.Block(samples, model.RATIO_1) for samples in model.cut_blocks(stream, 48)]
    run = model.run_slice(blocks[:1], 48)
    assert len(run.words) == 4 and len(run.leftover) == 4
    run = model.run_slice(blocks, 48)
    assert len(run.words) == 13 and len(run.leftover) == 4
    flat = [s for w in run.words for s in model.unpack_word(w)]
    assert flat == run.samples[:len(flat)]


def test_output_stream_has_no_slip_across_carries():
    N = 48
    rng = np.random.default_rng(5)
    stream = quantize(band_limited_stream(40 * 36 + 12, 0.7, 100, rng))
    blocks = [model.Block(samples, model.RATIO_4_3, slope=9000) for samples in model.cut_blocks(stream, N)]
    blocks[0].slope = 0
    blocks[7].returns = -40000
    run = model.run_slice(blocks, N)
    assert {r.carry for r in run.blocks} >= {-1, 0, 1}
    times = []
    for b, result in enumerate(run.blocks):
        K = 64
        start, end = model.kept_window(K, N, result.carry)
        for m in range(start, end):
            times.append(b * 36 + (m - result.tau_code / 65536) * N / K)
    spacing = np.diff(times)
    assert np.all(spacing > 0.75 * (1 - 0.7)) and np.all(spacing < 0.75 * (1 + 0.7))
    assert np.max(np.abs(spacing - 0.75)) <= 0.75 * 40000 / 65536 + 1e-9


def test_line_blocks_overlap():
    stream = list(range(100))
    blocks = model.cut_blocks([(v, 0) for v in stream], 48)
    assert len(blocks) == 2
    assert blocks[1][:12] == blocks[0][36:]


if __name__ == "__main__":
    failed = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
