#!/usr/bin/env python3
"""Test vectors from the reference model for the unit benches.

Every line holds hex fields separated by spaces, inputs first:

  fadd, fsub, fmul   a b result                      (8 digits each)
  i2f                v s result                      (v in --width bits, s 2 digits)
  recip              a result
  det                dx1 dy1 dx2 dy2 D               (21-bit deltas, 42-bit D)
  setup              v0 v1 v2 prim cfg left right culled
                     (vertices 32 digits, prim 10, cfg[196:0] 50, records 96,
                     culled 1 digit: bit 0 left, bit 1 right)

Corner cases come first, then random cases up to the count. The block never
sends the record of a culled view, so a bench compares only the records whose
culled bit is clear.
"""

import argparse
import random
import sys

try:
    from . import tsu_model as model
except ImportError:
    import tsu_model as model


def hexfield(value, bits):
    digits = (bits + 3) // 4
    return f"{value & ((1 << bits) - 1):0{digits}x}"


# Binary32 values

def make_float(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


SPECIAL_FLOATS = [
    0x00000000, 0x80000000,
    0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000, 0x3FC00000, 0x3F7FFFFF, 0x3F800001,
    0x4B800000, 0x33800000, 0x34000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7E800000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF,
    0x1F800000, 0x20000000, 0x5F000000, 0x5F800000,
]


def random_float(rng):
    """Random binary32 with a bias towards awkward exponents and fractions."""
    choice = rng.random()
    sign = rng.getrandbits(1)
    if choice < 0.4:
        return rng.getrandbits(32)
    if choice < 0.7:
        return make_float(sign, rng.randint(100, 154), rng.getrandbits(23))
    if choice < 0.8:
        return make_float(sign, rng.choice([0, 1, 2, 253, 254, 255]), rng.getrandbits(23))
    if choice < 0.9:
        return make_float(sign, rng.randint(1, 254), rng.choice([0, 1, 0x7FFFFF, 0x400000, 0x3FFFFF]))
    return rng.choice(SPECIAL_FLOATS)


def float_pair(rng):
    """Operand pairs that meet in cancellation, ties and exponent gaps."""
    a = random_float(rng)
    choice = rng.random()
    if choice < 0.4:
        return a, random_float(rng)
    exponent = (a >> 23) & 0xFF
    if choice < 0.6:
        gap = rng.randint(0, 27)
        new_exponent = max(1, min(254, exponent - gap)) if exponent not in (0, 255) else exponent
        b = make_float(rng.getrandbits(1), new_exponent, rng.getrandbits(23))
        return a, b
    if choice < 0.8:
        nudge = rng.choice([0, 1, -1, 2, -2, 1 << 10])
        b = ((a & 0x7FFFFFFF) + nudge) & 0x7FFFFFFF
        return a, b | ((~a) & model.SIGN_BIT)
    if exponent in (0, 255):
        return a, random_float(rng)

    # Product near the underflow or the overflow threshold
    target = rng.choice([128, 381]) - exponent + rng.randint(-1, 1)
    b_exponent = max(1, min(254, target))
    return a, make_float(rng.getrandbits(1), b_exponent, rng.getrandbits(23))


def binary_vectors(operator, count, rng):
    pairs = [(a, b) for a in SPECIAL_FLOATS for b in SPECIAL_FLOATS]
    while len(pairs) < count:
        pairs.append(float_pair(rng))
    return [f"{a:08x} {b:08x} {operator(a, b):08x}" for a, b in pairs[:count]]


def i2f_vectors(count, rng, width, shifts):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    values = [0, 1, -1, 2, -2, 3, -3, high, low, low + 1, high - 1]
    for bits in range(22, min(width, 28)):
        values += [(1 << bits) + 1, (1 << bits) + 3, -((1 << bits) + 1), (1 << bits) - 1]
    values = [v for v in values if low <= v <= high]
    cases = [(v, s) for v in values for s in shifts]
    while len(cases) < count:
        bits = rng.randint(1, width)
        value = rng.getrandbits(bits)
        if rng.getrandbits(1):
            value = -value
        value = max(low, min(high, value))
        cases.append((value, rng.choice(shifts)))
    return [f"{hexfield(v, width)} {s:02x} {model.i2f(v, s):08x}" for v, s in cases[:count]]


def recip_vectors(count, rng):
    operands = list(SPECIAL_FLOATS)
    for i in range(128):
        for fraction in ((i << 16), (i << 16) | 0xFFFF, (i << 16) | 0x8000):
            operands.append(make_float(i & 1, 127, fraction))
    for exponent in (1, 2, 126, 127, 128, 209, 210, 211, 252, 253, 254):
        operands.append(make_float(0, exponent, rng.getrandbits(23)))
    while len(operands) < count:
        operands.append(random_float(rng))
    return [f"{a:08x} {model.recip(a):08x}" for a in operands[:count]]


def det_vectors(count, rng, full_width=False):
    # Deltas of 20-bit coordinates stay within 2^20 - 1 of zero, so -2^20
    # comes only with full_width.
    high = (1 << 20) - 1
    low = -(1 << 20) if full_width else -high
    extremes = [low, high, 0, 1, -1]
    cases = [(a, b, c, d) for a in extremes for b in extremes for c in extremes for d in extremes]
    while len(cases) < count:
        cases.append(tuple(rng.randint(low, high) for _ in range(4)))
    lines = []
    for dx1, dy1, dx2, dy2 in cases[:count]:
        d = model.cross(dx1, dy1, dx2, dy2)
        lines.append(" ".join(hexfield(v, 21) for v in (dx1, dy1, dx2, dy2)) + " " + hexfield(d, 42))
    return lines


# Setup cases

def random_depth(rng):
    choice = rng.random()
    if choice < 0.8:
        return make_float(0, rng.randint(110, 126), rng.getrandbits(23))
    if choice < 0.9:
        return rng.choice([0x00000000, 0x80000000, 0x00000005, 0x3F800000, 0x7F800000, 0x7FC00000, 0xBF000000])
    return random_float(rng)


def random_control(rng):
    cull = rng.choices([0, model.CULL_BACK, model.CULL_FRONT, model.CULL_BACK | model.CULL_FRONT],
                       weights=[5, 2, 2, 1])[0]
    return cull | rng.getrandbits(2) | rng.getrandbits(1) << 4


def random_config(rng):
    registers = list(model.DEFAULT_CONFIG)
    if rng.random() < 0.25:
        registers[model.CONTROL] = random_control(rng)
        return registers
    for view in (0, 1):
        for rectangle in (0, 2):
            x0, x1 = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
            y0, y1 = rng.randint(-2048, 2047), rng.randint(-2048, 2047)
            if rng.random() < 0.85:
                x0, x1 = sorted((x0, x1))
                y0, y1 = sorted((y0, y1))
            registers[4 * view + rectangle] = (y0 & 0xFFF) << 16 | (x0 & 0xFFF)
            registers[4 * view + rectangle + 1] = (y1 & 0xFFF) << 16 | (x1 & 0xFFF)
    registers[model.CONTROL] = random_control(rng)
    return registers


def random_triangle(rng):
    """Three (x, x_offset, y) tuples in 12.8 units."""
    choice = rng.random()
    limit = (1 << 19) - 1
    if choice < 0.5:
        centre_x = rng.randint(-limit // 2, limit // 2)
        centre_y = rng.randint(-limit // 2, limit // 2)
        spread = rng.choice([1 << 4, 1 << 8, 1 << 12, 1 << 14])
        offset = rng.randint(-1 << 12, 1 << 12)
        points = []
        for _ in range(3):
            points.append((centre_x + rng.randint(-spread, spread), offset + rng.randint(-16, 16),
                           centre_y + rng.randint(-spread, spread)))
        return points
    if choice < 0.65:
        return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit))
                for _ in range(3)]
    if choice < 0.8:
        x0, y0 = rng.randint(-4096, 4096), rng.randint(-4096, 4096)
        step_x, step_y = rng.randint(-2000, 2000), rng.randint(-2000, 2000)
        k1, k2 = rng.randint(-3, 3), rng.randint(-3, 3)
        offset = rng.randint(-100, 100)
        return [(x0, offset, y0), (x0 + k1 * step_x, offset, y0 + k1 * step_y),
                (x0 + k2 * step_x, offset + rng.choice([0, 0, 1]), y0 + k2 * step_y)]
    if choice < 0.9:
        edge = rng.choice([limit, -limit - 1])
        return [(edge - rng.randint(0, 2000) * (1 if edge > 0 else -1), rng.randint(-limit - 1, limit),
                 rng.randint(-limit - 1, limit)) for _ in range(3)]
    x0, y0 = rng.randint(-limit // 2, limit // 2), rng.randint(-limit // 2, limit // 2)
    return [(x0, 0, y0), (x0 + rng.choice([1, -1]), 0, y0), (x0, 0, y0 + rng.choice([1, -1]))]


def setup_case(rng):
    vertices = []
    for x, offset, y in random_triangle(rng):
        w = make_float(0, rng.randint(100, 127), rng.getrandbits(23)) if rng.random() < 0.9 else random_float(rng)
        vertices.append(model.pack_vertex(x, offset, y, random_depth(rng), w)
                        | rng.getrandbits(4) << 124)
    prim = model.pack_primitive(rng.getrandbits(7), rng.getrandbits(7), rng.getrandbits(7),
                                rng.getrandbits(16), rng.getrandbits(3))
    return vertices, prim, random_config(rng)


def setup_corner_cases():
    cases = []
    one = 0x3F800000
    half = 0x3F000000
    triangle = [(0, 0, 0, half), (16 << 8, -512, 0, 0x3F400000), (0, -512, 8 << 8, one)]
    for control in range(32):
        registers = list(model.DEFAULT_CONFIG)
        registers[model.CONTROL] = control
        for winding in (triangle, [triangle[0], triangle[2], triangle[1]]):
            vertices = [model.pack_vertex(x, o, y, z, one) for x, o, y, z in winding]
            cases.append((vertices, model.pack_primitive(1, 2, 3, control, control & 7), registers))

    limit = (1 << 19) - 1
    saturating = [(limit, 1, 0), (-limit - 1, -1, 256), (limit - 5, 1 << 18, -256)]
    vertices = [model.pack_vertex(x, o, y, one, one) for x, o, y in saturating]
    cases.append((vertices, model.pack_primitive(0, 1, 2, 0xFFFF, 7), list(model.DEFAULT_CONFIG)))

    flat = [(0, 0, 0), (256, 0, 256), (512, 0, 512)]
    vertices = [model.pack_vertex(x, o, y, one, one) for x, o, y in flat]
    cases.append((vertices, model.pack_primitive(0, 1, 2, 1, 0), list(model.DEFAULT_CONFIG)))

    tiny = [(0, 0, 0), (1, 0, 0), (0, 0, 1)]
    depths = [0x00000001, 0x7F7FFFFF, 0xFF7FFFFF]
    vertices = [model.pack_vertex(x, o, y, z, 0x00000003) for (x, o, y), z in zip(tiny, depths)]
    cases.append((vertices, model.pack_primitive(0, 1, 2, 2, 1), list(model.DEFAULT_CONFIG)))

    huge = [(-limit - 1, 0, -limit - 1), (limit, 0, -limit - 1), (-limit - 1, 0, limit)]
    vertices = [model.pack_vertex(x, o, y, z, one) for (x, o, y), z in zip(huge, [0, 0x7FC00000, 0x7F800000])]
    cases.append((vertices, model.pack_primitive(0, 1, 2, 3, 2), list(model.DEFAULT_CONFIG)))
    return cases


def setup_vectors(count, rng):
    cases = setup_corner_cases()
    while len(cases) < count:
        cases.append(setup_case(rng))
    lines = []
    for vertices, prim, registers in cases[:count]:
        results = model.setup(*vertices, prim, registers)
        culled = results[0][1] | results[1][1] << 1
        fields = [hexfield(v, 128) for v in vertices]
        fields.append(hexfield(prim, 40))
        fields.append(hexfield(model.pack_config(model.normalize_config(registers)), 197))
        fields.append(hexfield(results[0][2], 384))
        fields.append(hexfield(results[1][2], 384))
        fields.append(f"{culled:x}")
        lines.append(" ".join(fields))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("kind", choices=["fadd", "fsub", "fmul", "i2f", "recip", "det", "setup"])
    parser.add_argument("output", help="vector file to write")
    parser.add_argument("--count", type=int, default=10000, help="lines to write")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--width", type=int, default=42, help="i2f input width in bits")
    parser.add_argument("--shift", type=int, action="append",
                        help="i2f scale s (repeatable; default 8 and 16)")
    parser.add_argument("--full-width", action="store_true",
                        help="det deltas down to -2^20, which 20-bit coordinates never give")
    parser.add_argument("--header", action="store_true",
                        help="start with a // comment line naming the generator")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    if args.kind == "fadd":
        lines = binary_vectors(model.fadd, args.count, rng)
    elif args.kind == "fsub":
        lines = binary_vectors(model.fsub, args.count, rng)
    elif args.kind == "fmul":
        lines = binary_vectors(model.fmul, args.count, rng)
    elif args.kind == "i2f":
        lines = i2f_vectors(args.count, rng, args.width, args.shift or [8, 16])
    elif args.kind == "recip":
        lines = recip_vectors(args.count, rng)
    elif args.kind == "det":
        lines = det_vectors(args.count, rng, args.full_width)
    else:
        lines = setup_vectors(args.count, rng)

    with open(args.output, "w") as handle:
        if args.header:
            handle.write(f"// Generated by model/vectors.py {args.kind} --count {args.count} --seed {args.seed}\n")
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
