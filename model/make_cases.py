#!/usr/bin/env python3
import argparse
import math
import random
import sys
import time
from fractions import Fraction
from pathlib import Path

import mpmath

import boys_table
import fp32
import oei_model
import reference
import scalar
from oei_model import (Engine, charge_beats, command_block, command_group, command_nop,
                       command_pairs, descriptor_beat)

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_OUTPUT = ROOT / "tests" / "cases"

# Values below this fraction of the largest value of their pair-block are left
# out of the relative error, because cancellation makes their relative error
# meaningless at FP32.
SIGNIFICANT = 1e-3

WORKLOAD_BLOCKS = 3


def pattern(value):
    return fp32.from_float(float(value))


def value(bits):
    return fp32.to_float(bits)


# CHEMISTRY

def exponent(rng):
    return math.exp(rng.uniform(math.log(0.05), math.log(50.0)))


def point_in_ball(rng, radius):
    while True:
        x, y, z = (rng.uniform(-radius, radius) for _ in range(3))
        if x * x + y * y + z * z <= radius * radius:
            return x, y, z


def nuclei(rng, count):
    """Nuclei with charges 1 to 8 within a few bohr of the origin."""
    return [point_in_ball(rng, 3.5) + (float(rng.randint(1, 8)),) for _ in range(count)]


def point_charges(rng, count):
    """Environment charges of -1 to 1 within 20 bohr."""
    return [point_in_ball(rng, 20.0) + (rng.uniform(-1.0, 1.0),) for _ in range(count)]


def charge_patterns(charges):
    return [tuple(pattern(component) for component in charge) for charge in charges]


def random_pair(rng, centres):
    """A pair on one or two centres, screened as a host would screen it (mu |AB|^2 below 40)."""
    first = rng.choice(centres)
    second = first if rng.random() < 0.3 else rng.choice(centres)
    separation = sum((a - b) ** 2 for a, b in zip(first[:3], second[:3]))
    while True:
        alpha = exponent(rng)
        beta = exponent(rng)
        if alpha * beta / (alpha + beta) * separation < 40.0:
            break
    return (pattern(alpha), tuple(pattern(c) for c in first[:3]),
            pattern(beta), tuple(pattern(c) for c in second[:3]))


# CASE BUILDER

class Case:
    """Work beats of one case, with the expected pair-blocks in result order."""

    def __init__(self, name):
        self.name = name
        self.work = []
        self.pair_memory = {}
        self.pointer = 0
        self.group = None
        self.expected = []
        self.notes = []
        self.descriptors = 0
        self.charges = 0
        self.groups = 0
        self.blocks = 0

    def pairs(self, pointer, pairs):
        self.work.append(command_pairs(pointer))
        self.pointer = pointer
        for pair in pairs:
            self.work.append(descriptor_beat(*pair))
            self.pair_memory[self.pointer] = pair
            self.pointer = (self.pointer + 1) & 0xFF
            self.descriptors += 1

    def open_group(self, first, count, la, lb):
        self.work.append(command_group(first, count, la, lb))
        indices = [(first + slot) & 0xFF for slot in range(count)]
        self.group = {"la": la, "lb": lb, "blocks": 0,
                      "pairs": [(index, self.pair_memory[index]) for index in indices]}
        self.groups += 1

    def block(self, charges, last):
        self.work.append(command_block(len(charges), last))
        self.work += charge_beats(charges)
        group = self.group
        for index, pair in group["pairs"]:
            tag = (group["blocks"] & 0xFF) << 8 | index
            self.expected.append((tag, group["la"], group["lb"], pair, list(charges)))
        group["blocks"] += 1
        self.blocks += 1
        self.charges += len(charges)
        if last:
            self.group = None

    def nop(self):
        self.work.append(command_nop())


# REFERENCE COMPARISON

def reference_values(la, lb, pair, charges):
    alpha, centre_a, beta, centre_b = pair
    return reference.integrals_and_magnitudes(la, lb, value(alpha), [value(c) for c in centre_a],
                               value(beta), [value(c) for c in centre_b],
                               [tuple(value(c) for c in charge) for charge in charges])


def compare(case, results):
    """Worst errors of the model against the double-precision reference."""
    blocks = []
    values = []
    for last, tag, data in results:
        values += oei_model.words_of(data, 4)
        if last:
            blocks.append((tag, values))
            values = []
    if len(blocks) != len(case.expected):
        raise AssertionError(f"{case.name}: {len(blocks)} pair-blocks, expected {len(case.expected)}")

    worst_term = 0.0
    worst_norm = 0.0
    worst_relative = 0.0
    flushed = []
    for (tag, words), (expected_tag, la, lb, pair, charges) in zip(blocks, case.expected):
        if tag != expected_tag:
            raise AssertionError(f"{case.name}: tag {tag:04x}, expected {expected_tag:04x}")
        count = oei_model.result_count(la, lb)
        model = [value(word) for word in words[:count]]
        exact, magnitudes = reference_values(la, lb, pair, charges)
        scale = max(abs(x) for x in exact)
        if scale < mpmath.mpf(2) ** -126 * 1e6 and all(x == 0 for x in model):
            flushed.append((tag, float(scale)))
            continue
        for computed, truth, magnitude in zip(model, exact, magnitudes):
            if math.isnan(computed) or math.isinf(computed):
                raise AssertionError(f"{case.name}: tag {tag:04x} gives {computed}")
            error = abs(mpmath.mpf(computed) - truth)
            if magnitude > 0:
                worst_term = max(worst_term, float(error / magnitude))
            worst_norm = max(worst_norm, float(error / scale))
            if abs(truth) >= SIGNIFICANT * scale:
                worst_relative = max(worst_relative, float(error / abs(truth)))
    return worst_term, worst_norm, worst_relative, flushed


# CASES

def workload_case(rng):
    case = Case("workload")
    molecule = nuclei(rng, 6)
    pairs = [random_pair(rng, molecule) for _ in range(5)]
    case.pairs(0, pairs)
    case.open_group(0, 5, 2, 2)
    for number in range(WORKLOAD_BLOCKS):
        charges = point_charges(rng, 128)
        if number == 0:
            charges = molecule + charges[len(molecule):]
        case.block(charge_patterns(charges), number == WORKLOAD_BLOCKS - 1)
    case.notes.append(f"(d|d), one group of 5 pairs, {WORKLOAD_BLOCKS} blocks of 128 charges")
    return case


def mixed_case(rng):
    case = Case("mixed")
    molecule = nuclei(rng, 5)
    environment = molecule + point_charges(rng, 200)

    def charges(count):
        return charge_patterns(rng.sample(environment, count))

    # Descriptors from 250 wrap past 255
    case.pairs(250, [random_pair(rng, molecule) for _ in range(15)])

    classes = [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2)]
    plans = [
        (250, 5, [1, 7, 128]),
        (255, 3, [7, 2]),
        (2, 1, [128, 1, 13]),
        (3, 4, [5, 64]),
        (7, 2, [6, 1]),
        (250, 5, [128, 7]),
    ]
    for number, ((la, lb), (first, count, sizes)) in enumerate(zip(classes, plans)):
        if number == 4:
            # Rewrite three descriptors of the first group, which the last group reads
            case.pairs(250, [random_pair(rng, molecule) for _ in range(3)])
            case.nop()
        case.open_group(first, count, la, lb)
        for index, size in enumerate(sizes):
            # The third group has no last block, so the next GROUP closes it
            last = index == len(sizes) - 1 and number != 2
            case.block(charges(size), last)
    case.notes.append("every class from (s|s) to (d|d), descriptor pointer wrap at 255")
    return case


def edge_charges(descriptor, boys_argument, targets):
    """Charges whose Boys argument, as the front end computes it, equals each target."""
    constants = scalar.pair_setup(list(descriptor))[0:6]
    centre = [value(word) for word in constants[0:3]]
    p = value(constants[3])
    found = []
    for target, direction in targets:
        target_bits = fp32.from_fraction(target)
        if target == 0:
            charge = (constants[0], constants[1], constants[2], pattern(1.0))
            if boys_argument(constants, charge) != fp32.ZERO:
                raise AssertionError("T = 0 charge gives a nonzero argument")
            found.append((charge, target_bits))
            continue
        norm = math.sqrt(sum(d * d for d in direction))
        radius = math.sqrt(float(target) / p)
        start = [pattern(c - radius * d / norm) for c, d in zip(centre, direction)]
        charge = search_argument(constants, start, target_bits, boys_argument)
        found.append((charge, target_bits))
    return found


def search_argument(constants, start, target_bits, boys_argument):
    """Steps the charge position by ulps until the argument equals the target pattern."""
    best = None
    steps = sorted(((dx, dy, dz) for dx in range(-12, 13) for dy in range(-12, 13)
                    for dz in range(-12, 13)), key=lambda s: abs(s[0]) + abs(s[1]) + abs(s[2]))
    for dx, dy, dz in steps:
        position = [start[0] + dx, start[1] + dy, start[2] + dz]
        charge = (position[0], position[1], position[2], pattern(1.0))
        argument = boys_argument(constants, charge)
        if argument == target_bits:
            return charge
        distance = abs(argument - target_bits)
        if best is None or distance < best:
            best = distance
    raise AssertionError(f"no charge found for T = {value(target_bits)!r}, nearest {best} ulps off")


def boys_edges_case(rng):
    boys_argument = getattr(scalar, "boys_argument", None)
    if boys_argument is None:
        raise AssertionError("model/scalar.py has no boys_argument(), edges cannot be placed")

    case = Case("boys_edges")
    unit = pattern(1.0)
    pairs = [
        (pattern(0.5), (unit, 0, 0), pattern(0.5), (unit ^ fp32.SIGN_BIT, 0, 0)),
        (pattern(1.0), (unit, 0, 0), pattern(1.0), (unit ^ fp32.SIGN_BIT, 0, 0)),
    ]
    case.pairs(40, pairs)

    ulp = Fraction(1, 2 ** 19)
    targets = [
        (Fraction(0), None),
        (Fraction(255, 8), (1.0, 0.25, 0.1)),
        (Fraction(511, 16) - ulp, (0.3, 1.0, -0.2)),
        (Fraction(511, 16), (-0.7, 0.4, 0.5)),
        (Fraction(3199, 100), (0.2, -0.5, 1.0)),
        (Fraction(32) - ulp, (1.0, 1.0, 0.3)),
        (Fraction(32), (-1.0, 0.1, 0.6)),
    ]
    edges = []
    for slot, pair in enumerate(pairs):
        for charge, target_bits in edge_charges(descriptor_words(pair), boys_argument, targets):
            edges.append(charge)
            case.notes.append(f"pair {40 + slot}: charge {len(edges) - 1} at T = "
                              f"{value(target_bits)!r} ({target_bits:08x})")
    charges = [(x, y, z, pattern(q)) for (x, y, z, _), q in
               zip(edges, [1.0, 6.0, -0.5, 8.0, 0.75, 1.0, -1.0] * 2)]

    case.open_group(40, 2, 2, 2)
    case.block(charges, False)
    case.block(charges[:7], False)
    case.block(charges[7:], True)
    case.open_group(40, 2, 1, 0)
    case.block(charges, True)
    case.open_group(40, 2, 0, 0)
    case.block(charges, True)
    return case


def descriptor_words(pair):
    alpha, centre_a, beta, centre_b = pair
    return list(centre_a) + [alpha] + list(centre_b) + [beta]


def kab_case(rng):
    case = Case("kab")
    molecule = nuclei(rng, 4)
    settings = [
        (1.2, 0.7, 0.0),
        (2.0, 2.0, 31.9),
        (2.0, 2.0, 36.0),
        (1.0, 1.0, 50.0),
        (2.0, 2.0, 90.0),
    ]
    pairs = []
    for alpha, beta, target in settings:
        reduced = alpha * beta / (alpha + beta)
        distance = math.sqrt(target / reduced)
        direction = point_in_ball(rng, 1.0)
        norm = math.sqrt(sum(d * d for d in direction))
        centre_a = point_in_ball(rng, 1.5)
        centre_b = [a + distance * d / norm for a, d in zip(centre_a, direction)]
        pairs.append((pattern(alpha), tuple(pattern(c) for c in centre_a),
                      pattern(beta), tuple(pattern(c) for c in centre_b)))
        exact_a = [value(pattern(c)) for c in centre_a]
        exact_b = [value(pattern(c)) for c in centre_b]
        separation = sum((a - b) ** 2 for a, b in zip(exact_a, exact_b))
        case.notes.append(f"pair {len(pairs) - 1}: mu |AB|^2 = {reduced * separation:.6f}")
    case.pairs(0, pairs)
    case.open_group(0, 5, 2, 2)
    case.block(charge_patterns(molecule + point_charges(rng, 16)), False)
    case.block(charge_patterns(point_charges(rng, 7)), True)
    case.open_group(0, 5, 1, 1)
    case.block(charge_patterns(molecule + point_charges(rng, 3)), True)
    return case


def groups_case(rng):
    case = Case("groups")
    molecule = nuclei(rng, 5)
    case.pairs(100, [random_pair(rng, molecule) for _ in range(6)])
    blocks = [charge_patterns(molecule + point_charges(rng, 123)),
              charge_patterns(point_charges(rng, 33)),
              charge_patterns(point_charges(rng, 6))]
    case.open_group(100, 5, 2, 1)
    for index, charges in enumerate(blocks):
        case.block(charges, index == 2)
    case.open_group(105, 1, 2, 1)
    for index, charges in enumerate(blocks):
        case.block(charges, index == 2)
    case.notes.append("(d|p), group of five pairs then group of one, three blocks streamed for each")
    return case


def far_case(rng):
    case = Case("far")
    origin = (pattern(0.0),) * 3
    centre = tuple(pattern(c) for c in (1.0, -0.5, 0.25))
    near = tuple(pattern(c) for c in (1.01, -0.5, 0.25))
    case.pairs(10, [
        (pattern(5e4), origin, pattern(5e4), origin),
        (pattern(6e5), centre, pattern(4e5), centre),
        (pattern(1.2e4), centre, pattern(8e3), near),
    ])
    single = charge_patterns([(40.8248, 40.8248, -40.8248, 1.0)])
    spread = []
    for number in range(24):
        distance = 10 ** (0.5 + 3.5 * number / 23)
        direction = point_in_ball(rng, 1.0)
        norm = math.sqrt(sum(d * d for d in direction))
        spread.append(tuple(distance * d / norm for d in direction) + (rng.uniform(-1.0, 1.0),))
    spread = charge_patterns(spread)
    for la, lb in ((0, 0), (1, 1), (2, 2), (2, 0)):
        case.open_group(10, 3, la, lb)
        case.block(single, False)
        case.block(spread, True)

    # one charge a block up to the largest finite T, on the pair of p = 1e5 at the origin
    extreme = []
    for t in (2.0 ** 125, 4.3e37, 1.5e38, 2.0 ** 127 * 1.25, 3.3e38):
        distance = math.sqrt(t / 1e5 / 3)
        extreme.append(charge_patterns([(distance, distance, -distance, 1.0)]))
    for la, lb in ((0, 0), (2, 2)):
        case.open_group(10, 1, la, lb)
        for number, charges in enumerate(extreme):
            case.block(charges, number == len(extreme) - 1)

    # ordinary charges with charges whose 2T or T overflows, on a pair of p = 1
    case.pairs(13, [(pattern(0.3), tuple(pattern(c) for c in (0.1, -0.2, 0.3)),
                     pattern(0.7), tuple(pattern(c) for c in (0.6, -0.5, 0.5)))])
    mixed = charge_patterns([(1.0, 1.0, 1.0, 1.0), (1e19, 1e19, 1e19, 1.0),
                             (1e20, 1e20, 1e20, 0.0), (7e18, 7e18, 7e18, 1.0),
                             (-1e20, 2e19, 5e19, 1.0), (0.5, -1.5, 2.0, -0.5)])
    for la, lb in ((0, 0), (1, 0), (2, 2)):
        case.open_group(13, 1, la, lb)
        case.block(mixed, True)

    # pairs of p below 1 against charges past the FP32 range of |P - C|^2 with T finite
    small = [
        (0.005, (0.0, 0.0, 0.0), 0.005, (0.0, 0.0, 0.0), [3.5e36, 3e37, 3.3e38]),
        (0.03, (0.1, -0.2, 0.3), 0.07, (0.6, -0.5, 0.5), [3.5e37, 1e38, 3.3e38]),
        (4e-4, (0.5, 0.2, -0.3), 6e-4, (-0.4, 0.1, 0.6), [3e36, 3e37, 3.3e38]),
        (0.2, (1.0, -0.5, 0.25), 0.3, (0.2, 0.4, -0.1), [1.75e38, 2.5e38, 3.3e38]),
    ]
    case.pairs(14, [(pattern(alpha), tuple(pattern(c) for c in centre_a),
                     pattern(beta), tuple(pattern(c) for c in centre_b))
                    for alpha, centre_a, beta, centre_b, _ in small])

    # The charge at 1.0801e19 on each axis gives |P - C|^2 = 3.5e38 for the first two pairs.
    # A charge at 3e27 overflows T on every pair, but its true share is below 1e-7 of the block.
    overflowing = (3e27, -2e27, 1e27, 1.0)
    for index, (alpha, centre_a, beta, centre_b, arguments) in enumerate(small):
        p = alpha + beta
        product_centre = [(alpha * a + beta * b) / p for a, b in zip(centre_a, centre_b)]
        singles = []
        for number, t in enumerate(arguments):
            if number == 0 and index < 2:
                singles.append(charge_patterns([(1.0801e19, 1.0801e19, -1.0801e19, 1.0)]))
                continue
            direction = point_in_ball(rng, 1.0)
            norm = math.sqrt(sum(d * d for d in direction))
            distance = math.sqrt(t / p)
            position = [c + distance * d / norm for c, d in zip(product_centre, direction)]
            singles.append(charge_patterns([tuple(position) + (1.0,)]))
        together = [charges[0] for charges in singles] + charge_patterns([overflowing])

        # (p|s) is left out for the pair at the origin. Its X_PA is 0, so those values rest on
        # R_1 alone, which is below 2^-126 at these T and flushed.
        classes = ((0, 0), (2, 2)) if index == 0 else ((0, 0), (1, 0), (2, 2))
        for la, lb in classes:
            case.open_group(14 + index, 1, la, lb)
            for charges in singles:
                case.block(charges, False)
            case.block(together, True)

    case.notes.append("pairs with p of 1e5, 1e6 and 2e4 against charges from 3 to 10,000 bohr, "
                      "T from about 1e5 to 1e13, and one charge at T = 5e8 for the first pair")
    case.notes.append("the first pair against single charges at T from 2^125 to 3.3e38, and a "
                      "pair of p = 1 against ordinary charges with charges whose 2T or T overflows")
    case.notes.append("the (d|d) values of the single far charges lie near 1e-33, below the scale "
                      "to which the bound applies, and lose the orders whose R_n is below 2^-126")
    case.notes.append("pairs 14 to 17 with p of 0.01, 0.1, 1e-3 and 0.5 against single charges "
                      "whose |P - C|^2 lies past the FP32 range while T is finite (3e36 to 3.3e38), "
                      "then against the three together with one charge whose T overflows")
    return case


CASES = {
    "workload": (workload_case, 1),
    "mixed": (mixed_case, 2),
    "boys_edges": (boys_edges_case, 3),
    "kab": (kab_case, 4),
    "groups": (groups_case, 5),
    "far": (far_case, 6),
}


# OUTPUT

def write_case(directory, case, results, errors, elapsed):
    directory.mkdir(parents=True, exist_ok=True)
    header = "// Generated by model/make_cases.py"
    work_lines = [header] + [oei_model.work_line(kind, data) for kind, data in case.work]
    (directory / "work.hex").write_text("\n".join(work_lines) + "\n")
    result_lines = [header] + [oei_model.result_line(*beat) for beat in results]
    (directory / "results.hex").write_text("\n".join(result_lines) + "\n")

    worst_term, worst_norm, worst_relative, flushed = errors
    lines = [
        f"case {case.name}",
        f"work beats {len(case.work)}",
        f"descriptors {case.descriptors}",
        f"groups {case.groups}",
        f"blocks {case.blocks}",
        f"charges {case.charges}",
        f"pair-blocks {len(case.expected)}",
        f"result beats {len(results)}",
        f"worst error against reference, relative to the sum of term magnitudes {worst_term:.3e}",
        f"worst error against reference, relative to the pair-block maximum {worst_norm:.3e}",
        f"worst relative error of values above {SIGNIFICANT:g} of the maximum {worst_relative:.3e}",
        f"pair-blocks flushed to zero {len(flushed)}",
    ]
    for tag, scale in flushed:
        lines.append(f"flushed tag {tag:04x}, reference maximum {scale:.3e}")
    lines += case.notes
    lines.append(f"model and reference time {elapsed:.1f} s")
    (directory / "info.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the engine model.")
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--table", type=Path, default=boys_table.DEFAULT_OUTPUT)
    arguments = parser.parse_args()

    table = boys_table.read_hex(arguments.table)
    failed = False
    for name in arguments.names:
        builder, seed = CASES[name]
        start = time.time()
        try:
            case = builder(random.Random(seed))
            results = Engine(table).run(case.work)
            errors = compare(case, results)
        except AssertionError as error:
            print(f"FAIL {name}: {error}")
            failed = True
            continue
        elapsed = time.time() - start
        write_case(arguments.output / name, case, results, errors, elapsed)
        print(f"{name}: {len(case.work)} work beats, {len(results)} result beats, errors "
              f"{errors[0]:.2e} (terms) {errors[1]:.2e} (maximum) {errors[2]:.2e} (relative), "
              f"{elapsed:.1f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
