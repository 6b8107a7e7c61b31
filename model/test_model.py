"""Self-tests of the reference model."""

import os
import random
import tempfile
import unittest
from fractions import Fraction

import numpy as np

try:
    from . import gen_recip_table, tsu_model as model, vectors
except ImportError:
    import gen_recip_table
    import tsu_model as model
    import vectors

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ONE = 0x3F800000
TWO = 0x40000000
HALF = 0x3F000000
QUARTER = 0x3E800000
TEN = 0x41200000
NAN = 0x7FC00000
INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def to_numpy(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def from_numpy(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def exact_value(bits):
    """Exact rational value of a finite normal binary32."""
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    return sign * Fraction((1 << 23) | (bits & 0x7FFFFF), 1 << 23) * Fraction(2) ** (exponent - 127)


def normal_float(rng, low=1, high=254):
    return rng.getrandbits(1) << 31 | rng.randint(low, high) << 23 | rng.getrandbits(23)


def comparable_with_numpy(result):
    """numpy keeps denormals, so results at or below 2^-126 and NaNs are left out."""
    exponent = (result >> 23) & 0xFF
    if exponent == 0xFF:
        return result & 0x7FFFFF == 0
    return exponent >= 2 or result & 0x7FFFFFFF == 0


class NumpyComparison:
    """Random normal operands against numpy binary32, which rounds to nearest even."""

    def operand_pairs(self, rng, count):
        pairs = []
        for _ in range(count):
            a = normal_float(rng)
            kind = rng.random()
            if kind < 0.3:
                b = normal_float(rng)
            elif kind < 0.6:
                exponent = (a >> 23) & 0xFF
                b_exponent = max(1, min(254, exponent + rng.randint(-26, 26)))
                b = rng.getrandbits(1) << 31 | b_exponent << 23 | rng.getrandbits(23)
            elif kind < 0.8:
                b = (a ^ 0x80000000) + rng.choice([0, 1, -1, 2, 7])
            else:
                exponent = (a >> 23) & 0xFF
                b_exponent = max(1, min(254, rng.choice([128, 381]) - exponent + rng.randint(-1, 1)))
                b = rng.getrandbits(1) << 31 | b_exponent << 23 | rng.getrandbits(23)
            pairs.append((a, b & 0xFFFFFFFF))
        return pairs

    def compare(self, operator, numpy_operator, seed):
        rng = random.Random(seed)
        compared = 0
        with np.errstate(all="ignore"):
            for a, b in self.operand_pairs(rng, 20000):
                if (b >> 23) & 0xFF in (0, 0xFF):
                    continue
                expected = from_numpy(numpy_operator(to_numpy(a), to_numpy(b)))
                if not comparable_with_numpy(expected):
                    continue
                self.assertEqual(operator(a, b), expected, f"{a:08x} {b:08x}")
                compared += 1
        self.assertGreater(compared, 15000)


class FloatAddTest(NumpyComparison, unittest.TestCase):

    def test_against_numpy(self):
        self.compare(model.fadd, np.add, 11)

    def test_fsub_against_numpy(self):
        self.compare(model.fsub, np.subtract, 12)

    def test_rounding_ties(self):
        self.assertEqual(model.fadd(ONE, 0x33800000), ONE)
        self.assertEqual(model.fadd(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(model.fadd(ONE, 0x33800001), 0x3F800001)

    def test_nan(self):
        for other in (ONE, INF, 0, NAN):
            self.assertEqual(model.fadd(0x7F800001, other), NAN)
            self.assertEqual(model.fadd(other, 0xFFC01234), NAN)
        self.assertEqual(model.fsub(ONE, 0xFFC00000), NAN)

    def test_infinities(self):
        self.assertEqual(model.fadd(INF, NEG_INF), NAN)
        self.assertEqual(model.fadd(NEG_INF, INF), NAN)
        self.assertEqual(model.fadd(INF, INF), INF)
        self.assertEqual(model.fadd(NEG_INF, NEG_INF), NEG_INF)
        self.assertEqual(model.fadd(INF, 0xFF7FFFFF), INF)
        self.assertEqual(model.fadd(0x00000001, NEG_INF), NEG_INF)
        self.assertEqual(model.fsub(INF, INF), NAN)
        self.assertEqual(model.fsub(ONE, INF), NEG_INF)

    def test_signed_zeros(self):
        self.assertEqual(model.fadd(0, 0), 0)
        self.assertEqual(model.fadd(NEG_ZERO, 0), 0)
        self.assertEqual(model.fadd(0, NEG_ZERO), 0)
        self.assertEqual(model.fadd(NEG_ZERO, NEG_ZERO), NEG_ZERO)
        self.assertEqual(model.fadd(ONE, 0xBF800000), 0)
        self.assertEqual(model.fadd(0xBF800000, ONE), 0)
        self.assertEqual(model.fsub(ONE, ONE), 0)
        self.assertEqual(model.fsub(NEG_ZERO, 0), NEG_ZERO)
        self.assertEqual(model.fsub(0, 0), 0)

    def test_denormal_inputs(self):
        self.assertEqual(model.fadd(0x00000001, ONE), ONE)
        self.assertEqual(model.fadd(0xBF800000, 0x807FFFFF), 0xBF800000)
        self.assertEqual(model.fadd(0x00400000, 0x00400000), 0)
        self.assertEqual(model.fadd(0x80400000, 0x80000001), NEG_ZERO)
        self.assertEqual(model.fadd(0x80400000, 0x00000001), 0)

    def test_flush_and_overflow(self):
        # 1.5 * 2^-126 - 2^-126 is exact but below the normal range
        self.assertEqual(model.fadd(0x00C00000, 0x80800000), 0)
        self.assertEqual(model.fadd(0x80C00000, MIN_NORMAL), NEG_ZERO)
        self.assertEqual(model.fadd(0x01000000, 0x80800000), MIN_NORMAL)
        self.assertEqual(model.fadd(MAX_FINITE, MAX_FINITE), INF)
        self.assertEqual(model.fadd(0xFF7FFFFF, 0xFF7FFFFF), NEG_INF)
        self.assertEqual(model.fadd(MAX_FINITE, 0x73000000), INF)
        self.assertEqual(model.fadd(MAX_FINITE, 0x72FFFFFF), MAX_FINITE)


class FloatMulTest(NumpyComparison, unittest.TestCase):

    def test_against_numpy(self):
        self.compare(model.fmul, np.multiply, 21)

    def test_specials(self):
        self.assertEqual(model.fmul(NAN, ONE), NAN)
        self.assertEqual(model.fmul(ONE, 0xFF800001), NAN)
        self.assertEqual(model.fmul(0, INF), NAN)
        self.assertEqual(model.fmul(NEG_INF, 0x00000001), NAN)
        self.assertEqual(model.fmul(INF, 0xBF800000), NEG_INF)
        self.assertEqual(model.fmul(NEG_INF, NEG_INF), INF)
        self.assertEqual(model.fmul(0, 0xBF800000), NEG_ZERO)
        self.assertEqual(model.fmul(NEG_ZERO, NEG_ZERO), 0)
        self.assertEqual(model.fmul(0x807FFFFF, MAX_FINITE), NEG_ZERO)
        self.assertEqual(model.fmul(MAX_FINITE, TWO), INF)
        self.assertEqual(model.fmul(MAX_FINITE, 0xC0000000), NEG_INF)

    def test_flush_after_rounding(self):
        # 2^-64 * 2^-64 = 2^-128 is flushed with the product's sign
        self.assertEqual(model.fmul(0x1F800000, 0x1F800000), 0)
        self.assertEqual(model.fmul(0x9F800000, 0x1F800000), NEG_ZERO)
        # (1 + 2^-23) * 2^-64 times (2 - 2^-22) * 2^-63 is 2^-126 - 2^-172,
        # which rounds to 24 bits as 2^-126 and so stays normal
        self.assertEqual(model.fmul(0x1F800001, 0x207FFFFE), MIN_NORMAL)
        # (1 - 2^-24) * 2^-126 is exact in 24 bits and is flushed
        self.assertEqual(model.fmul(0x3F7FFFFF, MIN_NORMAL), 0)


class ConversionTest(unittest.TestCase):

    def test_against_numpy(self):
        rng = random.Random(31)
        for _ in range(20000):
            bits = rng.randint(1, 42)
            value = rng.getrandbits(bits) * rng.choice([1, -1])
            shift = rng.choice([0, 8, 16])
            expected = from_numpy(np.float32(np.float64(value) * 2.0 ** -shift))
            if value == 0:
                expected = 0
            self.assertEqual(model.i2f(value, shift), expected, f"{value} {shift}")

    def test_by_hand(self):
        self.assertEqual(model.i2f(0, 8), 0)
        self.assertEqual(model.i2f(256, 8), ONE)
        self.assertEqual(model.i2f(-3, 1), 0xBFC00000)
        self.assertEqual(model.i2f(2560, 8), TEN)
        self.assertEqual(model.i2f((1 << 24) + 1, 0), 0x4B800000)
        self.assertEqual(model.i2f((1 << 24) + 3, 0), 0x4B800002)
        self.assertEqual(model.i2f(-(1 << 41), 16), 0xCC000000)
        self.assertEqual(model.i2f(1, 16), 0x37800000)

    def test_ftz(self):
        self.assertEqual(model.ftz(0x00000001), 0)
        self.assertEqual(model.ftz(0x807FFFFF), NEG_ZERO)
        self.assertEqual(model.ftz(MIN_NORMAL), MIN_NORMAL)
        self.assertEqual(model.ftz(0xFFC01234), 0xFFC01234)
        self.assertEqual(model.ftz(0x7F800001), 0x7F800001)
        self.assertEqual(model.ftz(NEG_INF), NEG_INF)
        self.assertEqual(model.ftz(0xBE800000), 0xBE800000)

    def test_sat20(self):
        self.assertEqual(model.sat20((1 << 19) - 1 + 1), (1 << 19) - 1)
        self.assertEqual(model.sat20(-(1 << 19) - 1), -(1 << 19))
        self.assertEqual(model.sat20((1 << 19) - 1), (1 << 19) - 1)
        self.assertEqual(model.sat20(-(1 << 19)), -(1 << 19))
        self.assertEqual(model.sat20(-5), -5)


class ReciprocalTest(unittest.TestCase):

    def test_seed_table(self):
        seeds = [model.seed(i) for i in range(128)]
        for i, value in enumerate(seeds):
            exact = Fraction(1 << 25, 257 + 2 * i)
            self.assertLess(abs(value - exact), Fraction(1, 2), i)
        # 2^25 / 257 is 130,561.99, so the first entry rounds up to 130,562
        self.assertEqual(seeds[0], 130562)
        self.assertEqual(seeds[127], 65664)
        self.assertEqual(min(seeds), 65664)
        self.assertEqual(max(seeds), 130562)
        self.assertTrue(all(a > b for a, b in zip(seeds, seeds[1:])))
        self.assertTrue(all(value < 1 << 17 for value in seeds))
        with self.assertRaises(ValueError):
            model.seed(128)

    def test_one_by_hand(self):
        # S = 130562 = 2^17 - 510, E >> 14 = S * 2^9, T = 2^9 * (2^17 + 510),
        # Y = 2^9 * (2^34 - 510^2) = 2^43 - 260100 * 2^9, so p = 42 and
        # Y[42:19] = 2^24 - ceil(260100 / 1024) = 0xFFFF01 with exponent 126
        self.assertEqual(model.recip(ONE), 0x3F7FFF01)
        self.assertEqual(model.recip(0xC3000000), 0xBBFFFF01)

    def test_truncated_estimate_by_hand(self):
        # f = 65: E = S * 2^23 + S * 65, and S * 65 = 8486530 = 517.97 * 2^14,
        # so E >> 14 = 66847744 + 517 and T = 67369467 (518 would give one less).
        # Y = 130562 * 67369467 = 8795892350454 = 0xFFFE81 * 2^19 + 65014, and
        # a T one lower would take 130562 off Y and the last bit with it.
        steps = model.recip_steps(0x3F800041)
        self.assertEqual((steps["T"], steps["Y"], steps["p"]), (67369467, 8795892350454, 42))
        self.assertEqual(model.recip(0x3F800041), 0x3F7FFE81)

    def test_specials(self):
        self.assertEqual(model.recip(NAN), NAN)
        self.assertEqual(model.recip(0xFF800001), NAN)
        self.assertEqual(model.recip(INF), 0)
        self.assertEqual(model.recip(NEG_INF), NEG_ZERO)
        self.assertEqual(model.recip(0), INF)
        self.assertEqual(model.recip(NEG_ZERO), NEG_INF)
        self.assertEqual(model.recip(0x00000001), INF)
        self.assertEqual(model.recip(0x807FFFFF), NEG_INF)

    def test_large_operands_give_zero(self):
        self.assertEqual(model.recip(0x7F000000), 0)
        self.assertEqual(model.recip(0xFF7FFFFF), NEG_ZERO)
        self.assertEqual(model.recip(0x7E800000), 0)
        self.assertNotEqual(model.recip(0x7E000000), 0)
        self.assertEqual(model.recip(MIN_NORMAL), 0x7E7FFF01)

    def test_error_bound(self):
        # One Newton step from a 7-bit seed leaves a relative error below
        # 2^-16 (about 255 units in the last place near 1.0), and the
        # truncated E lets the result overshoot by less than 2^-26.
        rng = random.Random(41)
        operands = [normal_float(rng, 2, 250) for _ in range(20000)]
        for i in range(128):
            for fraction in (i << 16, (i << 16) | 0xFFFF, (i << 16) | 0x8000):
                operands.append(rng.randint(2, 250) << 23 | fraction)
        worst = Fraction(0)
        for a in operands:
            result = model.recip(a)
            self.assertEqual(result >> 31, a >> 31)
            exact = 1 / exact_value(a)
            error = (exact - exact_value(result)) / exact
            self.assertLess(error, Fraction(1, 1 << 16), f"{a:08x}")
            self.assertGreater(error, -Fraction(1, 1 << 26), f"{a:08x}")
            worst = max(worst, error)
        self.assertGreater(worst, Fraction(1, 1 << 17))

    def test_top_bit_position(self):
        positions = {model.recip_steps(i << 16 | 127 << 23)["p"] for i in range(128)}
        positions |= {model.recip_steps((i << 16 | 0xFFFF) | 127 << 23)["p"] for i in range(128)}
        self.assertEqual(positions, {41, 42})


class DeterminantTest(unittest.TestCase):

    def test_against_shoelace(self):
        rng = random.Random(51)
        low, high = -(1 << 19), (1 << 19) - 1
        extremes = [low, high, 0]
        cases = [([a, b, c], [d, e, f]) for a in extremes for b in extremes for c in extremes
                 for d in extremes for e in extremes for f in extremes]
        for _ in range(20000):
            cases.append(([rng.randint(low, high) for _ in range(3)], [rng.randint(low, high) for _ in range(3)]))
        for x, y in cases:
            expected = x[0] * (y[1] - y[2]) + x[1] * (y[2] - y[0]) + x[2] * (y[0] - y[1])
            d = model.determinant(x, y)
            self.assertEqual(d, expected)
            self.assertLessEqual(d, (1 << 41) - 1)
            self.assertGreaterEqual(d, -(1 << 41))

    def test_full_width_deltas(self):
        low, high = -(1 << 20), (1 << 20) - 1
        rng = random.Random(52)
        values = [low, high, 0, 1, -1]
        cases = [(a, b, c, d) for a in values for b in values for c in values for d in values]
        cases += [tuple(rng.randint(low, high) for _ in range(4)) for _ in range(5000)]
        for dx1, dy1, dx2, dy2 in cases:
            d = model.cross(dx1, dy1, dx2, dy2)
            self.assertEqual(d, int(Fraction(dx1) * dy2 - Fraction(dx2) * dy1))
            self.assertLessEqual(d, (1 << 41) - 1)
            self.assertGreaterEqual(d, -(1 << 41))
        # -2^20 * -2^20 - (2^20 - 1) * -2^20 = 2^41 - 2^20 needs all 42 bits
        self.assertEqual(model.cross(low, low, high, low), (1 << 41) - (1 << 20))

    def test_setup_uses_view_x(self):
        vertices = [model.unpack_vertex(model.pack_vertex(x, o, y, ONE, ONE))
                    for x, o, y in [(0, 5, 0), (1000, -7, 3), (-40, 300, 900)]]
        shared = model.setup_shared(vertices)
        prim = model.unpack_primitive(0)
        _, _, left = model.setup_view(shared, 0, prim, list(model.DEFAULT_CONFIG))
        _, _, right = model.setup_view(shared, 1, prim, list(model.DEFAULT_CONFIG))
        self.assertEqual(left["D"], 1000 * 900 - (-40) * 3)
        self.assertEqual(right["D"], (993 - 5) * 900 - (260 - 5) * 3)


def record(prim_id=0, view=0, flags=0, front=0, x0=0, y0=0, x1=0, y1=0, x2=0, y2=0,
           z0=0, dzdx=0, dzdy=0, w0=0, w1=0, w2=0,
           box_xmin=0, box_ymin=0, box_xmax=0, box_ymax=0):
    """View record laid out from the interface table, apart from the model's own field list."""
    coordinate = 0xFFFFF
    pixel = 0xFFF
    return (prim_id | view << 16 | flags << 17 | front << 20
            | (x0 & coordinate) << 24 | (y0 & coordinate) << 44
            | (x1 & coordinate) << 64 | (y1 & coordinate) << 84
            | (x2 & coordinate) << 104 | (y2 & coordinate) << 124
            | z0 << 144 | dzdx << 176 | dzdy << 208
            | w0 << 240 | w1 << 272 | w2 << 304
            | (box_xmin & pixel) << 336 | (box_ymin & pixel) << 348
            | (box_xmax & pixel) << 360 | (box_ymax & pixel) << 372)


class HandWorkedSetupTest(unittest.TestCase):

    def test_right_triangle(self):
        # v0 (0, 0), v1 (16, 0), v2 (0, 8) pixels, right view 2 pixels to the left.
        # dx1 = 16 px, dy2 = 8 px, so D = 4096 * 2048 = 2^23 (128 square pixels),
        # counter-clockwise and front-facing with the default CONTROL 0x10.
        # dz1 = 0.75 - 0.5 = 0.25 and dz2 = 1.0 - 0.5 = 0.5, so
        # nx = 0.25 * 8 - 0.5 * 0 = 2.0 and ny = 0.5 * 16 - 0.25 * 0 = 8.0.
        # recip(128.0) = 0x3BFFFF01, as for 1.0 with the exponent 7 lower,
        # so dzdx = 2.0 * r = 0x3C7FFF01 and dzdy = 8.0 * r = 0x3D7FFF01.
        v0 = model.pack_vertex(0, -512, 0, HALF, ONE)
        v1 = model.pack_vertex(4096, -512, 0, 0x3F400000, HALF)
        v2 = model.pack_vertex(0, -512, 2048, ONE, QUARTER)
        prim = model.pack_primitive(5, 6, 7, 0x1234, 0b101)
        common = dict(prim_id=0x1234, flags=0b101, front=1, y0=0, y1=0, y2=2048,
                      z0=HALF, dzdx=0x3C7FFF01, dzdy=0x3D7FFF01, w0=ONE, w1=HALF, w2=QUARTER,
                      box_ymin=0, box_ymax=8)
        left = record(view=0, x0=0, x1=4096, x2=0, box_xmin=0, box_xmax=16, **common)
        right = record(view=1, x0=-512, x1=3584, x2=-512, box_xmin=-2, box_xmax=14, **common)

        results = model.setup(v0, v1, v2, prim, model.DEFAULT_CONFIG)
        self.assertEqual(results, [(0, False, left), (1, False, right)])

    def test_scissored_left_and_flat_right(self):
        # v0 (100, 50), v1 (100, 60), v2 (110, 50) pixels; v2 moves 10 pixels
        # left in the right view, so all right x are 100 px, D = 0 and that view
        # is culled. Left: dx2 = dy1 = 2560, D = -2560^2 = -6553600 (-100 px^2).
        # CONTROL 0x05: clockwise front, cull back, left scissor on, so the left
        # view is front-facing and kept.
        # dz1 = 0, dz2 = 1.0, fy1 = 10.0, fy2 = 0: nx = 0 - 1.0 * 10.0 = -10.0.
        # fx1 = 0, fx2 = 10.0: ny = 1.0 * 0 - 0 * 10.0 = +0 - +0 = +0.
        # recip(-100.0): f = 0x480000, e = 133, i = 72, S = 83677,
        # E = 0xC80000 * 83677, E >> 14 = 66941600, T = 67276128,
        # Y = 5629464562656 (p = 42), Y[42:19] = 0xA3D6C7, exponent 120:
        # r = 0xBC23D6C7. dzdx = -10.0 * r: 0xA00000 * 0xA3D6C7 = 0x66663C600000,
        # 24 bits 0xCCCC78 with 6/8 left over, rounded up to 0xCCCC79 at
        # exponent 123: 0x3DCCCC79. dzdy = +0 * r = -0.
        # Box: x 100..110 and y 50..60 clipped by the scissor x >= 105, y <= 55.
        # w1 and w2 are denormals and are flushed with their signs.
        v0 = model.pack_vertex(25600, 0, 12800, ONE, ONE)
        v1 = model.pack_vertex(25600, 0, 15360, ONE, 0x00000001)
        v2 = model.pack_vertex(28160, -2560, 12800, TWO, 0x80400000) | 0xF << 124
        registers = list(model.DEFAULT_CONFIG)
        registers[model.SCISSOR_MIN_L] = 0x00000069
        registers[model.SCISSOR_MAX_L] = 0x003707FF
        registers[model.CONTROL] = 0x05
        prim = model.pack_primitive(0, 1, 2, 0xBEEF, 0b010)
        left = record(prim_id=0xBEEF, view=0, flags=0b010, front=1,
                      x0=25600, y0=12800, x1=25600, y1=15360, x2=28160, y2=12800,
                      z0=ONE, dzdx=0x3DCCCC79, dzdy=NEG_ZERO, w0=ONE, w1=0, w2=NEG_ZERO,
                      box_xmin=105, box_ymin=50, box_xmax=110, box_ymax=55)

        results = model.setup(v0, v1, v2, prim, registers)
        self.assertEqual(results[0], (0, False, left))
        self.assertEqual(results[1][:2], (1, True))

        block = model.TsuModel()
        for address, value in enumerate(registers):
            block.ring_write(address, value)
        block.commit()
        for slot, vertex in enumerate((v0, v1, v2)):
            block.vertex(slot, vertex)
        self.assertEqual(block.primitive(prim), [left])

    def test_cull_modes(self):
        # The right triangle above is counter-clockwise in both views.
        v0 = model.pack_vertex(0, 0, 0, HALF, ONE)
        v1 = model.pack_vertex(4096, 0, 0, HALF, ONE)
        v2 = model.pack_vertex(0, 0, 2048, HALF, ONE)
        expected = {
            0x10: (False, 1), 0x00: (False, 0),
            0x14: (False, 1), 0x18: (True, 1),
            0x04: (True, 0), 0x08: (False, 0), 0x1C: (True, 1),
        }
        for control, (culled, front) in expected.items():
            registers = list(model.DEFAULT_CONFIG)
            registers[model.CONTROL] = control
            for view, view_culled, view_record in model.setup(v0, v1, v2, 0, registers):
                self.assertEqual(view_culled, culled, hex(control))
                self.assertEqual(model.unpack_record(view_record)["front"], front, hex(control))

    def test_saturated_right_view(self):
        high, low = (1 << 19) - 1, -(1 << 19)
        v0 = model.pack_vertex(high, 1, 0, ONE, ONE)
        v1 = model.pack_vertex(low, -1, -1, ONE, ONE)
        v2 = model.pack_vertex(0, high, high, ONE, ONE)
        (_, _, left), (_, _, right) = model.setup(v0, v1, v2, 0, model.DEFAULT_CONFIG)
        fields = model.unpack_record(right)
        self.assertEqual((fields["x0"], fields["x1"], fields["x2"]), (0x7FFFF, 0x80000, 0x7FFFF))
        self.assertEqual((fields["box_xmin"], fields["box_xmax"]), (0x800, 0x7FF))
        fields = model.unpack_record(left)
        self.assertEqual((fields["x0"], fields["x1"], fields["x2"]), (0x7FFFF, 0x80000, 0))
        self.assertEqual((fields["y1"], fields["y2"]), (0xFFFFF, 0x7FFFF))
        self.assertEqual((fields["box_ymin"], fields["box_ymax"]), (0xFFF, 0x7FF))

    def test_floor_of_negative_coordinates(self):
        # x = -1/256 px lies in pixel -1, and -257/256 px in pixel -2
        v0 = model.pack_vertex(-1, -256, -1, ONE, ONE)
        v1 = model.pack_vertex(512, 0, -257, ONE, ONE)
        v2 = model.pack_vertex(-1, 0, 700, ONE, ONE)
        (_, _, left), (_, _, right) = model.setup(v0, v1, v2, 0, model.DEFAULT_CONFIG)
        fields = model.unpack_record(left)
        self.assertEqual((fields["box_xmin"], fields["box_ymin"], fields["box_xmax"], fields["box_ymax"]),
                         (0xFFF, 0xFFE, 2, 2))
        fields = model.unpack_record(right)
        self.assertEqual((fields["box_xmin"], fields["box_xmax"]), (0xFFE, 2))

    def test_record_flushes_z0(self):
        v0 = model.pack_vertex(0, 0, 0, 0x80000003, ONE)
        v1 = model.pack_vertex(4096, 0, 0, 0, ONE)
        v2 = model.pack_vertex(0, 0, 2048, 0, ONE)
        for _, _, view_record in model.setup(v0, v1, v2, 0, model.DEFAULT_CONFIG):
            fields = model.unpack_record(view_record)
            self.assertEqual((fields["z0"], fields["dzdx"], fields["dzdy"]), (NEG_ZERO, 0, 0))

    def test_packed_config(self):
        v0 = model.pack_vertex(0, 0, 0, HALF, ONE)
        v1 = model.pack_vertex(4096, 300, 0, HALF, ONE)
        v2 = model.pack_vertex(0, 0, 2048, ONE, ONE)
        registers = [0x0FFF0FFF, 0x00050006, 0x00010002, 0x00030004,
                     0x0FFE0FFD, 0x00070008, 0x00000000, 0x00010001, 0x0B]
        packed = model.pack_config(registers)
        self.assertEqual(packed & 0xFFFFFF, 0xFFFFFF)
        self.assertEqual(packed >> 24 & 0xFFFFFF, 0x005006)
        self.assertEqual(packed >> 96 & 0xFFFFFF, 0xFFEFFD)
        self.assertEqual(packed >> 192, 0x0B)
        self.assertEqual(model.unpack_config(packed), registers)
        self.assertEqual(model.setup(v0, v1, v2, 0, packed), model.setup(v0, v1, v2, 0, registers))

    def test_inverted_clip_is_kept(self):
        v0 = model.pack_vertex(0, 0, 0, HALF, ONE)
        v1 = model.pack_vertex(4096, 0, 0, HALF, ONE)
        v2 = model.pack_vertex(0, 0, 2048, HALF, ONE)
        registers = list(model.DEFAULT_CONFIG)
        registers[model.VIEWPORT_MIN_R] = 0x00140014
        registers[model.VIEWPORT_MAX_R] = 0x000A000A
        registers[model.SCISSOR_MIN_R] = 0x00000003
        registers[model.CONTROL] = 0x10 | model.SCISSOR_ENABLE_RIGHT
        (_, left_culled, left), (_, right_culled, right) = model.setup(v0, v1, v2, 0, registers)
        fields = model.unpack_record(right)
        self.assertEqual((fields["box_xmin"], fields["box_ymin"], fields["box_xmax"], fields["box_ymax"]),
                         (20, 20, 10, 8))
        fields = model.unpack_record(left)
        self.assertEqual((fields["box_xmin"], fields["box_xmax"]), (0, 16))
        self.assertEqual((left_culled, right_culled), (False, True))


def rectangle(x, y):
    return (y & 0xFFF) << 16 | (x & 0xFFF)


def clipped(left=None, right=None, control=0x10):
    """Registers with the given viewports (xmin, ymin, xmax, ymax) and full scissors."""
    registers = list(model.DEFAULT_CONFIG)
    for base, viewport in ((model.VIEWPORT_MIN_L, left), (model.VIEWPORT_MIN_R, right)):
        if viewport is not None:
            registers[base] = rectangle(viewport[0], viewport[1])
            registers[base + 1] = rectangle(viewport[2], viewport[3])
    registers[model.CONTROL] = control
    return registers


def pixel_box(xmin, ymin, xmax, ymax, offset=0):
    """Vertices of a triangle whose box holds exactly these pixels, the right view offset pixels over."""
    corners = [(xmin * 256 + 64, ymin * 256 + 64), (xmax * 256 + 192, ymin * 256 + 64),
               (xmin * 256 + 64, ymax * 256 + 192)]
    return [model.pack_vertex(x, offset * 256, y, HALF, ONE) for x, y in corners]


class EmptyBoxTest(unittest.TestCase):
    """Views whose clipped box is empty are culled; one-pixel boxes are sent."""

    def outcome(self, vertices, registers):
        """(sent, box) of each view, the box as signed pixels."""
        views = []
        for _, culled, view_record in model.setup(*vertices, 0, registers):
            fields = model.unpack_record(view_record)
            box = tuple(model.signed(fields[name], 12) for name in ("box_xmin", "box_ymin", "box_xmax", "box_ymax"))
            views.append((not culled, box))
        return views

    def test_empty_on_one_axis_or_both(self):
        triangle = pixel_box(100, 200, 140, 230)
        for viewport, box in (((150, 0, 400, 400), (150, 200, 140, 230)),
                              ((0, 240, 400, 400), (100, 240, 140, 230)),
                              ((150, 240, 400, 400), (150, 240, 140, 230))):
            self.assertEqual(self.outcome(triangle, clipped(left=viewport)),
                             [(False, box), (True, (100, 200, 140, 230))], viewport)
            self.assertEqual(self.outcome(triangle, clipped(right=viewport)),
                             [(True, (100, 200, 140, 230)), (False, box)], viewport)

    def test_one_pixel_is_sent(self):
        triangle = pixel_box(100, 200, 140, 230)
        for viewport, box in (((140, 0, 400, 400), (140, 200, 140, 230)),
                              ((0, 0, 100, 400), (100, 200, 100, 230)),
                              ((0, 230, 400, 400), (100, 230, 140, 230)),
                              ((0, 0, 400, 200), (100, 200, 140, 200)),
                              ((140, 230, 400, 400), (140, 230, 140, 230))):
            self.assertEqual(self.outcome(triangle, clipped(left=viewport, right=viewport)), [(True, box)] * 2)

    def test_minimum_one_above_maximum_is_culled(self):
        triangle = pixel_box(100, 200, 140, 230)
        for viewport in ((141, 0, 400, 400), (0, 0, 99, 400), (0, 231, 400, 400), (0, 0, 400, 199)):
            views = self.outcome(triangle, clipped(left=viewport, right=viewport))
            self.assertEqual([sent for sent, _ in views], [False, False], viewport)

    def test_range_ends(self):
        low = (-2048, -2048, -2048, -2048)
        high = (2047, 2047, 2047, 2047)
        self.assertEqual(self.outcome(pixel_box(*low), clipped()), [(True, low)] * 2)
        self.assertEqual(self.outcome(pixel_box(*high), clipped()), [(True, high)] * 2)
        self.assertEqual(self.outcome(pixel_box(*low), clipped(left=low, right=low)), [(True, low)] * 2)
        self.assertEqual(self.outcome(pixel_box(-2047, -2047, -2040, -2040), clipped(left=low, right=low)),
                         [(False, (-2047, -2047, -2048, -2048))] * 2)
        self.assertEqual(self.outcome(pixel_box(2040, 2040, 2046, 2046), clipped(left=high, right=high)),
                         [(False, (2047, 2047, 2046, 2046))] * 2)
        # Signed compare: 2047 above -2048 is empty, -2048 up to 2047 is the whole range
        views = self.outcome(pixel_box(100, 200, 140, 230), clipped(left=(2047, -2048, -2048, 2047)))
        self.assertEqual(views[0], (False, (2047, 200, -2048, 230)))
        wide = (-2048, -100, 2047, -90)
        self.assertEqual(self.outcome(pixel_box(*wide), clipped()), [(True, wide)] * 2)

    def test_box_empty_reads_signed_fields(self):
        self.assertTrue(model.box_empty(record(box_xmin=0x7FF, box_xmax=0x800)))
        self.assertFalse(model.box_empty(record(box_xmin=0x800, box_xmax=0x7FF, box_ymin=0x800, box_ymax=0x7FF)))
        self.assertTrue(model.box_empty(record(box_ymin=1, box_ymax=0)))
        self.assertFalse(model.box_empty(record(box_xmin=5, box_xmax=5, box_ymin=0xFFF, box_ymax=0xFFF)))

    def test_scissor_alone_and_off(self):
        triangle = pixel_box(100, 200, 140, 230)
        registers = clipped()
        registers[model.SCISSOR_MIN_L] = rectangle(150, 0)
        registers[model.SCISSOR_MAX_L] = rectangle(400, 400)
        self.assertEqual([sent for sent, _ in self.outcome(triangle, registers)], [True, True])
        registers[model.CONTROL] = 0x10 | model.SCISSOR_ENABLE_LEFT
        self.assertEqual([sent for sent, _ in self.outcome(triangle, registers)], [False, True])

    def test_release_rule_keeps_the_view(self):
        triangle = pixel_box(100, 200, 140, 230)
        registers = clipped(left=(150, 0, 400, 400))
        self.assertEqual([culled for _, culled, _ in model.setup(*triangle, 0, registers, cull_empty=False)],
                         [False, False])
        self.assertEqual([culled for _, culled, _ in model.setup(*triangle, 0, registers)], [True, False])

    def test_ids_skip_and_both_views_culled_send_nothing(self):
        block = model.TsuModel()
        for slot, vertex in enumerate(pixel_box(100, 200, 140, 230, offset=-10)):
            block.vertex(slot, vertex)
        for address, value in enumerate(clipped(left=(0, 0, 400, 400), right=(131, 0, 400, 400))):
            block.ring_write(address, value)
        block.commit()
        records = []
        for prim_id in (1, 2):
            records += block.primitive(model.pack_primitive(0, 1, 2, prim_id, 0))
        for address, value in enumerate(clipped(left=(0, 0, 400, 199), right=(0, 231, 400, 400))):
            block.ring_write(address, value)
        block.commit()
        records += block.primitive(model.pack_primitive(0, 1, 2, 3, 0))
        block.ring_write(model.VIEWPORT_MAX_L, rectangle(400, 400))
        block.commit()
        records += block.primitive(model.pack_primitive(0, 1, 2, 4, 0))
        ids = [(model.unpack_record(r)["prim_id"], model.unpack_record(r)["view"]) for r in records]
        self.assertEqual(ids, [(1, 0), (2, 0), (4, 0)])
        self.assertEqual((block.views, block.empty_views), (8, 5))

    def test_face_and_zero_area_culls_stay(self):
        triangle = pixel_box(100, 200, 140, 230)
        back = [triangle[0], triangle[2], triangle[1]]
        flat = [model.pack_vertex(x * 256, 0, x * 128, HALF, ONE) for x in (100, 120, 140)]
        registers = clipped(left=(150, 0, 400, 400), control=0x10 | model.CULL_BACK)
        self.assertEqual([sent for sent, _ in self.outcome(back, registers)], [False, False])
        self.assertEqual([sent for sent, _ in self.outcome(triangle, registers)], [False, True])
        self.assertEqual([sent for sent, _ in self.outcome(flat, clipped(left=(150, 0, 400, 400)))], [False, False])
        self.assertEqual([sent for sent, _ in self.outcome(flat, clipped())], [False, False])


class BlockModelTest(unittest.TestCase):

    def triangle(self, block, slots, z):
        coordinates = [(0, 0, 0), (4096, 0, 0), (0, 0, 2048)]
        for slot, (x, o, y) in zip(slots, coordinates):
            block.vertex(slot, model.pack_vertex(x, o, y, z, ONE))

    def test_vertex_on_the_primitive_edge_is_younger(self):
        block = model.TsuModel()
        self.triangle(block, (3, 9, 42), HALF)
        prim = model.pack_primitive(3, 9, 42, 7, 0)
        newer = model.pack_vertex(0, 0, 0, ONE, ONE)
        first = block.accept_edge(vertex=(42, newer), primitive=prim)
        second = block.accept_edge(primitive=prim)
        self.assertEqual(len(first), 2)
        self.assertEqual(model.unpack_record(first[0])["y2"], 2048)
        self.assertEqual(model.unpack_record(first[0])["view"], 0)
        self.assertEqual(model.unpack_record(first[1])["view"], 1)
        self.assertEqual(second, [])

    def test_undefined_slot(self):
        block = model.TsuModel()
        self.triangle(block, (0, 1, 2), HALF)
        block.primitive(model.pack_primitive(0, 1, 2, 0, 0))
        with self.assertRaises(model.UndefinedSlot):
            block.primitive(model.pack_primitive(0, 1, 3, 0, 0))
        block.core_reset()
        block.finish_handshake()
        with self.assertRaises(model.UndefinedSlot):
            block.primitive(model.pack_primitive(0, 1, 2, 0, 0))

    def test_register_defaults_and_masks(self):
        block = model.TsuModel()
        expected = [0x08000800, 0x07FF07FF] * 4 + [0x10]
        self.assertEqual([block.ring_read(a) for a in range(9)], expected)
        self.assertEqual([block.ring_read(0x20 + a) for a in range(9)], expected)
        self.assertEqual(block.ring_read(model.COMMIT), 0)
        self.assertEqual(block.ring_read(model.STATUS), 0)
        self.assertEqual(block.ring_read(0x09), 0)
        self.assertTrue(block.ring_write(0x00, 0xFFFFFFFF))
        self.assertTrue(block.ring_write(0x08, 0xFFFFFFFF))
        self.assertTrue(block.ring_write(0x30, 0x12345678))
        self.assertEqual(block.ring_read(0x00), 0x0FFF0FFF)
        self.assertEqual(block.ring_read(0x08), 0x1F)
        self.assertEqual(block.ring_read(0x30), 0)
        self.assertEqual(block.ring_read(0x20), 0x08000800)

    def test_commit_and_refused_writes(self):
        block = model.TsuModel()
        self.triangle(block, (0, 1, 2), HALF)
        prim = model.pack_primitive(0, 1, 2, 0, 0)
        block.ring_write(model.CONTROL, 0x10 | model.CULL_FRONT)
        self.assertEqual(len(block.primitive(prim)), 2)

        self.assertTrue(block.ring_write(model.COMMIT, 0))
        self.assertEqual(block.ring_read(model.STATUS), 0x1)
        self.assertEqual(block.ring_read(0x28), 0x18)
        self.assertFalse(block.ring_write(model.CONTROL, 0x10))
        self.assertFalse(block.ring_write(model.COMMIT, 0))
        self.assertEqual(block.ring_read(model.CONTROL), 0x18)
        self.assertEqual(len(block.primitive(prim)), 2)

        block.core_copy()
        self.assertEqual(block.primitive(prim), [])
        self.assertEqual(block.ring_read(model.STATUS), 2 << 16 | 0x1)
        block.handshake_done()
        self.assertEqual(block.ring_read(model.STATUS), 2 << 16 | 0x2)
        self.assertTrue(block.ring_write(model.CONTROL, 0x10))

        self.assertTrue(block.ring_write(model.COMMIT, 0))
        self.assertEqual(block.ring_read(model.STATUS), 2 << 16 | 0x1)

    def test_refused_count_saturates(self):
        block = model.TsuModel()
        block.ring_write(model.COMMIT, 0)
        for _ in range(0x10005):
            block.ring_write(0x01, 0)
        self.assertEqual(block.ring_read(model.STATUS) >> 16, 0xFFFF)

    def test_reload_takes_the_committed_set(self):
        block = model.TsuModel()
        block.core_reset()
        self.assertEqual(block.ring_read(model.STATUS), 0x1)
        block.finish_handshake()
        self.assertEqual(block.ring_read(model.STATUS), 0x0)

        block.ring_write(model.CONTROL, 0x10 | model.CULL_FRONT)
        block.commit()
        block.ring_write(model.CONTROL, 0x10)
        block.core_reset()
        self.assertEqual(block.ring_read(model.STATUS), 0x3)
        self.assertFalse(block.ring_write(model.CONTROL, 0x00))
        block.finish_handshake()
        self.assertEqual(block.ring_read(model.STATUS), 1 << 16 | 0x2)
        self.triangle(block, (0, 1, 2), HALF)
        self.assertEqual(block.primitive(model.pack_primitive(0, 1, 2, 0, 0)), [])

    def test_reload_behind_a_commit(self):
        block = model.TsuModel()
        block.ring_write(model.CONTROL, 0x00)
        block.ring_write(model.COMMIT, 0)
        block.core_reset()
        block.finish_handshake()
        self.assertTrue(block.busy)
        self.assertEqual(block.ring_read(model.STATUS), 0x3)
        block.finish_handshake()
        self.assertFalse(block.busy)
        self.assertEqual(block.active[model.CONTROL], 0x00)

    def test_ring_reset_keeps_the_active_set(self):
        block = model.TsuModel()
        block.ring_write(model.CONTROL, 0x10 | model.CULL_FRONT)
        block.commit()
        block.ring_write(model.COMMIT, 0)
        block.ring_write(model.CONTROL, 0)
        block.ring_reset()
        self.assertFalse(block.busy)
        self.assertEqual(block.ring_read(model.STATUS), 0)
        self.assertEqual(block.ring_read(model.CONTROL), 0x10)
        self.assertEqual(block.ring_read(0x28), 0x10)
        self.assertEqual(block.active[model.CONTROL], 0x18)

    def test_run_in_accept_order(self):
        block = model.TsuModel()
        coordinates = [(0, 0, 0), (4096, 0, 0), (0, 0, 2048)]
        transfers = [("vertex", slot, model.pack_vertex(x, o, y, HALF, ONE))
                     for slot, (x, o, y) in enumerate(coordinates)]
        transfers += [
            ("primitive", model.pack_primitive(0, 1, 2, 1, 0)),
            ("write", model.CONTROL, 0x10 | model.CULL_FRONT),
            ("primitive", model.pack_primitive(0, 1, 2, 2, 0)),
            ("commit",),
            ("primitive", model.pack_primitive(0, 1, 2, 3, 0)),
            ("primitive", model.pack_primitive(0, 2, 1, 4, 0)),
        ]
        # Slot 2 gets a flat vertex on the edge of primitive 5, which still sees
        # the old one; primitive 6 sees the flat triangle and is culled.
        transfers += [
            ("edge", (2, model.pack_vertex(4096, 0, 0, HALF, ONE)), model.pack_primitive(0, 2, 1, 5, 0)),
            ("edge", None, model.pack_primitive(0, 2, 1, 6, 0)),
        ]
        records = block.run(transfers)
        ids = [(model.unpack_record(r)["prim_id"], model.unpack_record(r)["view"]) for r in records]
        self.assertEqual(ids, [(1, 0), (1, 1), (2, 0), (2, 1), (4, 0), (4, 1), (5, 0), (5, 1)])


class GeneratorTest(unittest.TestCase):

    def test_table_matches_the_model(self):
        with open(os.path.join(REPOSITORY, "rtl", "fp_recip_table.sv")) as handle:
            committed = handle.read()
        self.assertEqual(committed, gen_recip_table.table_source())
        self.assertIn("      7'd0: seed = 17'd130562;\n", committed)
        self.assertEqual(committed.count(": seed = 17'd"), 128)

    def test_setup_vectors_replay(self):
        rng = random.Random(61)
        lines = vectors.setup_vectors(300, rng)
        self.assertEqual(len(lines), 300)
        for line in lines:
            fields = [int(text, 16) for text in line.split()]
            v0, v1, v2, prim, packed, left, right, culled = fields
            registers = model.unpack_config(packed)
            self.assertEqual(model.pack_config(registers), packed)
            results = model.setup(v0, v1, v2, prim, registers)
            self.assertEqual((left, right), (results[0][2], results[1][2]))
            self.assertEqual(culled, results[0][1] | results[1][1] << 1)

    def test_operator_vectors_replay(self):
        rng = random.Random(62)
        for line in vectors.i2f_vectors(2000, rng, 42, [8, 16]):
            value, shift, result = (int(text, 16) for text in line.split())
            self.assertEqual(model.i2f(model.signed(value, 42), shift), result)
        for line in vectors.det_vectors(2000, rng):
            dx1, dy1, dx2, dy2, d = (int(text, 16) for text in line.split())
            dx1, dy1, dx2, dy2 = (model.signed(v, 21) for v in (dx1, dy1, dx2, dy2))
            self.assertEqual(model.signed(d, 42), dx1 * dy2 - dx2 * dy1)
        for line in vectors.recip_vectors(1000, rng):
            a, result = (int(text, 16) for text in line.split())
            self.assertEqual(model.recip(a), result)

    def test_vector_file(self):
        import subprocess
        import sys
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "fmul.txt")
            script = os.path.join(REPOSITORY, "model", "vectors.py")
            subprocess.run([sys.executable, script, "fmul", path, "--count", "50", "--seed", "3"], check=True)
            with open(path) as handle:
                lines = handle.read().splitlines()
        self.assertEqual(len(lines), 50)
        for line in lines:
            a, b, result = (int(text, 16) for text in line.split())
            self.assertEqual(model.fmul(a, b), result)


if __name__ == "__main__":
    unittest.main()
