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


if __name__ == "__main__":
    unittest.main()
