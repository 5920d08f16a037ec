#!/usr/bin/env python3
"""Write the testbench cases of Songyuan-GSB into tests/cases/<case>/."""

import argparse
import math
import random
import struct
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import gsb_model  # noqa: E402
from gsb_fp import FINITE, decode, fp_add, fp_mul_bb  # noqa: E402

POSITIONS = 256
CHANNELS = 16
SLICES = 4


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fixed(bits, align):
    """Fixed-point coordinate of a finite FP32 value, before the range check."""
    value = struct.unpack("<f", struct.pack("<I", bits))[0]
    u = math.floor(value * (1 << 24)) if bits & 0x7F800000 else 0
    if align:
        return ((u + (1 << 24)) * 15) >> 13
    return ((u + (1 << 24)) >> 9) - 2048


def coordinate(p, align, rng, lowest=False):
    """FP32 bits of a normalized coordinate whose fixed-point value is exactly p."""
    if align:
        low = -((-p * 8192) // 15) - (1 << 24)
        high = -((-(p + 1) * 8192) // 15) - (1 << 24) - 1
    else:
        low = (p + 2048) * 512 - (1 << 24)
        high = low + 511
    order = range(low, high + 1) if lowest else [rng.randint(low, high) for _ in range(64)]
    for u in order:
        bits = fp32(u / float(1 << 24))
        if fixed(bits, align) == p:
            return bits
    raise ValueError("no FP32 coordinate for p = %d" % p)


def below(bits):
    """Next FP32 value toward minus infinity."""
    if bits & 0x7FFFFFFF == 0:
        return 0x80000001
    return bits - 1 if bits < 0x80000000 else bits + 1


def random_bf16(rng):
    if rng.random() < 0.03:
        return rng.choice([0x0000, 0x8000])
    sign = rng.getrandbits(1) << 15
    exponent = rng.randint(127 - 7, 127 + 3)
    return sign | (exponent << 7) | rng.getrandbits(7)


def random_tile(rng):
    return [sum(random_bf16(rng) << (16 * c) for c in range(CHANNELS)) for _ in range(POSITIONS)]


def random_gradients(rng, samples):
    return [sum(random_bf16(rng) << (16 * s) for s in range(SLICES)) for _ in range(4 * samples)]


def cell_point(rng, align, x0, y0, fx=None, fy=None):
    fx = rng.randrange(4096) if fx is None else fx
    fy = rng.randrange(4096) if fy is None else fy
    x = coordinate(x0 * 4096 + fx, align, rng)
    y = coordinate(y0 * 4096 + fy, align, rng)
    assert gsb_model.axis_fixed(x, align) == x0 * 4096 + fx
    assert gsb_model.axis_fixed(y, align) == y0 * 4096 + fy
    return x, y


def random_point(rng, align, low=-1, high=15):
    return cell_point(rng, align, rng.randint(low, high), rng.randint(low, high))


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.jobs = []
        self.grid = []
        self.ograd = []
        self.act = []

    def job(self, points, passes, align, gradients=None, tiles=None):
        """Add a job whose every pass uses the same points, with fresh gradients and tiles."""
        self.jobs.append((len(points), passes, align))
        for job_pass in range(passes):
            self.act += tiles[job_pass] if tiles else random_tile(self.rng)
            self.grid += [x | (y << 32) for x, y in points]
            self.ograd += gradients[job_pass] if gradients else random_gradients(self.rng, len(points))

    def write(self, root):
        drain, offs = gsb_model.run(self.jobs, self.grid, self.ograd, self.act)
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        files = {
            "jobs.hex": ["%08x" % gsb_model.config_word(*job) for job in self.jobs],
            "grid.hex": ["%016x" % word for word in self.grid],
            "ograd.hex": ["%016x" % word for word in self.ograd],
            "act.hex": ["%064x" % word for word in self.act],
            "drain.hex": ["%064x" % data for data, _ in drain],
            "drain_last.hex": ["%x" % last for _, last in drain],
            "offs.hex": ["%016x" % data for data, _ in offs],
            "offs_last.hex": ["%x" % last for _, last in offs],
        }
        counts = [len(self.jobs), len(self.grid), len(self.ograd), len(self.act), len(drain), len(offs)]
        files["counts.hex"] = ["%08x" % count for count in counts]
        for name, lines in files.items():
            (folder / name).write_text("\n".join(lines) + "\n")
        return counts


# workload

def workload():
    case = Case("workload", 101)
    rng = case.rng
    points = []
    lengths = [24, 40, 8, 32, 16, 48, 12, 20, 28, 28]
    for number, length in enumerate(lengths):
        x0 = rng.randint(0, 14)
        y0 = rng.randint(0, 14)
        if number % 2 == 0:
            points += [cell_point(rng, 1, x0, y0)] * length
        else:
            points += [cell_point(rng, 1, x0, y0) for _ in range(length)]
    case.job(points, 4, 1)
    return case


# fraction codes

def fractions(part):
    """Four one-pass jobs of 256 samples. Over the four parts every code 0..4095 is used once as fx and once as fy."""
    case = Case("frac%d" % part, 200 + part)
    rng = case.rng
    x_codes = list(range(1024 * part, 1024 * part + 1024))
    y_codes = list(range(1024 * ((part + 1) % 4), 1024 * ((part + 1) % 4) + 1024))
    rng.shuffle(x_codes)
    rng.shuffle(y_codes)
    for number in range(4):
        align = number % 2
        points = []
        for i in range(256):
            code = 256 * number + i
            points.append(cell_point(rng, align, rng.randint(-1, 15), rng.randint(-1, 15),
                                     x_codes[code], y_codes[code]))
        case.job(points, 1, align)
    return case


# special coordinates

def specials(rng, align):
    values = [
        0x7FC00000, 0x7F800001, 0xFFC00000, 0xFFFFFFFF,
        0x7F800000, 0xFF800000,
        fp32(2.0), fp32(-2.0), 0x3FFFFFFF, 0xBFFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
        fp32(1.0), fp32(-1.0), 0x00000000, 0x80000000,
        0x00000001, 0x80000001, 0x007FFFFF, 0x00800000, 0x80800000,
        fp32(2.0 ** -30), fp32(-2.0 ** -30), fp32(2.0 ** -24), fp32(-2.0 ** -24),
    ]
    for line in range(-1, 17):
        on_line = coordinate(line * 4096, align, rng, lowest=True)
        values += [on_line, below(on_line)]
    for x0 in (-1, 15):
        values += [coordinate(x0 * 4096 + rng.randrange(4096), align, rng) for _ in range(2)]
    values += [coordinate(-4096 - 1, align, rng), coordinate(16 * 4096 + 1, align, rng)]
    return values


def coords():
    case = Case("coords", 300)
    rng = case.rng
    for align in (0, 1):
        values = specials(rng, align)
        points = []
        for value in values:
            inside = random_point(rng, align, 0, 14)
            points += [(value, inside[1]), (inside[0], value)]
        while len(points) < 160:
            points.append((rng.choice(values), rng.choice(values)))
        points = points[:160]
        gradients = tiles = None
        if align:
            rare = [0x7F80, 0xFF80, 0x7FC0, 0x0001, 0x8000, 0x7F7F, 0x0080]
            gradients = [random_gradients(rng, 160) for _ in range(2)]
            tiles = [random_tile(rng) for _ in range(2)]
            for n, value in enumerate(rare):
                beat = 4 * (140 + n) + n % 4
                gradients[1][beat] = (gradients[1][beat] & ~0xFFFF) | value
                position = 17 * n + 3
                tiles[1][position] = (tiles[1][position] & ~(0xFFFF << 16 * n)) | (value << 16 * n)
        case.job(points, 2, align, gradients, tiles)
    points = [random_point(rng, 1, 0, 14) for _ in range(100)]
    points += [cell_point(rng, 1, rng.randint(0, 14), rng.randint(7, 14)) for _ in range(100)]
    rng.shuffle(points)
    case.job(points, 1, 1, [extreme_gradients(rng, 200)], [near_equal_tile(rng)])
    return case


def extreme_bf16(rng):
    roll = rng.random()
    sign = rng.getrandbits(1) << 15
    if roll < 0.08:
        return sign | (rng.randint(200, 254) << 7) | rng.getrandbits(7)
    if roll < 0.16:
        return sign | (rng.randint(1, 12) << 7) | rng.getrandbits(7)
    if roll < 0.46:
        return sign | (rng.choice([190, 191]) << 7) | rng.getrandbits(7)
    if roll < 0.66:
        return sign | (rng.choice([63, 64]) << 7) | rng.getrandbits(7)
    return random_bf16(rng)


def negated(lane, rng):
    return lane ^ 0x8000 ^ rng.getrandbits(rng.randint(0, 3))


def extreme_gradients(rng, samples):
    """Gradients of very large and very small magnitude, and beats that nearly cancel.

    Exponents 190 and 191, and 63 and 64, meet the tile's rows 8 to 15 in products
    on either side of 2^128 and of 2^-126. A beat may negate the one before, or beats
    2 and 3 may negate beats 0 and 1, so that partial sums cancel at either level."""
    beats = []
    for _ in range(samples):
        sample = [[extreme_bf16(rng) for _ in range(SLICES)]]
        mirrored = rng.random() < 0.25
        for b in range(1, 4):
            if mirrored and b >= 2:
                sample.append([negated(lane, rng) for lane in sample[b - 2]])
            elif rng.random() < 0.3:
                sample.append([negated(lane, rng) for lane in sample[b - 1]])
            else:
                sample.append([extreme_bf16(rng) for _ in range(SLICES)])
        beats += [sum(lane << (16 * s) for s, lane in enumerate(lanes)) for lanes in sample]
    return beats


def near_equal_tile(rng):
    """Rows 0 to 7 keep each slice's channels near one value, so that sums and corner
    differences cancel to any depth. In rows 8 to 15 one channel of each slice, which
    moves with the position, has an exponent at the overflow or underflow bound of a
    product."""
    bases = [random_bf16(rng) | 0x0040 for _ in range(SLICES)]
    tile = []
    for position in range(POSITIONS):
        word = 0
        for c in range(CHANNELS):
            sign = rng.getrandbits(1) << 15
            if position < 128:
                value = bases[c // 4] ^ rng.getrandbits(rng.randint(0, 7))
            elif c % 4 != position % 4:
                value = random_bf16(rng)
            elif position < 192:
                value = sign | (rng.choice([190, 191]) << 7) | rng.getrandbits(7)
            else:
                value = sign | (rng.choice([63, 64]) << 7) | rng.getrandbits(7)
            word |= value << (16 * c)
        tile.append(word)
    return tile


# offset-partial arithmetic

def bf16(sign, exponent, significand=128):
    """BF16 pattern of (-1)^sign x significand/128 x 2^exponent."""
    return (sign << 15) | ((exponent + 127) << 7) | (significand - 128)


def scaled(value, exponent):
    return value + (exponent << 7)


def shift_of(a, b):
    """Normalization shift of the exact FP32 sum a + b: 0 when it carries into a new
    binade, 1 when it stays in the larger operand's binade, n when it falls n - 1
    binades below it. None for an exact cancellation."""
    terms = []
    for word in (a, b):
        kind, sign, significand, exponent = decode(word)
        if kind == FINITE:
            terms.append((sign, significand, exponent))
    base = min(exponent for _, _, exponent in terms)
    total = sum((-significand if sign else significand) << (exponent - base) for sign, significand, exponent in terms)
    top = max(significand.bit_length() + exponent for _, significand, exponent in terms)
    return top + 1 - (abs(total).bit_length() + base) if total else None


def product_pairs(rng):
    """Gradients and activations (g0, v0, g1, v1) of two products whose sum has each shift 0 to 16.

    Two products of 16 significant bits cannot cancel deeper than shift 16."""
    found = {}
    while len(found) < 17:
        a0, b0, b1 = (rng.randrange(128, 256) for _ in range(3))
        step = rng.randint(-1, 1)
        sign = int(rng.random() < 0.8)
        a1 = round(a0 * b0 * 2.0 ** -step / b1) + rng.randint(-1, 1) * rng.randrange(1 << rng.randrange(8))
        if not sign or not 128 <= a1 < 256:
            a1 = rng.randrange(128, 256)
        pair = (bf16(0, 0, a0), bf16(0, 0, b0), bf16(sign, step, a1), bf16(0, 0, b1))
        shift = shift_of(fp_mul_bb(pair[0], pair[1]), fp_mul_bb(pair[2], pair[3]))
        if shift is not None and shift not in found:
            found[shift] = pair
    return found


def product_sums(rng, pairs):
    """Gradients and activations (g0, v0, ..., g3, v3) of four products whose last add
    (p0 + p1) + (p2 + p3) has each shift 0 to 25.

    Deep shifts come from p2 = -p0 and a cancelling pair p1, p3 some places below. The
    deepest, 25, needs 2^e against -(2^e - 2^(e-24)), which is built directly from
    151 x 217 = 2^15 - 1 and 146 x 224 = 64 x 511."""
    found = {25: (bf16(0, 0), bf16(0, 0), 0, bf16(0, 0), bf16(1, -1, 151), bf16(0, 0, 217),
                  bf16(1, -16, 146), bf16(0, 0, 224))}
    while len(found) < 26:
        g0, v0 = pairs[rng.randrange(17)][:2]
        g1, v1, g3, v3 = pairs[rng.randrange(17)]
        places = rng.randint(0, 11)
        g1 = scaled(g1, -places)
        g3 = scaled(g3, -places)
        if rng.random() < 0.5:
            g1, v1, g3, v3 = g3, v3, g1, v1
        g2 = g0 if rng.random() < 0.1 else g0 ^ 0x8000
        if rng.random() < 0.3:
            g2 = scaled(g2, rng.choice([-1, 1]))
        products = [fp_mul_bb(g, v) for g, v in ((g0, v0), (g1, v1), (g2, v0), (g3, v3))]
        shift = shift_of(fp_add(products[0], products[1]), fp_add(products[2], products[3]))
        if shift is not None and shift not in found:
            found[shift] = (g0, v0, g1, v1, g2, v0, g3, v3)
    return found


def cancel_job(case, rotation):
    """One pass in which slice s finds activations only at the corner of bank (s + rotation) mod 4.

    Every sample sits in one of 64 disjoint 2 x 2 blocks (even x0 and y0), so that slice's
    corner of the block is the only one with activations. In a shared sample every slice
    has the same gradients and activations, so the four partials cancel exactly in the
    reduction and the offset word is zero unless some corner sum differs. A sample of one
    slice has zero gradients in the others and puts that slice's corner sum, which may
    overflow, on a scale factor of 2^-9."""
    rng = case.rng
    unit = (bf16(0, 0), bf16(0, 0, 192), bf16(0, 0), bf16(0, 0, 192))
    small = (bf16(0, -1), bf16(0, -1, 192), bf16(0, -2), bf16(0, -2, 192))
    large = (bf16(0, 64), bf16(0, 64, 192), bf16(0, 64, 217), bf16(0, 64, 217))
    blocks = [unit, small, large]
    samples = []

    def shared(block, gradients):
        samples.append((block, [[g] * SLICES for g in gradients], 2048, 2048))

    def alone(s, gradients):
        lanes = [[g if n == s else 0 for n in range(SLICES)] for g in gradients]
        fy = 4095 if (s + rotation) % 4 < 2 else 1
        samples.append((2, lanes, 2048, fy))

    def negate(gradients):
        return [g ^ 0x8000 if g else 0 for g in gradients]

    # shifts 0 to 16 in both pair adds
    pairs = product_pairs(rng)
    for shift in range(17):
        g0, v0, g1, v1 = pairs[shift]
        g2, v2, g3, v3 = pairs[(shift + 8) % 17]
        blocks.append((v0, v1, v2, v3))
        gradients = [g0, g1, g2, g3]
        shared(len(blocks) - 1, negate(gradients) if rng.random() < 0.5 else gradients)

    # shifts 0 to 25 in the last add
    for shift, (g0, v0, g1, v1, g2, v2, g3, v3) in sorted(product_sums(rng, pairs).items()):
        blocks.append((v0, v1, v2, v3))
        gradients = [g0, g1, g2, g3]
        shared(len(blocks) - 1, negate(gradients) if rng.random() < 0.5 else gradients)

    # exact cancellation in the pair adds, then in the last add
    shared(0, [bf16(0, 3, 192), bf16(1, 3), bf16(1, -2, 192), bf16(0, -2)])
    shared(0, [bf16(0, 1, 200), bf16(0, -4, 170), bf16(1, 1, 200), bf16(1, -4, 170)])

    # products and sums at exponents 2^k and 255 - 2^k, with and without a rounding carry
    for exponent in (1, 2, 4, 8, 16, 32, 64, 127, 128, 191, 223, 239, 247, 251):
        sign = rng.getrandbits(1)
        shared(0, [bf16(sign, exponent - 127), 0, 0, 0])
        if exponent > 1:
            shared(0, [0, bf16(sign, exponent - 128, 192), 0, 0])
        else:
            shared(1, [0, bf16(sign, -126, 192), 0, 0])
        if exponent >= 32:
            carried = [bf16(sign, exponent - 127), bf16(1 - sign, exponent - 153), 0, 0]
            shared(0, carried if rng.random() < 0.5 else carried[2:] + carried[:2])

    # the smallest sum that carries, 2^-111 - 2^-140 from 129 x 254 and 151 x 217
    blocks.append((bf16(0, 0, 254), bf16(0, 0, 217), 0, 0))
    shared(len(blocks) - 1, [bf16(0, -112, 129), bf16(0, -126, 151), 0, 0])

    # products at the underflow bound
    shared(1, [bf16(0, -126), 0, 0, 0])
    shared(1, [0, 0, 0, bf16(1, -126, 192)])
    shared(1, [0, 0, bf16(0, -124), 0])

    # products and sums at the overflow bound, one slice at a time
    for s in range(SLICES):
        sign = rng.getrandbits(1)
        for exponent in (253, 254, 255, 256):
            alone(s, [bf16(sign, exponent - 191), 0, 0, 0])
            alone(s, [0, bf16(1 - sign, exponent - 191, 192), 0, 0])
        for exponent in (253, 254):
            alone(s, [bf16(sign, exponent - 191), bf16(1 - sign, exponent - 217), 0, 0])
        alone(s, [bf16(sign, 63, 192), bf16(sign, 63), 0, 0])
        alone(s, [0, 0, bf16(sign, 63, 151), bf16(sign, 48, 151)])

    assert len(blocks) <= 64
    rng.shuffle(samples)
    tile = []
    for position in range(POSITIONS):
        y, x = divmod(position, 16)
        block = (y // 2) * 8 + x // 2
        word = 0
        for s in range(SLICES):
            if block < len(blocks) and ((y & 1) << 1 | (x & 1)) == (s + rotation) % 4:
                word |= sum(v << (16 * b) for b, v in enumerate(blocks[block])) << (64 * s)
        tile.append(word)
    points = []
    gradients = []
    for block, lanes, fx, fy in samples:
        x0 = 2 * (block % 8)
        y0 = 2 * (block // 8)
        points.append(cell_point(rng, 0, x0, y0, fx, fy))
        gradients += [sum(g << (16 * s) for s, g in enumerate(beat)) for beat in lanes]
    case.job(points, 1, 0, [gradients], [tile])


def cancel():
    case = Case("cancel", 900)
    for rotation in range(4):
        cancel_job(case, rotation)
    return case


# pass and job boundaries

def pass_boundaries():
    case = Case("pass_boundaries", 400)
    rng = case.rng
    fx, fy = rng.randrange(4096), rng.randrange(4096)
    case.job([cell_point(rng, 1, 5, 7, fx, fy)], 2, 1)

    shared = cell_point(rng, 0, 5, 7)
    points = [shared] + [random_point(rng, 0) for _ in range(254)] + [shared]
    for start in (40, 130, 200):
        points[start:start + 12] = [cell_point(rng, 0, 5, 7) for _ in range(12)]
    case.job(points, 2, 0)

    points = [shared] + [random_point(rng, 0) for _ in range(254)] + [cell_point(rng, 0, 5, 7)]
    case.job(points, 1, 0)

    points = [cell_point(rng, 1, 5, 7) for _ in range(19)] + [cell_point(rng, 1, 5, 7, fx, fy)]
    case.job(points, 3, 1)

    first = cell_point(rng, 1, 5, 7)
    case.job([first] + [random_point(rng, 1) for _ in range(129)] + [first], 1, 1)

    signed_zero_job(case)
    return case


def signed_zero_job(case):
    """Three passes of two samples, in which x of each offset word underflows to -0 and
    then takes partials of -0 from every slice.

    With fy = 0 and align 0, gx of slice 0 is 8 x d1. One product of slice 0 at corner 01
    gives gx = 2^-123 in the first pass and -(2^-123 + 2^-130) in the second, whose sum
    underflows to -0. In the third pass every activation at corners 01 and 11 is -0 and
    every gradient is positive, so those corner sums are -0 + -0 in every slice, d1 and d2
    are -0, and x stays -0 only if every one of those adds keeps the sign. Sample 0 has an
    even x0 and sample 1 an odd one, so the corner sums sit in banks 1 and 3, then 0 and 2."""
    rng = case.rng
    cells = [(4, 6), (9, 10)]
    points = [cell_point(rng, 0, x0, y0, rng.randrange(4096), 0) for x0, y0 in cells]
    negative_zeros = sum(0x8000 << (16 * c) for c in range(CHANNELS))
    tiles = [[0] * POSITIONS for _ in range(3)]
    for x0, y0 in cells:
        tiles[0][16 * y0 + x0 + 1] = bf16(0, -126)
        tiles[1][16 * y0 + x0 + 1] = bf16(0, -126, 129)
        tiles[2][16 * y0 + x0 + 1] = negative_zeros
        tiles[2][16 * (y0 + 1) + x0 + 1] = negative_zeros
    gradients = [[bf16(0, 0), 0, 0, 0] * len(cells), [bf16(1, 0), 0, 0, 0] * len(cells)]
    gradients.append([sum((random_bf16(rng) & 0x7FFF) << (16 * s) for s in range(SLICES))
                      for _ in range(4 * len(cells))])
    case.job(points, 3, 0, gradients, tiles)


# other sequences

def sequence(name, seed, jobs):
    case = Case(name, seed)
    for samples, passes, align in jobs:
        points = [random_point(case.rng, align) for _ in range(samples)]
        for start in range(0, samples, 29):
            if case.rng.random() < 0.5:
                length = case.rng.randint(3, 12)
                points[start:start + length] = [points[start]] * len(points[start:start + length])
        case.job(points, passes, align)
    return case


def all_cases():
    return [
        workload(),
        fractions(0), fractions(1), fractions(2), fractions(3),
        coords(),
        cancel(),
        pass_boundaries(),
        sequence("hold", 500, [(256, 2, 1), (200, 1, 0), (60, 3, 1)]),
        sequence("apb", 600, [(40, 2, 0), (24, 3, 1), (1, 1, 0), (64, 1, 1)]),
        sequence("mixed", 700, [(160, 2, 0), (64, 1, 1), (1, 1, 0), (200, 2, 1)]),
        sequence("tiny", 800, [(1, 1, 0), (3, 2, 1), (1, 1, 1), (2, 1, 0), (1, 1, 0), (4, 1, 1), (1, 1, 0), (1, 1, 1)]),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=HERE, help="folder that receives one folder per case")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    for case in all_cases():
        if args.names and case.name not in args.names:
            continue
        counts = case.write(args.out)
        print("%-16s jobs %d grid %d ograd %d act %d drain %d offs %d" % (case.name, *counts))


if __name__ == "__main__":
    main()
