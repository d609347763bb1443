"""Bit-exact model of one sopron-rsmp slice."""

import math
from dataclasses import dataclass, field

OVERLAP = 12
SAMPLE_BITS = 10
BIN_BITS = 14
INVERSE_BITS = 16
TWIDDLE_LIMIT = 2047
PHASE_BITS = 24
RETURN_SUM_BITS = 24
CARRY_LIMIT = 3
SQRT3_CODE = 3547
ALL_BINS = (1 << 64) - 1

RATIO_2_3 = 0
RATIO_1 = 1
RATIO_4_3 = 2
RATIO_NAMES = {RATIO_2_3: "2/3", RATIO_1: "1", RATIO_4_3: "4/3"}

FORWARD_STAGES = {
    48: [(3, 24), (2, 8), (2, 4), (2, 2)],
    36: [(3, 18), (2, 6), (3, 3)],
}

INVERSE_STAGES = {
    (48, 32): [(2, 32), (2, 16), (2, 8), (2, 4), (2, 2)],
    (48, 24): [(3, 24), (2, 8), (2, 4), (2, 2)],
    (48, 16): [(2, 16), (2, 8), (2, 4), (2, 2)],
    (36, 24): [(2, 24), (2, 12), (2, 6), (3, 3)],
    (36, 18): [(3, 18), (2, 6), (3, 3)],
    (36, 12): [(2, 12), (2, 6), (3, 3)],
}

INVERSE_CHAIN = {
    48: [(2, 32), (3, 24), (2, 16), (2, 8), (2, 4), (2, 2)],
    36: [(2, 24), (3, 18), (2, 12), (2, 6), (3, 3)],
}


# scalar operators

def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(x, low), high)


def round_half_up(y):
    return math.floor(y + 0.5)


def wrap(x, width):
    x &= (1 << width) - 1
    if x >> (width - 1):
        x -= 1 << width
    return x


# complex operators on (I, Q) tuples

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def times_j(v):
    return (-v[1], v[0])


# tables

def twiddle(exponent, length, inverse):
    angle = 2.0 * math.pi * exponent / length
    sign = 1.0 if inverse else -1.0
    real = round_half_up(2048.0 * math.cos(angle))
    imag = round_half_up(sign * 2048.0 * math.sin(angle))
    return (min(max(real, -TWIDDLE_LIMIT), TWIDDLE_LIMIT),
            min(max(imag, -TWIDDLE_LIMIT), TWIDDLE_LIMIT))


def ratio_points(ratio, N):
    if ratio == RATIO_2_3:
        return N * 2 // 3
    if ratio == RATIO_1:
        return N
    return N * 4 // 3


def ramp_amplitude(N):
    return round_half_up(2048.0 * 32 / N)


def step_factor(K):
    return round_half_up(2.0 ** 20 / K)


def ramp_table(N):
    amplitude = ramp_amplitude(N)
    table = []
    for index in range(1024):
        angle = 2.0 * math.pi * index / 1024
        table.append((round_half_up(amplitude * math.cos(angle)),
                      round_half_up(amplitude * math.sin(angle))))
    return table


_ramp_tables = {}


def _ramp_table_cached(N):
    if N not in _ramp_tables:
        _ramp_tables[N] = ramp_table(N)
    return _ramp_tables[N]


# stages

def digit_reverse(position, stages):
    size = stages[0][1]
    remainder = position
    weight = 1
    index = 0
    for radix, _ in stages:
        size //= radix
        digit = remainder // size
        remainder %= size
        index += digit * weight
        weight *= radix
    return index


def lane_order(stages):
    """Output index k held at each array position p, in the order p = 0, 1, ..."""
    return [digit_reverse(p, stages) for p in range(stages[0][1])]


def _radix2(a0, a1, exponent, length, inverse):
    diff = csub(a0, a1)
    twiddled = exponent % length != 0
    if inverse:
        y0 = csat(cadd(a0, a1), INVERSE_BITS)
        if twiddled:
            y1 = csat(crnd(cmul(diff, twiddle(exponent, length, True)), 11), INVERSE_BITS)
        else:
            y1 = csat(diff, INVERSE_BITS)
    else:
        y0 = csat(crnd(cadd(a0, a1), 1), BIN_BITS)
        if twiddled:
            y1 = csat(crnd(cmul(diff, twiddle(exponent, length, False)), 12), BIN_BITS)
        else:
            y1 = csat(crnd(diff, 1), BIN_BITS)
    return [y0, y1]


def _radix3(a0, a1, a2, j, length, inverse):
    s = cadd(a1, a2)
    d = csub(a1, a2)
    t = csub((2 * a0[0], 2 * a0[1]), s)
    v = (rnd(d[0] * SQRT3_CODE, 11), rnd(d[1] * SQRT3_CODE, 11))
    jv = times_j(v)
    z0 = (2 * (a0[0] + s[0]), 2 * (a0[1] + s[1]))
    if inverse:
        z = [z0, cadd(t, jv), csub(t, jv)]
    else:
        z = [z0, csub(t, jv), cadd(t, jv)]
    outputs = []
    for q in range(3):
        exponent = j * q
        if exponent % length == 0:
            if inverse:
                outputs.append(csat(crnd(z[q], 1), INVERSE_BITS))
            else:
                outputs.append(csat(crnd(z[q], 3), BIN_BITS))
        else:
            w = twiddle(exponent, length, inverse)
            if inverse:
                outputs.append(csat(crnd(cmul(z[q], w), 12), INVERSE_BITS))
            else:
                outputs.append(csat(crnd(cmul(z[q], w), 14), BIN_BITS))
    return outputs


def run_stage(x, radix, length, inverse):
    x = list(x)
    span = length // radix
    for group in range(0, len(x), length):
        for j in range(span):
            positions = [group + j + p * span for p in range(radix)]
            a = [x[p] for p in positions]
            if radix == 2:
                y = _radix2(a[0], a[1], j, length, inverse)
            else:
                y = _radix3(a[0], a[1], a[2], j, length, inverse)
            for q in range(radix):
                x[positions[q]] = y[q]
    return x


def run_lane_array(x, stages, inverse):
    """Lane array after the last stage, position p, before digit reversal."""
    assert len(x) == stages[0][1]
    for radix, length in stages:
        x = run_stage(x, radix, length, inverse)
    return x


def run_lane(x, stages, inverse):
    array = run_lane_array(x, stages, inverse)
    out = [None] * len(array)
    for p, k in enumerate(lane_order(stages)):
        out[k] = array[p]
    return out


# forward engine

def forward_lanes(samples, N):
    scaled = [(sat(8 * i, BIN_BITS), sat(8 * q, BIN_BITS)) for i, q in samples]
    stages = FORWARD_STAGES[N]
    even = run_lane(scaled[0::2], stages, False)
    odd = run_lane(scaled[1::2], stages, False)
    return even, odd


def forward(samples, N):
    assert len(samples) == N
    half = N // 2
    even, odd = forward_lanes(samples, N)
    bins = [None] * N
    for k in range(half):
        if k == 0:
            product = odd[k]
        else:
            product = crnd(cmul(odd[k], twiddle(k, N, False)), 11)
        assert all(-(1 << 15) <= c < (1 << 15) for c in product)
        bins[k] = csat(crnd(cadd(even[k], product), 1), BIN_BITS)
        bins[k + half] = csat(crnd(csub(even[k], product), 1), BIN_BITS)
    return bins


def forward_order(N):
    return lane_order(FORWARD_STAGES[N])


# bin mapping

def bin_frequency(n, K):
    return n if n < K // 2 else n - K


def map_bins(bins, K, N, mask=ALL_BINS):
    mapped = []
    for n in range(K):
        f = bin_frequency(n, K)
        if abs(f) >= N // 2 or not (mask >> (f % K)) & 1:
            mapped.append((0, 0))
        else:
            mapped.append(bins[f % N])
    return mapped


# ramp

def ramp_phases(K, tau_code):
    """24-bit phase of every inverse bin n in natural order."""
    half = K // 2
    modulus = 1 << PHASE_BITS
    step = -rnd(tau_code * step_factor(K), 12)
    starts = [0, (tau_code << 7) % modulus]
    return [(starts[n // half] + (n % half) * step) % modulus for n in range(K)]


def ramp(bins, K, N, tau_code):
    table = _ramp_table_cached(N)
    rotated = []
    for value, phase in zip(bins, ramp_phases(K, tau_code)):
        index = rnd(phase, 14) % 1024
        rotated.append(csat(crnd(cmul(value, table[index]), 11), BIN_BITS))
    return rotated


# inverse engine

def inverse_lanes(bins, K, N):
    half = K // 2
    lane0 = []
    lane1 = []
    for q in range(half):
        a = bins[q]
        b = bins[q + half]
        lane0.append(csat(cadd(a, b), INVERSE_BITS))
        if q == 0:
            lane1.append(csat(csub(a, b), INVERSE_BITS))
        else:
            lane1.append(csat(crnd(cmul(csub(a, b), twiddle(q, K, True)), 11), INVERSE_BITS))
    return lane0, lane1


def inverse(bins, K, N):
    assert len(bins) == K
    lane0, lane1 = inverse_lanes(bins, K, N)
    stages = INVERSE_STAGES[(N, K // 2)]
    even = run_lane(lane0, stages, True)
    odd = run_lane(lane1, stages, True)
    out = []
    for j in range(K // 2):
        out.append(even[j])
        out.append(odd[j])
    return out


def inverse_order(K, N):
    return lane_order(INVERSE_STAGES[(N, K // 2)])


# output

def output_round(value):
    return csat(crnd(value, 2), SAMPLE_BITS)


def kept_window(K, N, carry):
    margin = 6 * K // N
    return margin - carry, K - margin


# timing phase

def advance_tau(tau_previous, slope, stride, returns, position=0, first=False):
    """tau_code, carry and clip flag of a block from the previous block's tau_code.

    The slice at position p of a line of stride S takes line blocks p, p + S, p + 2S and so on. The first block after
    rst_n takes p + 1 line steps from tau 0 and every later block S. All the line's slices get the same returns with
    their blocks of one slot, so the returns count in the step from the line's preceding block only at position 0.
    """
    returns = sat(returns, RETURN_SUM_BITS)
    steps = position + 1 if first else stride
    wide = tau_previous + steps * slope + returns
    tau_code = wrap(wide, 16)
    step = slope + (returns if position == 0 else 0)
    carry = -((tau_code - step + (1 << 15)) >> 16)
    clipped = abs(carry) > CARRY_LIMIT
    carry = min(max(carry, -CARRY_LIMIT), CARRY_LIMIT)
    return tau_code, carry, clipped


# block and slice

def process_block(samples, ratio, mask, tau_code, carry, N):
    """All K rounded outputs and the kept ones for one block."""
    K = ratio_points(ratio, N)
    bins = forward(samples, N)
    mapped = map_bins(bins, K, N, mask)
    rotated = ramp(mapped, K, N, tau_code)
    outputs = [output_round(y) for y in inverse(rotated, K, N)]
    start, end = kept_window(K, N, carry)
    return outputs, outputs[start:end]


def pack_word(samples):
    word = 0
    for position, (i, q) in enumerate(samples):
        word |= (((q & 0x3FF) << 10) | (i & 0x3FF)) << (20 * position)
    return word


def unpack_word(word):
    samples = []
    for position in range(8):
        field_bits = (word >> (20 * position)) & 0xFFFFF
        samples.append((wrap(field_bits & 0x3FF, 10), wrap(field_bits >> 10, 10)))
    return samples


@dataclass
class Block:
    samples: list
    ratio: int = RATIO_4_3
    mask: int = ALL_BINS
    slope: int = 0
    stride: int = 1
    returns: int = 0
    empty_before: int = 0
    position: int = 0


@dataclass
class BlockResult:
    tau_code: int
    carry: int
    clipped: bool
    kept: list
    words: list


@dataclass
class SliceRun:
    samples: list = field(default_factory=list)
    words: list = field(default_factory=list)
    leftover: list = field(default_factory=list)
    blocks: list = field(default_factory=list)
    phase_clipped: bool = False


class Slice:
    def __init__(self, N=48):
        assert N in FORWARD_STAGES
        self.N = N
        self.tau_code = 0
        self.started = False
        self.leftover = []
        self.phase_clipped = False

    def process(self, block):
        assert len(block.samples) == self.N
        tau_code, carry, clipped = advance_tau(self.tau_code, block.slope, block.stride, block.returns,
                                               block.position, not self.started)
        self.tau_code = tau_code
        self.started = True
        self.phase_clipped |= clipped
        _, kept = process_block(block.samples, block.ratio, block.mask, tau_code, carry, self.N)
        pending = self.leftover + kept
        whole = len(pending) // 8 * 8
        words = [pack_word(pending[i:i + 8]) for i in range(0, whole, 8)]
        self.leftover = pending[whole:]
        return BlockResult(tau_code, carry, clipped, kept, words)


def run_slice(blocks, N=48):
    slice_state = Slice(N)
    run = SliceRun()
    for block in blocks:
        result = slice_state.process(block)
        run.blocks.append(result)
        run.samples.extend(result.kept)
        run.words.extend(result.words)
    run.leftover = list(slice_state.leftover)
    run.phase_clipped = slice_state.phase_clipped
    return run


def cut_blocks(stream, N, count=None):
    """Line stream cut into whole blocks of N advancing by N - 12."""
    advance = N - OVERLAP
    available = (len(stream) - OVERLAP) // advance
    if count is None:
        count = available
    assert count <= available
    return [list(stream[b * advance:b * advance + N]) for b in range(count)]
