import math
import os
import re
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fp32  # noqa: E402

# PIPELINE
WRITE_BACK = 6         # issue cycle to write-back cycle
LATENCY = 7            # issue cycle to the first issue that can read the result
TABLE_LEAD = 3         # Boys table read issued this many cycles before the op that uses the row
CHARGE_LEAD = 4        # charge read issued this many cycles before the op that uses the row
BODY_CHARGES = 6              # charges per program run (BODY_CHARGES)
BOYS_ENGINES = 2              # Boys engines, one FMA each; engine e takes the slots s with s mod 2 = e
BOYS_SKEW = 1                 # engine 1 runs engine 0's program this many cycles later
STAGGER = 8                   # list-schedule priority step between the charge slots of one engine

OPCODES = {"fma": 0, "point": 1, "floor": 2, "ldexp": 3, "rsqrt_seed": 4, "recip_seed": 5}

# Predicates on the slot's table flag (set by point when T is past the table)
ALWAYS, IF_BIG, IF_TABLE = 0, 1, 2

# Boys result scales 2^(s a) past the table, by program field code
SCALE_CODES = {0: 0, Fraction(-1, 2): 1, -1: 2, -2: 3, -3: 4, -4: 5}


def const(value):
    """Constant operand, nearest FP32 value of a Fraction or float."""
    if isinstance(value, Fraction):
        return ("k", fp32.from_fraction(value))
    return ("k", fp32.from_float(value))


ZERO = ("k", fp32.ZERO)
NEG_ZERO = ("k", fp32.NEG_ZERO)
ONE = ("k", fp32.ONE)


class Op:
    def __init__(self, engine, opcode, a, b, c, result, negate=(0, 0, 0), predicate=ALWAYS,
                 slot=0, packet=None, stage=None, row=None, group="T", carried=False, scale=0):
        self.engine = engine
        self.opcode = opcode
        self.a, self.b, self.c = a, b, c
        self.result = result          # value name or None
        self.negate = negate
        self.predicate = predicate
        self.slot = slot
        self.packet = packet          # packet word written at write-back
        self.stage = stage            # slot word written at write-back (pair setup)
        self.row = row                # row register used: "table" or "charge"
        self.group = group            # front end: charge group "T" (ahead) or "B" (current)
        self.carried = carried        # result is read by the next program run
        self.scale = scale            # Boys unit: result times 2^(scale a), a from point
        self.issue = None

    def operands(self):
        return [x for x in (self.a, self.b, self.c) if isinstance(x, str)]


class Builder:
    def __init__(self, engine):
        self.engine = engine
        self.ops = []

    def fma(self, result, a, b, c, negate=(0, 0, 0), **keys):
        op = Op(self.engine, "fma", a, b, c, result, negate, **keys)
        self.ops.append(op)
        return op

    def misc(self, opcode, result, a, b=ZERO, negate=(0, 0, 0), **keys):
        op = Op(self.engine, opcode, a, b, ZERO, result, negate, **keys)
        self.ops.append(op)
        return op


# =============================================================================================
# SEED TABLES
# =============================================================================================
# Both seeds interpolate linearly between 64 chord points per octave. The value is kept in units
# of 2^-24, the slope is the drop over one interval, and 12 mantissa bits below the index select
# the point inside the interval.

SEED_INDEX_BITS = 6
SEED_FRACTION_BITS = 12


def _seed_points(function, start, width):
    points = []
    for i in range(65):
        x = start + Fraction(width) * i / 64
        points.append(int(round(function(x) * (1 << 24))))
    return points


def rsqrt_table():
    table = []
    for start, width in ((1, 1), (2, 2)):
        points = _seed_points(lambda x: 1 / math.sqrt(x), start, width)
        table += [(points[i], points[i] - points[i + 1]) for i in range(64)]
    return table


def recip_table():
    points = _seed_points(lambda x: 1 / float(x), 1, 1)
    return [(points[i], points[i] - points[i + 1]) for i in range(64)]


# =============================================================================================
# PAIR SETUP
# =============================================================================================

LOG2E = const(1 / math.log(2))
LN2_HIGH = ("k", 0x3F317200)        # 0.693145751953125, 16 significant bits so n * high is exact
LN2_LOW = const(Fraction(math.log(2)) - fp32.to_float(0x3F317200))
EXP_DEGREE = 7


def e_index(i, j, t):
    index = 0
    for i2 in range(3):
        for j2 in range(3):
            for t2 in range(i2 + j2 + 1):
                if (i2, j2, t2) == (i, j, t):
                    return index
                index += 1
    raise ValueError((i, j, t))


def pair_setup_program():
    """Ops of one pair setup, in an order valid for evaluation."""
    g = Builder("setup")
    alpha, beta = ("e", "alpha"), ("e", "beta")
    centre_a = [("e", "a" + axis) for axis in "xyz"]
    centre_b = [("e", "b" + axis) for axis in "xyz"]

    # exponent sum and its reciprocal
    g.fma("p", alpha, ONE, beta, stage=3)
    g.misc("recip_seed", "y0", "p")
    g.fma("r0", "p", "y0", ONE, negate=(1, 0, 0))
    g.fma("y1", "y0", "r0", "y0")
    g.fma("r1", "p", "y1", ONE, negate=(1, 0, 0))
    g.fma("ip", "y1", "r1", "y1")
    g.fma("m2p", "p", const(-2.0), ZERO, stage=5)
    g.fma("hp", "ip", const(0.5), ZERO)

    # product centre
    for axis in range(3):
        g.fma(f"pa{axis}", alpha, centre_a[axis], ZERO)
        g.fma(f"pb{axis}", beta, centre_b[axis], f"pa{axis}")
        g.fma(f"P{axis}", f"pb{axis}", "ip", ZERO, stage=axis)

    # reduced exponent times the squared distance
    g.fma("ab", alpha, beta, ZERO)
    g.fma("mu", "ab", "ip", ZERO)
    for axis in range(3):
        g.fma(f"d{axis}", centre_b[axis], ONE, centre_a[axis], negate=(1, 0, 0))
    g.fma("s0", "d0", "d0", ZERO)
    g.fma("s1", "d1", "d1", "s0")
    g.fma("s2", "d2", "d2", "s1")
    g.fma("x", "mu", "s2", ZERO)

    # K_AB = 2^-n exp(-r) with x = n ln2 + r
    g.fma("u", "x", LOG2E, const(0.5))
    g.misc("floor", "n", "u")
    g.fma("rh", "n", LN2_HIGH, "x", negate=(1, 0, 0))
    g.fma("r", "n", LN2_LOW, "rh", negate=(1, 0, 0))
    coefficients = [Fraction((-1) ** k, math.factorial(k)) for k in range(EXP_DEGREE + 1)]
    g.fma("q1", "r", const(coefficients[7]), const(coefficients[6]))
    for k in range(5, -1, -1):
        g.fma(f"q{7 - k}", f"q{6 - k}", "r", const(coefficients[k]))
    g.misc("ldexp", "kab", "q7", "n", negate=(0, 1, 0))
    g.fma("twopi_p", "ip", const(2 * math.pi), ZERO)
    g.fma("pref", "twopi_p", "kab", ZERO, stage=4)
    g.fma(None, ZERO, ZERO, ZERO, stage=6)
    g.fma(None, ZERO, ZERO, ZERO, stage=7)

    # Hermite expansion coefficients per axis. The distances are scaled from A - B rather than
    # taken from the rounded P, which would cancel when one exponent dominates.
    g.fma("bp", beta, "ip", ZERO)
    g.fma("ap", alpha, "ip", ZERO)
    for axis in range(3):
        g.fma(f"xpa{axis}", "bp", f"d{axis}", ZERO, negate=(1, 0, 0))
        g.fma(f"xpb{axis}", "ap", f"d{axis}", ZERO)
        base = 8 + 27 * axis

        def name(i, j, t):
            return f"E{axis}_{i}{j}{t}"

        def value(i, j, t):
            if t < 0 or t > i + j:
                return None
            if (i, j, t) == (0, 0, 0):
                return ONE
            return name(i, j, t)

        g.fma(None, ONE, ONE, ZERO, stage=base)
        for i in range(3):
            for j in range(3):
                if (i, j) == (0, 0):
                    continue
                if j == 0:
                    source, distance = (i - 1, 0), f"xpa{axis}"
                else:
                    source, distance = (i, j - 1), f"xpb{axis}"
                for t in range(i + j + 1):
                    terms = []
                    lower = value(*source, t - 1)
                    middle = value(*source, t)
                    upper = value(*source, t + 1)
                    if lower is not None:
                        terms.append((lower, "hp"))
                    if middle is not None:
                        terms.append((middle, distance))
                    if upper is not None:
                        terms.append((upper, const(t + 1)))
                    word = base + e_index(i, j, t)
                    partial = ZERO
                    for number, (first, second) in enumerate(terms):
                        last = number == len(terms) - 1
                        target = name(i, j, t) if last else f"{name(i, j, t)}_{number}"
                        if first == ONE:
                            first, second = second, ONE
                        g.fma(target, first, second, partial, stage=word if last else None)
                        partial = target
    for word in range(89, 96):
        g.fma(None, ZERO, ZERO, ZERO, stage=word)
    return g.ops


# =============================================================================================
# CHARGE FRONT END AND BOYS UNIT
# =============================================================================================
# One program run covers BODY_CHARGES charges. The front end forms T for the next group of charges
# (group T) while the Boys unit and the rest of the front end work on the current group (group
# B), so T is the only value that crosses a run boundary.

# Scaled weights: the front end sends w (-2p)^n / D_n and the Boys unit recurs on V_n = D_n F_n.
RECURSION_DIVISOR = [1, 3, 5, 7, 1]
ASYMPTOTIC_F4 = Fraction(105, 32) * Fraction(math.sqrt(math.pi)) * Fraction(2) ** 4 * Fraction(math.sqrt(2))


def front_run_program():
    """Per-run ops: powers of -2p divided by the recursion divisors."""
    g = Builder("front")
    m2p = ("e", "b_m2p")
    g.fma("m2", m2p, m2p, ZERO)
    g.fma("m3", "m2", m2p, ZERO)
    g.fma("g4", "m2", "m2", ZERO)
    g.fma("g1", m2p, const(Fraction(1, 3)), ZERO)
    g.fma("g2", "m2", const(Fraction(1, 5)), ZERO)
    g.fma("g3", "m3", const(Fraction(1, 7)), ZERO)
    return g.ops


def front_ahead_program(s):
    """T for charge slot s of the group ahead, carried to the next run."""
    g = Builder("front")
    # The distance comes times the job's scale s = 2^k (t_s, with the scaled centre t_p*) and p
    # as t_p = p / s^2 (section Charge front end), so |P - C|^2 s^2 stays finite while T does.
    for axis, name in enumerate("xyz"):
        g.fma(f"t{name}{s}", ("e", name), ("e", "t_s"), ("e", "t_p" + name), negate=(1, 0, 0),
              slot=s, row="charge", group="T")
    g.fma(f"ts0_{s}", f"tx{s}", f"tx{s}", ZERO, slot=s)
    g.fma(f"ts1_{s}", f"ty{s}", f"ty{s}", f"ts0_{s}", slot=s)
    g.fma(f"ts2_{s}", f"tz{s}", f"tz{s}", f"ts1_{s}", slot=s)
    g.fma(f"T{s}", f"ts2_{s}", ("e", "t_p"), ZERO, slot=s, carried=True)
    return g.ops


def front_current_program(s):
    """Distance vector and scaled weights for charge slot s of the current group."""
    g = Builder("front")
    for axis, name in enumerate("xyz"):
        g.fma(None, ("e", name), ONE, ("e", "b_p" + name), negate=(1, 0, 0), slot=s,
              row="charge", group="B", packet=axis)
    g.fma(f"w0_{s}", ("e", "q"), ("e", "b_pref"), ZERO, slot=s, row="charge", group="B")
    for n in range(1, 5):
        g.fma(f"w{n}_{s}", f"w0_{s}", f"g{n}", ZERO, slot=s)
    return g.ops


def boys_program(s):
    """Boys function values times the scaled weights for charge slot s."""
    g = Builder("boys")
    T = f"T{s}"
    v = lambda name: f"{name}_{s}"  # noqa: E731
    table = lambda word: ("e", f"w{word}")  # noqa: E731

    # table point, or past the table 2T / 2^a and the reciprocal square root of it
    g.misc("point", v("D"), T, slot=s)
    g.misc("rsqrt_seed", v("v0"), v("D"), slot=s)
    g.fma(v("Th"), v("D"), const(0.5), ZERO, slot=s)
    g.fma(v("sq"), v("v0"), v("v0"), ZERO, slot=s)
    g.fma(v("nt"), v("Th"), v("sq"), const(0.5), negate=(1, 0, 0), slot=s)
    g.fma(v("v1"), v("v0"), v("nt"), v("v0"), slot=s)

    # recursion multiplier M = 2T / 2^a, kept apart from D, which is written again below
    g.fma(v("M"), v("D"), ONE, ZERO, predicate=IF_BIG, slot=s)
    g.fma(v("M"), T, const(2.0), ZERO, predicate=IF_TABLE, slot=s)

    # Past the table every value is formed from 2T / 2^a, with the even scale exponent a from
    # point (0 in the table), so nothing overflows or is flushed for any finite T. D = 2^a / (2T)
    # and the Horner chain from C' v / 2^(a/2) give 2^4a F4. The recursion on M then leaves
    # 2^na on order n, which the packet op takes off again.
    g.fma(v("x0"), v("v1"), v("v1"), ZERO, slot=s)
    g.fma(v("xr"), v("M"), v("x0"), ONE, negate=(1, 0, 0), slot=s)
    g.fma(v("D"), v("x0"), v("xr"), v("x0"), predicate=IF_BIG, slot=s)
    g.fma(v("H1"), v("v1"), const(ASYMPTOTIC_F4), ZERO, predicate=IF_BIG, slot=s,
          scale=Fraction(-1, 2))
    g.fma(v("H1"), v("D"), table(5), table(4), predicate=IF_TABLE, slot=s, row="table")
    g.fma(v("H2"), v("H1"), v("D"), table(3), slot=s, row="table")
    g.fma(v("H3"), v("H2"), v("D"), table(2), slot=s, row="table")
    g.fma(v("H4"), v("H3"), v("D"), table(1), slot=s, row="table")
    g.fma(v("V4"), v("H4"), v("D"), table(0), slot=s, row="table")

    # exp(-T) = exp(-T0) exp(d), zero past the table because the row reads as zero
    g.fma(v("q1"), v("D"), const(Fraction(1, 120)), const(Fraction(1, 24)), slot=s)
    g.fma(v("q2"), v("q1"), v("D"), const(Fraction(1, 6)), slot=s)
    g.fma(v("q3"), v("q2"), v("D"), const(0.5), slot=s)
    g.fma(v("q4"), v("q3"), v("D"), ONE, slot=s)
    g.fma(v("q5"), v("q4"), v("D"), ONE, slot=s)
    g.fma(v("E"), v("q5"), table(6), ZERO, slot=s, row="table")

    # downward recursion V_{n-1} = (2T / D_n) V_n + exp(-T)
    g.fma(v("m3"), v("M"), const(Fraction(1, 7)), ZERO, slot=s)
    g.fma(v("m2"), v("M"), const(Fraction(1, 5)), ZERO, slot=s)
    g.fma(v("m1"), v("M"), const(Fraction(1, 3)), ZERO, slot=s)
    g.fma(v("V3"), v("M"), v("V4"), v("E"), slot=s)
    g.fma(v("V2"), v("m3"), v("V3"), v("E"), slot=s)
    g.fma(v("V1"), v("m2"), v("V2"), v("E"), slot=s)
    g.fma(v("V0"), v("m1"), v("V1"), v("E"), slot=s)

    # packet words R_n
    for n in (4, 3, 2, 1, 0):
        g.fma(None, f"w{n}_{s}", v(f"V{n}"), ZERO, slot=s, packet=3 + n, scale=-n)
    return g.ops


# =============================================================================================
# SCHEDULING
# =============================================================================================

class Schedule:
    def __init__(self, ops, length):
        self.ops = ops
        self.length = length


def _producers(ops):
    writers = {}
    for op in ops:
        if op.result is not None:
            writers.setdefault(op.result, []).append(op)
    return writers


def _check_order(ops):
    """Every read comes LATENCY after the writers listed before it and ahead of the write-back of
    those listed after it, and writers of one value stay in order."""
    writers = _producers(ops)
    position = {id(op): k for k, op in enumerate(ops)}
    for op in ops:
        for name in op.operands():
            for writer in writers.get(name, []):
                if writer.carried and writer.engine != op.engine:
                    assert writer.issue + WRITE_BACK > op.issue, (writer.result, op.result)
                elif position[id(writer)] < position[id(op)]:
                    assert op.issue >= writer.issue + LATENCY, (name, op.result)
                else:
                    assert op.issue <= writer.issue + WRITE_BACK, (name, op.result)
    for name, group in writers.items():
        for first, second in zip(group, group[1:]):
            assert second.issue > first.issue, name


def schedule_setup():
    """List schedule of pair setup, writing the slot rows in row order."""
    ops = pair_setup_program()
    writers = _producers(ops)
    successors = {id(op): [] for op in ops}
    predecessors = {id(op): [] for op in ops}
    position = {id(op): k for k, op in enumerate(ops)}
    for op in ops:
        for name in op.operands():
            for writer in writers[name]:
                if position[id(writer)] < position[id(op)]:
                    predecessors[id(op)].append(writer)
                    successors[id(writer)].append(op)
    height = {}
    for op in reversed(ops):
        height[id(op)] = LATENCY + max([height[id(x)] for x in successors[id(op)]] or [0])

    pending = list(ops)
    rows_left = {}
    for op in ops:
        if op.stage is not None:
            rows_left[op.stage // 8] = rows_left.get(op.stage // 8, 0) + 1
    current_row = 0
    cycle = 0
    while pending:
        while rows_left.get(current_row, 0) == 0 and current_row < 12:
            current_row += 1
        ready = []
        for op in pending:
            if any(x.issue is None or x.issue + LATENCY > cycle for x in predecessors[id(op)]):
                continue
            if op.stage is not None and op.stage // 8 != current_row:
                continue
            ready.append(op)
        if ready:
            best = max(ready, key=lambda x: (height[id(x)], -position[id(x)]))
            best.issue = cycle
            pending.remove(best)
            if best.stage is not None:
                rows_left[best.stage // 8] -= 1
        cycle += 1
    _check_order(ops)
    return Schedule(ops, max(op.issue for op in ops) + 1)


def boys_twin(name):
    """Name of the value of slot s - 1 that shares the register of an odd slot's value."""
    match = re.fullmatch(r"(.*?)(\d+)", name)
    return f"{match.group(1)}{int(match.group(2)) - 1}"


def schedule_charge(stagger=STAGGER):
    """Joint schedule of the front end and the two Boys engines for one program run.

    Boys engine 0 takes the even charge slots and engine 1 the odd ones. Engine 1 runs engine
    0's program BOYS_SKEW cycles later on slot s + 1, so only engine 0's ops are scheduled and
    each op of slot s + 1 issues BOYS_SKEW cycles after its twin of slot s.
    """
    programs = {s: boys_program(s) for s in range(BODY_CHARGES)}
    for s, ops in programs.items():
        for op in ops:
            op.unit = s % BOYS_ENGINES
    lead = [op for s in range(0, BODY_CHARGES, BOYS_ENGINES) for op in programs[s]]
    run = front_run_program()
    ahead = [op for s in range(BODY_CHARGES) for op in front_ahead_program(s)]
    current = [op for s in range(BODY_CHARGES) for op in front_current_program(s)]
    front_writers = _producers(run + ahead + current)

    # Boys engine 0: forward list schedule, charge slots staggered
    writers = _producers(lead)
    position = {id(op): k for k, op in enumerate(lead)}
    predecessors = {id(op): [] for op in lead}
    successors = {id(op): [] for op in lead}
    for op in lead:
        for name in op.operands():
            for writer in writers.get(name, []):
                if position[id(writer)] < position[id(op)]:
                    predecessors[id(op)].append((writer, LATENCY))
                    successors[id(writer)].append(op)
        if op.predicate != ALWAYS or op.row == "table" or op.scale:
            point = next(x for x in lead if x.slot == op.slot and x.opcode == "point")
            gap = WRITE_BACK + 1 + TABLE_LEAD if op.row == "table" else 1
            if op.scale:
                gap = max(gap, WRITE_BACK + 1)
            predecessors[id(op)].append((point, gap))
    for name, group in writers.items():
        for first, second in zip(group, group[1:]):
            predecessors[id(second)].append((first, 1))
    height = {}
    for op in reversed(lead):
        height[id(op)] = LATENCY + max([height[id(x)] for x in successors[id(op)]] or [0])
    pending = list(lead)
    cycle = 0
    while pending:
        ready = [op for op in pending
                 if all(x.issue is not None and x.issue + gap <= cycle
                        for x, gap in predecessors[id(op)])]
        if ready:
            best = max(ready, key=lambda x: (height[id(x)] - stagger * (x.slot // BOYS_ENGINES),
                                             -position[id(x)]))
            best.issue = cycle
            pending.remove(best)
        cycle += 1
    for s in range(1, BODY_CHARGES, BOYS_ENGINES):
        for op, twin in zip(programs[s], programs[s - 1]):
            op.issue = twin.issue + BOYS_SKEW
    boys = [op for s in range(BODY_CHARGES) for op in programs[s]]
    boys_end = max(op.issue for op in boys) + 1

    # Front end: the current group as late as its consumers allow, then the group ahead
    busy = {}

    def place_late(op, deadline, earliest):
        cycle = deadline
        while cycle in busy:
            cycle -= 1
        if cycle < earliest:
            raise RuntimeError(f"front end op {op.result} misses its deadline")
        busy[cycle] = op
        op.issue = cycle

    def place_early(op, earliest):
        cycle = earliest
        while cycle in busy:
            cycle += 1
        busy[cycle] = op
        op.issue = cycle

    boys_readers = {}
    for op in boys:
        for name in op.operands():
            boys_readers.setdefault(name, []).append(op)
    front_readers = {}
    for op in run + ahead + current:
        for name in op.operands():
            front_readers.setdefault(name, []).append(op)

    def deadline_of(op):
        limits = []
        if op.result is not None:
            limits += [x.issue - LATENCY for x in boys_readers.get(op.result, [])]
            limits += [x.issue - LATENCY for x in front_readers.get(op.result, [])]
        if op.packet is not None:
            limits.append(next(x.issue for x in boys if x.slot == op.slot and x.packet == 3))
        return min(limits)

    for op in sorted([x for x in current if x.result and x.result[1] != "0"],
                     key=lambda x: -deadline_of(x)):
        place_late(op, deadline_of(op), 0)
    for op in sorted([x for x in current if x.result and x.result[1] == "0"],
                     key=lambda x: -deadline_of(x)):
        place_late(op, deadline_of(op), CHARGE_LEAD)
    for op in sorted([x for x in current if x.packet is not None], key=lambda x: -deadline_of(x)):
        place_late(op, deadline_of(op), CHARGE_LEAD)
    for op in reversed(run):
        place_late(op, deadline_of(op), 0)

    # T of the group ahead lands after the last Boys read of the old T of its slot
    for s in range(BODY_CHARGES):
        chain = [op for op in ahead if op.slot == s]
        last_read = max(x.issue for x in boys_readers[f"T{s}"])
        earliest = max(last_read - WRITE_BACK + 1, CHARGE_LEAD + 3 * LATENCY)
        while True:
            cycle = earliest
            while cycle in busy:
                cycle += 1
            trial = {}
            try:
                trial[chain[-1].result] = cycle
                taken = {cycle}
                for op in reversed(chain[:-1]):
                    limit = min(trial[x.result] for x in chain
                                if x.result in trial and op.result in x.operands()) - LATENCY
                    slot = limit
                    while slot in busy or slot in taken:
                        slot -= 1
                    if slot < (CHARGE_LEAD if op.row == "charge" else 0):
                        raise RuntimeError
                    trial[op.result] = slot
                    taken.add(slot)
                break
            except RuntimeError:
                earliest = cycle + 1
        for op in chain:
            op.issue = trial[op.result]
            busy[op.issue] = op

    ops = run + ahead + current + boys
    length = max(boys_end, max(op.issue for op in ops) + 1,
                 max(op.issue for op in ahead if op.carried) + WRITE_BACK + 1)
    _check_order(ops)
    for op in current + run:
        assert all(op.issue != x.issue for x in ahead)
    return Schedule(ops, length), front_writers


# =============================================================================================
# REGISTER ALLOCATION AND ROW READS
# =============================================================================================

def allocate(ops, engine, length, limit, holds=False, port_limits=None, rename=None):
    """Registers for every value that ops of one engine read. Returns {value: register}.

    An engine that holds issue (holds=True) reuses a register only from an op issued at or after
    the last read, because a hold between an earlier writer and the reader would let the write
    land first. port_limits restricts the values read on a port to the lowest registers, which
    narrows that port's read mux. The most restricted values are placed first. rename maps a
    value read by a second engine that runs the same program to the value whose register it
    shares; the register then holds both lifetimes.
    """
    port_limits = port_limits or {}
    writers = _producers(ops)
    readers = {}
    reach = {}
    for op in ops:
        if op.engine != engine:
            continue
        for port in "abc":
            name = getattr(op, port)
            if isinstance(name, str):
                readers.setdefault(name, []).append(op)
                reach[name] = min(reach.get(name, limit), port_limits.get(port, limit))
    spans = {}
    key_reach = {}
    key_of = {}
    for name, users in readers.items():
        group = writers[name]
        start = min(x.issue for x in group) + (1 if holds else WRITE_BACK + 1)
        end = max(x.issue for x in users)
        if group[0].carried:
            own = [(0, end), (start, length + WRITE_BACK)]
        else:
            assert end >= start, name
            own = [(start, end)]
        key = rename(name) if rename and getattr(users[0], "unit", 0) else name
        key_of[name] = key
        spans.setdefault(key, []).extend(own)
        key_reach[key] = min(key_reach.get(key, limit), reach[name])
    intervals = sorted(spans.items(), key=lambda item: (key_reach[item[0]], len(item[1]) == 1,
                                                         item[1][0][0]))
    registers = [[] for _ in range(limit)]
    assignment = {}
    for key, key_spans in intervals:
        for number in range(key_reach[key]):
            used = registers[number]
            if all(e < s2 or e2 < s for s, e in key_spans for s2, e2 in used):
                used.extend(key_spans)
                assignment[key] = number
                break
        else:
            raise RuntimeError(f"{engine} needs more than {limit} registers for {key}")
    for name, key in key_of.items():
        assignment[name] = assignment[key]
    return assignment


def row_reads(ops, lead, key):
    """Read cycles for ops that use the row register, skipping a read whose row is loaded."""
    users = sorted([op for op in ops if op.row is not None], key=lambda x: x.issue)
    reads = {}
    loaded = None
    for op in users:
        if loaded == key(op):
            continue
        cycle = op.issue - lead
        assert cycle >= 0 and cycle not in reads
        reads[cycle] = key(op)
        loaded = key(op)
    return reads


# =============================================================================================
# ROM EMISSION
# =============================================================================================

class Encoder:
    """Operand indices: registers first, then the unit's external words, then constants."""

    def __init__(self, registers, external, constants, index_width):
        self.registers = registers
        self.external = external
        self.constants = constants
        self.index_width = index_width
        assert registers + len(external) + len(constants) <= 1 << index_width

    def operand(self, x, assignment):
        if isinstance(x, str):
            return assignment[x]
        if x[0] == "e":
            return self.registers + self.external.index(x[1])
        return self.registers + len(self.external) + self.constants.index(x[1])

    def masks(self, words, fields):
        """Operand sources read on each port, as bit masks over the operand indices."""
        names = [name for name, _ in fields]
        result = []
        for port in ("source_a", "source_b", "source_c"):
            mask = 0
            for values in words:
                if values[0]:
                    mask |= 1 << values[names.index(port)]
            result.append((port[-1] + "_used", mask, 1 << self.index_width))
        return result


def constants_of(ops):
    found = []
    for op in ops:
        for x in (op.a, op.b, op.c):
            if isinstance(x, tuple) and x[0] == "k" and x[1] not in found:
                found.append(x[1])
    return found


def emit_rom(path, module, title, fields, words, constants, address_width, slots, masks):
    assert len(constants) <= slots
    constants = constants + [0] * (slots - len(constants))
    width = sum(w for _, w in fields)
    lines = [f"// {title}, generated by model/scalar_programs.py (do not edit).",
             f"module {module} (",
             "  input  logic clk,",
             "  input  logic hold,",
             f"  input  logic [{address_width - 1}:0] address,"]
    for name, w in fields:
        lines.append(f"  output logic [{w - 1}:0] {name}," if w > 1 else f"  output logic {name},")
    lines.append(f"  output logic [{address_width - 1}:0] last_address,")
    for name, _, w in masks:
        lines.append(f"  output logic [{w - 1}:0] {name},")
    lines.append(f"  output logic [{32 * len(constants) - 1}:0] constants")
    lines.append(");")
    lines.append("")
    lines.append(f"  logic [{width - 1}:0] word;")
    lines.append("")
    lines.append("  // PROGRAM")
    lines.append("  always_ff @(posedge clk) begin")
    lines.append("    if (!hold) begin")
    lines.append("      case (address)")
    for address, values in enumerate(words):
        packed = 0
        for (name, w), value in zip(fields, values):
            assert 0 <= value < (1 << w), (name, value)
            packed = (packed << w) | value
        if packed:
            lines.append(f"        {address_width}'d{address}: word <= {width}'h{packed:x};")
    lines.append(f"        default: word <= {width}'h0;")
    lines.append("      endcase")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // FIELDS")
    offset = width
    for name, w in fields:
        offset -= w
        if w > 1:
            lines.append(f"  assign {name} = word[{offset + w - 1}:{offset}];")
        else:
            lines.append(f"  assign {name} = word[{offset}];")
    lines.append("")
    lines.append("  // CONSTANTS")
    lines.append(f"  assign last_address = {address_width}'d{len(words) - 1};")
    for name, mask, w in masks:
        lines.append(f"  assign {name} = {w}'h{mask:0{w // 4}x};")
    for number, value in enumerate(constants):
        lines.append(f"  assign constants[{32 * number + 31}:{32 * number}] = 32'h{value:08x};")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Register file sizes and operand index widths, matched by the RTL wrappers
SETUP_REGISTERS = 16
SETUP_INDEX_WIDTH = 6
FRONT_REGISTERS = 9
FRONT_INDEX_WIDTH = 5
BOYS_REGISTERS = 26
BOYS_INDEX_WIDTH = 6

# Registers reached by the b and c read ports (port a reaches all)
SETUP_PORTS = {"b": 13, "c": 6}
FRONT_PORTS = {"b": 8, "c": 2}
BOYS_PORTS = {"b": 17, "c": 6}
ADDRESS_WIDTH = 9
SETUP_CONSTANTS = 24
FRONT_CONSTANTS = 7
BOYS_CONSTANTS = 16

SETUP_EXTERNAL = ["ax", "ay", "az", "alpha", "bx", "by", "bz", "beta"]
FRONT_EXTERNAL = ["x", "y", "z", "q", "t_px", "t_py", "t_pz", "t_p",
                  "b_px", "b_py", "b_pz", "b_pref", "b_m2p", "t_s"]
BOYS_EXTERNAL = [f"w{k}" for k in range(7)]


def build_setup(rtl):
    schedule = schedule_setup()
    ops = schedule.ops
    assignment = allocate(ops, "setup", schedule.length, SETUP_REGISTERS, holds=True,
                          port_limits=SETUP_PORTS)
    constants = constants_of(ops)
    encoder = Encoder(SETUP_REGISTERS, SETUP_EXTERNAL, constants, SETUP_INDEX_WIDTH)
    by_cycle = {op.issue: op for op in ops}
    reg_width = (SETUP_REGISTERS - 1).bit_length()
    fields = [("issue", 1), ("opcode", 3), ("negate", 3), ("source_a", SETUP_INDEX_WIDTH),
              ("source_b", SETUP_INDEX_WIDTH), ("source_c", SETUP_INDEX_WIDTH),
              ("dest_enable", 1), ("dest", reg_width), ("stage_enable", 1), ("stage_word", 3),
              ("wait_row", 1)]
    words = []
    previous_row = None
    for cycle in range(schedule.length):
        op = by_cycle.get(cycle)
        if op is None:
            words.append([0] * len(fields))
            continue
        keep = op.result in assignment
        wait = 0
        if op.stage is not None:
            wait = int(op.stage // 8 != previous_row)
            previous_row = op.stage // 8
        words.append([1, OPCODES[op.opcode], op.negate[0] * 4 + op.negate[1] * 2 + op.negate[2],
                      encoder.operand(op.a, assignment), encoder.operand(op.b, assignment),
                      encoder.operand(op.c, assignment), int(keep),
                      assignment[op.result] if keep else 0, int(op.stage is not None),
                      op.stage % 8 if op.stage is not None else 0, wait])
    emit_rom(os.path.join(rtl, "oei_setup_rom.sv"), "oei_setup_rom", "Pair setup program ROM",
             fields, words, constants, ADDRESS_WIDTH, SETUP_CONSTANTS,
             encoder.masks(words, fields))
    return schedule, assignment


def build_charge(rtl):
    schedule, _ = schedule_charge()
    ops = schedule.ops
    front = [op for op in ops if op.engine == "front"]
    boys = [op for op in ops if op.engine == "boys"]
    front_assignment = allocate(ops, "front", schedule.length, FRONT_REGISTERS,
                                port_limits=FRONT_PORTS)
    boys_assignment = allocate(ops, "boys", schedule.length, BOYS_REGISTERS,
                               port_limits=BOYS_PORTS, rename=boys_twin)
    lead = [op for op in boys if op.unit == 0]
    front_constants = constants_of(front)
    boys_constants = constants_of(lead)
    front_encoder = Encoder(FRONT_REGISTERS, FRONT_EXTERNAL, front_constants, FRONT_INDEX_WIDTH)
    boys_encoder = Encoder(BOYS_REGISTERS, BOYS_EXTERNAL, boys_constants, BOYS_INDEX_WIDTH)
    front_width = (FRONT_REGISTERS - 1).bit_length()
    boys_width = (BOYS_REGISTERS - 1).bit_length()
    boys_readers = {name for op in boys for name in op.operands()}
    front_readers = {name for op in front for name in op.operands()}

    charge_reads = row_reads(front, CHARGE_LEAD, lambda op: (op.group, op.slot))
    # Each Boys engine has its own row register. Engine 1's reads follow engine 0's by
    # BOYS_SKEW cycles on the next slot, and the two never share a cycle of the memories.
    table_reads = row_reads(lead, TABLE_LEAD, lambda op: op.slot)
    twin_reads = row_reads([op for op in boys if op.unit == 1], TABLE_LEAD, lambda op: op.slot)
    assert twin_reads == {c + BOYS_SKEW: s + 1 for c, s in table_reads.items()}
    assert not set(table_reads) & set(twin_reads), "two table reads in one cycle"

    front_fields = [("issue", 1), ("negate", 3), ("source_a", FRONT_INDEX_WIDTH),
                    ("source_b", FRONT_INDEX_WIDTH), ("source_c", FRONT_INDEX_WIDTH),
                    ("dest_enable", 1), ("dest", front_width), ("link_enable", 1),
                    ("link_dest", boys_width), ("packet_enable", 1), ("packet_word", 2),
                    ("slot", 3), ("charge_read", 1), ("charge_group", 1), ("charge_slot", 3)]
    boys_fields = [("issue", 1), ("opcode", 3), ("negate", 3), ("source_a", BOYS_INDEX_WIDTH),
                   ("source_b", BOYS_INDEX_WIDTH), ("source_c", BOYS_INDEX_WIDTH),
                   ("dest_enable", 1), ("dest", boys_width), ("predicate", 2), ("slot", 3),
                   ("packet_enable", 1), ("packet_word", 3), ("scale", 3), ("table_read", 1),
                   ("table_slot", 3)]
    front_by_cycle = {op.issue: op for op in front}
    boys_by_cycle = {op.issue: op for op in lead}
    front_words = []
    boys_words = []
    for cycle in range(schedule.length):
        op = front_by_cycle.get(cycle)
        word = [0] * len(front_fields)
        if op is not None:
            keep = op.result in front_readers
            link = op.result in boys_readers
            word = [1, op.negate[0] * 4 + op.negate[1] * 2 + op.negate[2],
                    front_encoder.operand(op.a, front_assignment),
                    front_encoder.operand(op.b, front_assignment),
                    front_encoder.operand(op.c, front_assignment),
                    int(keep), front_assignment[op.result] if keep else 0,
                    int(link), boys_assignment[op.result] if link else 0,
                    int(op.packet is not None), op.packet or 0, op.slot, 0, 0, 0]
        if cycle in charge_reads:
            group, slot = charge_reads[cycle]
            word[-3:] = [1, int(group == "B"), slot]
        front_words.append(word)

        op = boys_by_cycle.get(cycle)
        word = [0] * len(boys_fields)
        if op is not None:
            keep = op.result in boys_readers
            word = [1, OPCODES[op.opcode], op.negate[0] * 4 + op.negate[1] * 2 + op.negate[2],
                    boys_encoder.operand(op.a, boys_assignment),
                    boys_encoder.operand(op.b, boys_assignment),
                    boys_encoder.operand(op.c, boys_assignment),
                    int(keep), boys_assignment[op.result] if keep else 0, op.predicate, op.slot,
                    int(op.packet is not None), op.packet or 0, SCALE_CODES[op.scale], 0, 0]
        if cycle in table_reads:
            word[-2:] = [1, table_reads[cycle]]
        boys_words.append(word)
    emit_rom(os.path.join(rtl, "oei_front_rom.sv"), "oei_front_rom",
             "Charge front end program ROM", front_fields, front_words, front_constants,
             ADDRESS_WIDTH, FRONT_CONSTANTS, front_encoder.masks(front_words, front_fields))
    emit_rom(os.path.join(rtl, "oei_boys_rom.sv"), "oei_boys_rom", "Boys unit program ROM",
             boys_fields, boys_words, boys_constants, ADDRESS_WIDTH, BOYS_CONSTANTS,
             boys_encoder.masks(boys_words, boys_fields))
    return schedule, front_assignment, boys_assignment, charge_reads, table_reads


def emit_seed_rom(rtl):
    lines = ["// Reciprocal and reciprocal square root seed points, generated by "
             "model/scalar_programs.py (do not edit).",
             "module oei_seed_rom (",
             "  input  logic       reciprocal,",
             "  input  logic [6:0] index,",
             "  output logic [24:0] base,",
             "  output logic [17:0] slope",
             ");",
             "",
             "  // TABLE",
             "  always_comb begin",
             "    if (reciprocal) begin",
             "      case (index[5:0])"]
    for i, (base, slope) in enumerate(recip_table()):
        lines.append(f"        6'd{i}: begin base = 25'h{base:x}; slope = 18'h{slope:x}; end")
    lines += ["        default: begin base = 25'h0; slope = 18'h0; end",
              "      endcase",
              "    end",
              "    else begin",
              "      case (index)"]
    for i, (base, slope) in enumerate(rsqrt_table()):
        lines.append(f"        7'd{i}: begin base = 25'h{base:x}; slope = 18'h{slope:x}; end")
    lines += ["        default: begin base = 25'h0; slope = 18'h0; end",
              "      endcase",
              "    end",
              "  end",
              "",
              "endmodule"]
    with open(os.path.join(rtl, "oei_seed_rom.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report(setup, charge):
    schedule, assignment = setup
    ops = schedule.ops
    print(f"pair setup: {len(ops)} ops, {schedule.length} cycles, "
          f"{len(set(assignment.values()))} registers")
    schedule, front_assignment, boys_assignment, charge_reads, table_reads = charge
    front = [op for op in schedule.ops if op.engine == "front"]
    boys = [op for op in schedule.ops if op.engine == "boys"]
    print(f"charge run: {schedule.length} cycles for {BODY_CHARGES} charges")
    print(f"  front end: {len(front)} ops ({len(front) / BODY_CHARGES:.1f} per charge), "
          f"{len(set(front_assignment.values()))} registers, {len(charge_reads)} charge reads")
    print(f"  Boys unit: {len(boys)} ops ({len(boys) / BODY_CHARGES:.1f} per charge) on "
          f"{BOYS_ENGINES} engines, {len(set(boys_assignment.values()))} registers each, "
          f"{BOYS_ENGINES * len(table_reads)} table reads")


def main():
    rtl = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl")
    setup = build_setup(rtl)
    charge = build_charge(rtl)
    emit_seed_rom(rtl)
    report(setup, charge)


if __name__ == "__main__":
    main()
