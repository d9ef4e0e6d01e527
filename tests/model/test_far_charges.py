#!/usr/bin/env python3
import math
import random
import sys
import unittest
from pathlib import Path

import mpmath

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import boys_table  # noqa: E402
import fp32  # noqa: E402
import make_cases  # noqa: E402
import scalar  # noqa: E402
from oei_model import Engine  # noqa: E402

BOUND = 3e-5


def boys_asymptotic(n, t):
    return mpmath.gamma(n + mpmath.mpf(1) / 2) / (2 * t ** (n + mpmath.mpf(1) / 2))


def unscaled_square(constants, charge):
    """|P - C|^2 by the unscaled chain tx = P - C, ts = tx tx + ty ty + tz tz."""
    square = fp32.ZERO
    for centre, coordinate in zip(constants[:3], charge[:3]):
        difference = fp32.fma(coordinate ^ fp32.SIGN_BIT, fp32.ONE, centre)
        square = fp32.fma(difference, difference, square)
    return square


def small_exponent_constants(p):
    """Front end constants of a pair of exponent sum p, centred near (0.45, -0.41, 0.44)."""
    p_bits = fp32.from_float(p)
    pref = fp32.from_float(2 * math.pi / fp32.to_float(p_bits))
    centre = [fp32.from_float(c) for c in (0.45, -0.41, 0.44)]
    return centre + [p_bits, pref, fp32.mul(p_bits, 0xC0000000)]


class FarCharges(unittest.TestCase):
    """Charges far past the table, up to the largest finite T and beyond."""

    @classmethod
    def setUpClass(cls):
        table = boys_table.read_hex(boys_table.DEFAULT_OUTPUT)
        cls.table = table
        cls.case = make_cases.far_case(random.Random(make_cases.CASES["far"][1]))
        cls.results = Engine(table).run(cls.case.work)

    def test_case_within_bound(self):
        worst_term, worst_norm, _, flushed = make_cases.compare(self.case, self.results)
        self.assertEqual(flushed, [])
        self.assertLess(worst_norm, BOUND)

    def test_single_charge_at_5e8(self):
        # (s|s), p = 1e5 at the origin, q = 1 at |P - C|^2 = 5,000: (2 pi / p) F_0(5e8)
        first = next(data for last, tag, data in self.results if tag == 0x000A)
        computed = fp32.to_float(first & 0xFFFFFFFF)
        expected = 2 * math.pi / 1e5 * 0.5 * math.sqrt(math.pi / 5e8)
        self.assertAlmostEqual(computed / expected, 1.0, delta=BOUND)

    def test_packet_orders(self):
        # R_n = w (-2p)^n F_n(T) of one charge, every order whose value is a normal number
        p = 1e5
        pref = 2 * math.pi / p
        constants = [fp32.from_float(x) for x in (0.0, 0.0, 0.0, p, pref, -2 * p)]
        arguments = [10.0 ** exponent for exponent in range(6, 39)]
        arguments += [2.0 ** 125, 2.0 ** 127, 3.3e38, 3.4e38]
        for argument in arguments:
            distance = fp32.from_float(math.sqrt(argument / p / 3))
            charge = [distance, distance, distance ^ fp32.SIGN_BIT, fp32.ONE]
            t = scalar.boys_argument(constants, charge)
            self.assertLess(t & 0x7FFFFFFF, fp32.INF, f"T = {argument:g}")
            words = scalar.charge_packet(constants, charge, self.table)
            for n in range(5):
                exact = mpmath.mpf(fp32.to_float(fp32.from_float(pref))) * (-2 * p) ** n \
                    * boys_asymptotic(n, mpmath.mpf(fp32.to_float(t)))
                if abs(exact) < 2 * mpmath.mpf(2) ** -126:
                    continue
                error = abs(mpmath.mpf(fp32.to_float(words[3 + n])) - exact) / abs(exact)
                self.assertLess(float(error), 1e-6, f"T = {argument:g}, R_{n}")

    def test_overflowing_argument(self):
        # T = p |P - C|^2 overflows: distances stay finite and every R_n is zero
        constants = [fp32.from_float(x) for x in (0.0, 0.0, 0.0, 1.0, 2 * math.pi, -2.0)]
        for coordinate in (1.1e19, 1e20, 1e30):
            charge = [fp32.from_float(coordinate)] * 3 + [fp32.ONE]
            self.assertEqual(scalar.boys_argument(constants, charge), fp32.INF)
            words = scalar.charge_packet(constants, charge, self.table)
            for word in words[:3]:
                self.assertLess(word & 0x7FFFFFFF, fp32.INF, f"{coordinate:g}")
            for n in range(5):
                self.assertEqual(words[3 + n] & 0x7FFFFFFF, 0, f"{coordinate:g}, R_{n}")

    def test_block_with_overflowing_charges(self):
        # (s|s) of the pair of p = 1 against charges whose 2T or T overflows among near ones
        first = next(data for last, tag, data in self.results if tag == 0x000D)
        value = fp32.to_float(first & 0xFFFFFFFF)
        self.assertFalse(math.isnan(value))
        _, _, _, pair, charges = next(x for x in self.case.expected if x[0] == 0x000D)
        exact, _ = make_cases.reference_values(0, 0, pair, charges)
        self.assertLess(abs(value - float(exact[0])) / abs(float(exact[0])), BOUND)

    def test_small_exponent_far_arguments(self):
        # p below 1 with |P - C|^2 past the FP32 range while T = p |P - C|^2 is finite
        for p in (1e-3, 0.01, 0.1, 0.5):
            constants = small_exponent_constants(p)
            p_value = mpmath.mpf(fp32.to_float(constants[3]))
            pref = mpmath.mpf(fp32.to_float(constants[4]))
            centre = [fp32.to_float(word) for word in constants[:3]]
            for argument in (3e36, 1e37, 3.5e37, 1e38, 2e38, 3.3e38):
                label = f"p = {p:g}, T = {argument:g}"
                offset = math.sqrt(argument / p / 3)
                charge = [fp32.from_float(centre[0] + offset), fp32.from_float(centre[1] + offset),
                          fp32.from_float(centre[2] - offset), fp32.ONE]
                exact = p_value * sum((mpmath.mpf(c) - mpmath.mpf(fp32.to_float(x))) ** 2
                                      for c, x in zip(centre, charge[:3]))

                t = scalar.boys_argument(constants, charge)
                self.assertLess(t & 0x7FFFFFFF, fp32.INF, label)
                error = abs(mpmath.mpf(fp32.to_float(t)) - exact) / exact
                self.assertLess(float(error), 5e-7, label)

                words = scalar.charge_packet(constants, charge, self.table)
                checked = 0
                for n in range(5):
                    expected = pref * (-2 * p_value) ** n \
                        * boys_asymptotic(n, mpmath.mpf(fp32.to_float(t)))
                    if abs(expected) < 2 * mpmath.mpf(2) ** -126:
                        continue
                    error = abs(mpmath.mpf(fp32.to_float(words[3 + n])) - expected) / abs(expected)
                    self.assertLess(float(error), 1e-6, f"{label}, R_{n}")
                    checked += 1
                self.assertGreater(checked, 0, label)

    def test_small_exponent_argument_unchanged(self):
        # wherever |P - C|^2 is finite, T must be bit for bit the unscaled chain's
        rng = random.Random(17)
        exponents = [fp32.from_float(x) for x in (1.0, 3.0, 0.5, 0.25, 2.0 ** -20)]
        exponents.append(0x3F7FFFFF)
        exponents += [fp32.from_float(math.exp(rng.uniform(math.log(1e-6), 0.0)))
                      for _ in range(40)]
        compared = 0
        for p in exponents:
            constants = [fp32.from_float(rng.uniform(-5.0, 5.0)) for _ in range(3)]
            constants += [p, fp32.ONE, fp32.mul(p, 0xC0000000)]
            charges = [constants[:3] + [fp32.ONE]]
            for offsets in ((1.8446e19, 0.5, -0.5), (1.0649e19, 1.0649e19, -1.0649e19)):
                charges.append([fp32.from_float(fp32.to_float(c) + d)
                                for c, d in zip(constants[:3], offsets)] + [fp32.ONE])
            for _ in range(30):
                # Every axis is at least 1e-3 off P, so no scaled square falls below 2^-126.
                top = 19.2 if rng.random() < 0.3 else 4.0
                offsets = [rng.choice((-1.0, 1.0)) * 10.0 ** rng.uniform(-3.0, top)
                           for _ in range(3)]
                charges.append([fp32.from_float(fp32.to_float(c) + d)
                                for c, d in zip(constants[:3], offsets)] + [fp32.ONE])
            for charge in charges:
                square = unscaled_square(constants, charge)
                if square >= fp32.INF:
                    continue
                label = f"p {p:08x}, charge {' '.join(f'{x:08x}' for x in charge[:3])}"
                self.assertEqual(scalar.boys_argument(constants, charge),
                                 fp32.fma(square, p, fp32.ZERO), label)
                compared += 1
        self.assertGreater(compared, 1000)

    def test_small_exponent_pairs(self):
        # (s|s) of p = 0.01 and p = 0.1 against one charge at |P - C|^2 = 3.5e38
        charges = make_cases.charge_patterns([(1.0801e19, 1.0801e19, -1.0801e19, 1.0)])
        pattern = make_cases.pattern
        origin = (pattern(0.0),) * 3
        pairs = [
            (pattern(0.005), origin, pattern(0.005), origin),
            (pattern(0.03), tuple(pattern(c) for c in (0.1, -0.2, 0.3)),
             pattern(0.07), tuple(pattern(c) for c in (0.6, -0.5, 0.5))),
        ]
        values = []
        for pair in pairs:
            case = make_cases.Case("small exponent")
            case.pairs(0, [pair])
            case.open_group(0, 1, 0, 0)
            case.block(charges, True)
            last, tag, data = Engine(self.table).run(case.work)[0]
            self.assertEqual((last, tag), (1, 0x0000))
            value = fp32.to_float(data & 0xFFFFFFFF)
            exact, _ = make_cases.reference_values(0, 0, pair, charges)
            self.assertLess(abs(value - float(exact[0])) / float(exact[0]), BOUND,
                            f"{value!r} against {float(exact[0])!r}")
            values.append(value)

        # (2 pi / p) F_0(T) = 2.976e-16 for p = 0.01
        p = 2 * fp32.to_float(pattern(0.005))
        t = p * sum(fp32.to_float(x) ** 2 for x in charges[0][:3])
        expected = 2 * math.pi / p * 0.5 * math.sqrt(math.pi / t)
        self.assertLess(abs(values[0] - expected), 8.9e-21)


if __name__ == "__main__":
    unittest.main()
