#!/usr/bin/env python3
import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import fp32  # noqa: E402
import scalar  # noqa: E402
import scalar_programs as programs  # noqa: E402

BUILD = os.environ.get("SCALAR_BUILD", os.path.join(ROOT, "build", "scalar"))
CASES = os.path.join(ROOT, "tests", "cases", "scalar")
HERE = os.path.dirname(os.path.abspath(__file__))

RTL = ["oei_pkg.sv", "oei_fma.sv", "oei_seed_rom.sv", "oei_fp_misc.sv", "oei_fp_engine.sv",
       "oei_setup_rom.sv", "oei_front_rom.sv", "oei_boys_rom.sv", "oei_pair_setup.sv",
       "oei_charge_front.sv", "oei_boys.sv", "oei_clock_gate.sv", "oei_sram_256x128.sv"]
MODELS = ["fakeram_256x128.sv", "ICGx1_ASAP7_75t_R.sv"]


# =============================================================================================
# BUILD AND RUN
# =============================================================================================

def build(top, folder=None, replace=None):
    directory = os.path.join(BUILD, folder or top)
    os.makedirs(directory, exist_ok=True)
    replace = replace or {}
    sources = [replace.get(name, os.path.join(ROOT, "rtl", name)) for name in RTL]
    sources += [os.path.join(ROOT, "tb", "models", name) for name in MODELS]
    sources.append(os.path.join(HERE, top + ".sv"))
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--assert", "--x-assign", "unique",
               "--x-initial", "unique", "-Mdir", os.path.join(directory, "obj")] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(directory, "obj", "V" + top)


def run(binary, directory, arguments):
    os.makedirs(directory, exist_ok=True)
    result = subprocess.run([binary] + arguments + ["+verilator+rand+reset+2",
                                                    "+verilator+seed+7"],
                            cwd=directory, capture_output=True, text=True)
    if result.returncode != 0 or "%Error" in result.stdout + result.stderr:
        raise RuntimeError(f"simulation failed in {directory}:\n{result.stdout}{result.stderr}")


def hex_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# =============================================================================================
# BOYS TABLE
# =============================================================================================

def boys_table():
    """Table words F_{4+j}(k/8)/j! and exp(-k/8) in double precision, rounded to FP32."""
    cache = os.path.join(BUILD, "table.hex")
    if os.path.exists(cache):
        with open(cache) as handle:
            words = [int(line, 16) for line in handle]
        return [words[8 * k:8 * k + 8] for k in range(256)]
    import mpmath
    mpmath.mp.dps = 30
    table = []
    for k in range(256):
        t = mpmath.mpf(k) / 8
        row = []
        for j in range(6):
            n = 4 + j
            value = mpmath.mpf(1) / (2 * n + 1) if k == 0 else \
                mpmath.gammainc(n + 0.5, 0, t) / (2 * t ** (n + 0.5))
            row.append(fp32.from_float(float(value / mpmath.factorial(j))))
        row.append(fp32.from_float(float(mpmath.exp(-t))))
        row.append(0)
        table.append(row)
    os.makedirs(BUILD, exist_ok=True)
    hex_lines(cache, [w for row in table for w in row], 8)
    return table


def read_cases(name):
    values = []
    with open(os.path.join(CASES, name)) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                values.append(line.split()[0])
    return values


# =============================================================================================
# SPECIAL OPERATIONS
# =============================================================================================

def misc_vectors(rng):
    specials = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
                0x7FC00000, 0x7F800001, 0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3D800000,
                0x3D7FFFFF, 0x41FF7FFF, 0x41FF8000, 0x41FFFFFF, 0x42000000, 0x4B000000,
                0x4AFFFFFF, 0xCAFFFFFF, 0x00800000, 0x7F7FFFFF, 0x3EFFFFFF, 0xBF000001,
                0x43FF0000, 0x44000000, 0xC3800000, 0x3DFFFFFF, 0x3E000001]
    vectors = []
    for opcode in (1, 2, 3, 4, 5):
        for a in specials:
            for b in (0x00000000, 0x3F800000, 0xC2FE0000, 0x42FE0000, 0x7F800000, 0xFF800000,
                      0x7FC00000, 0x44800000, 0xC4800000, 0x40A00000):
                vectors.append((opcode, a, b))
    for _ in range(20000):
        opcode = rng.choice((1, 2, 3, 4, 5))
        if rng.random() < 0.5:
            a = fp32.from_float(rng.uniform(-40, 40) * 2.0 ** rng.randint(-20, 4))
        else:
            a = rng.getrandbits(32)
        b = fp32.from_float(float(rng.randint(-300, 300))) if rng.random() < 0.7 \
            else rng.getrandbits(32)
        vectors.append((opcode, a, b))
    return vectors


def misc_expected(opcode, a, b):
    name = {1: "point", 2: "floor", 3: "ldexp", 4: "rsqrt_seed", 5: "recip_seed"}[opcode]
    result, side = scalar.operate(name, a, b, 0)
    aux = 0
    if side is not None:
        aux = (side[1] << 8) | side[0]
    return result, aux


def test_misc(binary, corrupt):
    rng = random.Random(11)
    vectors = misc_vectors(rng)
    sent = list(vectors)
    if corrupt:
        opcode, a, b = sent[100]
        sent[100] = (opcode, a ^ 0x00400000, b)
    directory = os.path.join(BUILD, "misc_bad" if corrupt else "misc")
    os.makedirs(directory, exist_ok=True)
    hex_lines(os.path.join(directory, "misc_in.hex"),
              [(op << 64) | (a << 32) | b for op, a, b in sent], 17)
    run(binary, directory, [f"+count={len(sent)}"])
    with open(os.path.join(directory, "misc_out.hex")) as handle:
        lines = handle.read().split("\n")
    errors = 0
    for k, (opcode, a, b) in enumerate(vectors):
        result, aux = misc_expected(opcode, a, b)
        got_result, got_aux = (int(x, 16) for x in lines[k].split())
        if opcode != 1:
            got_aux = 0
        if (got_result, got_aux) != (result, aux):
            if errors < 5 and not corrupt:
                print(f"  misc op {opcode} a={a:08x} b={b:08x}: got {got_result:08x}/{got_aux:03x}"
                      f" expected {result:08x}/{aux:03x}")
            errors += 1
    return len(vectors), errors


# =============================================================================================
# ENGINE PIPELINE
# =============================================================================================

def mutated_engine():
    """Copy of oei_fp_engine.sv whose active term for stage 5 reads stage 1 (index bit 2
    inverted), so active drops in a cycle where only the last stage holds an operation."""
    with open(os.path.join(ROOT, "rtl", "oei_fp_engine.sv")) as handle:
        text = handle.read()
    term = "active = active | stage_valid[i];"
    if text.count(term) != 1:
        raise RuntimeError(f"oei_fp_engine.sv: '{term}' is not there exactly once")
    text = text.replace(term, "active = active | stage_valid[i ^ ((i == 5) ? 4 : 0)];")
    directory = os.path.join(BUILD, "engine_mutant")
    os.makedirs(directory, exist_ok=True)
    path = os.path.join(directory, "oei_fp_engine.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def mutated_boys():
    """Copy of oei_boys.sv whose engine 0 row register also loads on engine 1's reads."""
    with open(os.path.join(ROOT, "rtl", "oei_boys.sv")) as handle:
        text = handle.read()
    term = "if (row_load[1] & !row_engine[1]) begin"
    if text.count(term) != 1:
        raise RuntimeError(f"oei_boys.sv: '{term}' is not there exactly once")
    text = text.replace(term, "if (row_load[1]) begin")
    directory = os.path.join(BUILD, "boys_mutant")
    os.makedirs(directory, exist_ok=True)
    path = os.path.join(directory, "oei_boys.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def test_engine(binary, name):
    directory = os.path.join(BUILD, name)
    run(binary, directory, [])
    with open(os.path.join(directory, "engine_out.txt")) as handle:
        fields = handle.read().split()
    summary = dict(zip(fields[0::2], (int(value) for value in fields[1::2])))
    return summary


# =============================================================================================
# PAIR SETUP
# =============================================================================================

def pair_descriptors(rng):
    pairs = []
    for text in read_cases("pair_exponents.txt"):
        distance = math.sqrt(float(text))
        pairs.append([0, 0, 0, fp32.from_float(2.0), fp32.from_float(distance), 0, 0,
                      fp32.from_float(2.0)])
    pairs.append([fp32.from_float(1.5)] * 3 + [fp32.from_float(0.8)]
                 + [fp32.from_float(1.5)] * 3 + [fp32.from_float(0.3)])

    # very unequal exponents, where P sits next to one centre
    for small, large in ((0.074, 42.0), (42.0, 0.074), (0.05, 148.0)):
        for centre in ((0.3, -1.7, 2.9), (-4.1, 0.6, -0.2)):
            a = [fp32.from_float(c) for c in centre]
            b = [fp32.from_float(c + shift) for c, shift in zip(centre, (1.4, -0.9, 0.35))]
            pairs.append(a + [fp32.from_float(small)] + b + [fp32.from_float(large)])
    while len(pairs) < 256:
        centre = [fp32.from_float(rng.uniform(-6, 6)) for _ in range(6)]
        alpha = fp32.from_float(math.exp(rng.uniform(-3, 5)))
        beta = fp32.from_float(math.exp(rng.uniform(-3, 5)))
        pairs.append(centre[:3] + [alpha] + centre[3:] + [beta])
    return pairs


def test_pair_setup(binary, corrupt, job_count=24, stall=40):
    rng = random.Random(5)
    pairs = pair_descriptors(rng)
    jobs = [(k if k < 8 else rng.randrange(256), rng.randrange(5)) for k in range(job_count)]
    sent = [list(p) for p in pairs]
    if corrupt:
        sent[jobs[3][0]][3] ^= 0x00400000
    directory = os.path.join(BUILD, "setup_bad" if corrupt else "setup")
    os.makedirs(directory, exist_ok=True)
    hex_lines(os.path.join(directory, "pairs.hex"),
              [sum(w << (32 * i) for i, w in enumerate(p)) for p in sent], 64)
    hex_lines(os.path.join(directory, "jobs.hex"), [(s << 8) | k for k, s in jobs], 3)
    run(binary, directory, [f"+jobs={job_count}", f"+stall={stall}"])
    with open(os.path.join(directory, "rows_out.txt")) as handle:
        lines = handle.read().split("\n")
    errors = 0
    position = 0
    for pair, slot in jobs:
        words = scalar.pair_setup(pairs[pair])
        for row in range(12):
            expected = sum(w << (32 * i) for i, w in enumerate(words[8 * row:8 * row + 8]))
            got_row, got_data = lines[position].split()
            position += 1
            if int(got_row) != 12 * slot + row or int(got_data, 16) != expected:
                errors += 1
        if lines[position] != f"done {slot}":
            errors += 1
        position += 1
    cycles = int(lines[position].split()[1])
    return job_count, errors, cycles


# =============================================================================================
# CHARGE FRONT END AND BOYS UNIT
# =============================================================================================

def charge_jobs(rng, random_jobs):
    """Jobs (half, count, constants) and the charge memory."""
    memory = []
    for _ in range(256):
        coordinates = [fp32.from_float(rng.uniform(-5, 5)) for _ in range(3)]
        memory.append(coordinates + [fp32.from_float(rng.uniform(-8, 8))])
    jobs = []
    # Boys arguments at the table edge: P = 0, C = (1, 0, 0), T = p exactly. Job n reads rows
    # 0..n of half 0, and its last charge is the directed one.
    for number, text in enumerate(read_cases("boys_arguments.txt")):
        t = int(text, 16)
        row = number
        if t == 0:
            memory[row] = [0, 0, 0, fp32.from_float(0.75)]
            p = fp32.ONE
        else:
            memory[row] = [fp32.ONE, 0, 0, fp32.from_float(0.75)]
            p = t
        jobs.append((0, row + 1, [0, 0, 0, p, fp32.from_float(1.5), fp32.mul(p, 0xC0000000)],
                     row))
    # Far charges: T = x^2 from 2^125 to the largest finite value, then 2T and T overflowing
    first = len(jobs)
    far = [2.0 ** 125, 4.3e37, 2.0 ** 127, 3.3e38, 3.4e38, 1e39, 1e45]
    for number, t in enumerate(far):
        memory[first + number] = [fp32.from_float(math.sqrt(t)), 0, 0, fp32.from_float(0.75)]
    jobs.append((0, first + len(far), [0, 0, 0, fp32.ONE, fp32.from_float(1.5),
                                       fp32.from_float(-2.0)], 0))
    counts = [128, 6, 7, 12, 13, 1, 127, 64]
    for number in range(random_jobs):
        count = counts[number] if number < len(counts) else rng.randint(1, 128)
        half = rng.randrange(2)
        p = fp32.from_float(math.exp(rng.uniform(-2, 3.5)))
        constants = [fp32.from_float(rng.uniform(-3, 3)) for _ in range(3)]
        constants += [p, fp32.from_float(rng.uniform(0.01, 50)), fp32.mul(p, 0xC0000000)]
        jobs.append((half, count, constants, 0))
    return jobs, memory


def unscaled_square(constants, charge):
    """|P - C|^2 formed in FP32 from P - C without the scale, which overflows with the sum."""
    square = fp32.ZERO
    for centre, coordinate in zip(constants[:3], charge[:3]):
        difference = fp32.fma(coordinate ^ fp32.SIGN_BIT, fp32.ONE, centre)
        square = fp32.fma(difference, difference, square)
    return square


def charge_kinds(job, memory):
    """Charges of a job with |P - C|^2 past the FP32 range and T finite, and with T overflowing."""
    half, count, constants, _ = job
    far = 0
    overflow = 0
    for charge in memory[128 * half:128 * half + count]:
        t = scalar.boys_argument(constants, charge)
        if t & 0x7FFFFFFF >= fp32.INF:
            overflow += 1
        elif unscaled_square(constants, charge) & 0x7FFFFFFF >= fp32.INF:
            far += 1
    return far, overflow


def scaled_charge_jobs(rng):
    """Jobs with p below 1 and P off the origin, against charges at ordinary distances, charges
    with |P - C|^2 past the FP32 range while T is finite, and charges whose T overflows."""
    largest = fp32.to_float(0x7F7FFFFF)
    exponents = [fp32.from_float(p) for p in (0.01, 0.1, 1e-3, 0.3)]
    exponents += [0x3F000000, 0x35800000, 0x3F7FFFFF, 0x3EFFFFFF, 0x00800000, 0x00FFFFFF,
                  0x01000000]

    def weight():
        return fp32.from_float(rng.uniform(-8, 8))

    def charge_at(square, axis):
        if axis is None:
            direction = [rng.gauss(0, 1) for _ in range(3)]
        else:
            direction = [0.0, 0.0, 0.0]
            direction[axis] = rng.choice((-1.0, 1.0))
        length = math.sqrt(sum(c * c for c in direction))
        coordinates = [fp32.from_float(math.sqrt(square) * c / length) for c in direction]
        return coordinates + [weight()]

    # CHARGE MEMORY
    memory = []
    counts = []
    for ordinary in (12, 9):
        rows = [[fp32.ZERO, fp32.ZERO, fp32.NEG_ZERO, weight()],
                [fp32.from_float(1e-20), fp32.from_float(-3e-21), fp32.ZERO, weight()]]
        while len(rows) < ordinary:
            rows.append([fp32.from_float(rng.uniform(-5, 5)) for _ in range(3)] + [weight()])

        # A distance of 2^64 gives |P - C|^2 = 2^128, just past the FP32 range, and T = p 2^128
        # finite for every p below 1 (FP32 maximum at 0x3F7FFFFF). One unit more overflows T
        # there.
        edge = 0x5F800000
        rows += [[edge, fp32.ZERO, fp32.ZERO, weight()],
                 [fp32.ZERO, edge ^ fp32.SIGN_BIT, fp32.ZERO, weight()],
                 [fp32.ZERO, fp32.ZERO, edge, weight()],
                 [edge + 1, fp32.ZERO, fp32.ZERO, weight()]]

        # T at fixed fractions of the FP32 range for each p
        for p in exponents:
            for number, fraction in enumerate((0.3, 0.97, 1.6)):
                square = fraction * largest / fp32.to_float(p)
                rows.append(charge_at(square, number if rng.random() < 0.5 else None))

        # |P - C|^2 from 1e30 to 1e46
        for power in range(30, 47, 2):
            rows.append(charge_at(10.0 ** power, None))

        counts.append(len(rows))
        memory += rows + [[fp32.ZERO] * 4] * (128 - len(rows))

    # JOBS
    centres = {0x00800000: [fp32.from_float(1e-20), fp32.ZERO, fp32.NEG_ZERO]}
    work = [(p, centres.get(p)) for p in exponents]
    work.append((fp32.from_float(0.1), [fp32.from_float(c) for c in (1.2e19, -1.9e19, 5e18)]))
    for _ in range(3):
        work.append((fp32.from_float(2.0 ** rng.uniform(-125.9, -0.01)), None))
    jobs = []
    for number, (p, centre) in enumerate(work):
        if centre is None:
            centre = [fp32.from_float(rng.uniform(-3, 3)) for _ in range(3)]
        constants = centre + [p, fp32.from_float(rng.uniform(0.01, 50)), fp32.mul(p, 0xC0000000)]
        jobs.append((number % 2, counts[number % 2], constants, 0))

    for job in jobs:
        far, overflow = charge_kinds(job, memory)
        if far == 0 or overflow == 0:
            raise RuntimeError(f"job with p = {job[2][3]:08x} has {far} charges past the FP32 "
                               f"range with finite T and {overflow} with T overflowing")
    return jobs, memory


def expected_packets(jobs, memory, table):
    packets = []
    for half, count, constants, _ in jobs:
        groups = (count + 5) // 6
        for index in range(6 * groups):
            if index < count:
                charge = memory[128 * half + index]
            else:
                charge = [0, 0, 0, 0]
            packets.append(scalar.charge_packet(constants, charge, table))
    return packets


def test_charge(binary, corrupt, random_jobs=14, stall=30, name=None, work=None):
    rng = random.Random(3)
    table = boys_table()
    jobs, memory = work or charge_jobs(rng, random_jobs)
    directory = os.path.join(BUILD, name or ("charge_bad" if corrupt else "charge"))
    os.makedirs(directory, exist_ok=True)
    sent_memory = [list(c) for c in memory]
    if corrupt:
        sent_memory[3][3] ^= 0x00000100
    hex_lines(os.path.join(directory, "charges.hex"),
              [sum(w << (32 * i) for i, w in enumerate(c)) for c in sent_memory], 32)
    rows = []
    for k in range(256):
        rows.append(sum(w << (32 * i) for i, w in enumerate(table[k][:4])))
        rows.append(sum(w << (32 * i) for i, w in enumerate(table[k][4:])))
    hex_lines(os.path.join(directory, "table.hex"), rows, 32)
    hex_lines(os.path.join(directory, "jobs.hex"),
              [(half << 200) | (count << 192) | sum(w << (32 * i) for i, w in enumerate(c))
               for half, count, c, _ in jobs], 51)
    expected = expected_packets(jobs, memory, table)
    run(binary, directory, [f"+jobs={len(jobs)}", f"+stall={stall}",
                            f"+packets={len(expected)}"])
    with open(os.path.join(directory, "packets_out.txt")) as handle:
        lines = [line for line in handle.read().split("\n") if line]
    summary = lines[-1].split()
    lines = lines[:-1]
    errors = abs(len(lines) - len(expected))
    cycles = []
    for line, words in zip(lines, expected):
        cycle, data = line.split()
        cycles.append(int(cycle))
        if int(data, 16) != sum(w << (32 * i) for i, w in enumerate(words)):
            if errors < 3 and not corrupt:
                got = [(int(data, 16) >> (32 * i)) & 0xFFFFFFFF for i in range(8)]
                print("  packet mismatch\n   got      " + " ".join(f"{w:08x}" for w in got)
                      + "\n   expected " + " ".join(f"{w:08x}" for w in words))
            errors += 1
    table_errors = int(summary[summary.index("table_errors") + 1])
    table_errors += int(summary[summary.index("row_errors") + 1])
    table_reads = int(summary[summary.index("table_reads") + 1])
    return len(expected), errors, table_reads, table_errors, cycles


def throughput(binary):
    """Cycles per charge over five back-to-back 128-charge jobs with the lanes always ready."""
    rng = random.Random(9)
    table = boys_table()
    _, memory = charge_jobs(rng, 0)
    directory = os.path.join(BUILD, "throughput")
    os.makedirs(directory, exist_ok=True)
    jobs = []
    for number in range(5):
        p = fp32.from_float(math.exp(rng.uniform(-2, 3.5)))
        constants = [fp32.from_float(rng.uniform(-3, 3)) for _ in range(3)]
        constants += [p, fp32.from_float(1.0), fp32.mul(p, 0xC0000000)]
        jobs.append((number % 2, 128, constants, 0))
    hex_lines(os.path.join(directory, "charges.hex"),
              [sum(w << (32 * i) for i, w in enumerate(c)) for c in memory], 32)
    rows = []
    for k in range(256):
        rows.append(sum(w << (32 * i) for i, w in enumerate(table[k][:4])))
        rows.append(sum(w << (32 * i) for i, w in enumerate(table[k][4:])))
    hex_lines(os.path.join(directory, "table.hex"), rows, 32)
    hex_lines(os.path.join(directory, "jobs.hex"),
              [(half << 200) | (count << 192) | sum(w << (32 * i) for i, w in enumerate(c))
               for half, count, c, _ in jobs], 51)
    packets = 5 * 132
    run(binary, directory, ["+jobs=5", "+stall=0", f"+packets={packets}"])
    with open(os.path.join(directory, "packets_out.txt")) as handle:
        cycles = [int(line.split()[0]) for line in handle if not line.startswith("cycles")]
    return (cycles[-1] - cycles[0]) / (len(cycles) - 1), len(cycles)


# =============================================================================================
# MAIN
# =============================================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", choices=["misc", "engine", "setup", "charge"])
    arguments = parser.parse_args()
    failed = False

    def check(name, good_errors, bad_errors, detail):
        nonlocal failed
        ok = good_errors == 0 and bad_errors > 0
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}, mismatches {good_errors}, "
              f"mismatches with a changed input {bad_errors}")

    if arguments.only in (None, "misc"):
        binary = build("tb_fp_misc")
        count, errors = test_misc(binary, False)
        _, bad = test_misc(binary, True)
        check("oei_fp_misc", errors, bad, f"{count} vectors")
    if arguments.only in (None, "engine"):
        binary = build("tb_fp_engine")
        good = test_engine(binary, "engine")
        binary = build("tb_fp_engine", "tb_fp_engine_mutant",
                       {"oei_fp_engine.sv": mutated_engine()})
        bad = test_engine(binary, "engine_bad")
        check("oei_fp_engine", good["mismatches"], bad["mismatches"],
              f"{good['operations']} operations in {good['cycles']} cycles, "
              f"{good['tail']} cycles with only the last stage busy, {good['resets']} resets")
    if arguments.only in (None, "setup"):
        binary = build("tb_pair_setup")
        count, errors, cycles = test_pair_setup(binary, False)
        _, bad, _ = test_pair_setup(binary, True)
        check("oei_pair_setup", errors, bad, f"{count} pairs in {cycles} cycles")
    if arguments.only in (None, "charge"):
        binary = build("tb_charge")
        count, errors, reads, table_errors, _ = test_charge(binary, False)
        _, bad, _, _, _ = test_charge(binary, True, random_jobs=2)
        check("oei_charge_front and oei_boys", errors + table_errors, bad,
              f"{count} packets, {reads} table reads")

        jobs, memory = scaled_charge_jobs(random.Random(13))
        count, errors, _, table_errors, _ = test_charge(binary, False, name="charge_scaled",
                                                        work=(jobs, memory))
        _, bad, _, _, _ = test_charge(binary, True, name="charge_scaled_bad",
                                      work=(jobs[:2], memory))
        kinds = [charge_kinds(job, memory) for job in jobs]
        check("T scale for p below 1", errors + table_errors, bad,
              f"{len(jobs)} jobs, {count} packets, "
              f"{sum(far for far, _ in kinds)} with |P - C|^2 past the FP32 range and T finite, "
              f"{sum(overflow for _, overflow in kinds)} with T overflowing")

        binary_mutant = build("tb_charge", "tb_charge_mutant", {"oei_boys.sv": mutated_boys()})
        _, mutant_errors, _, mutant_table_errors, _ = test_charge(binary_mutant, False,
                                                                  name="charge_mutant")
        check("row registers", 0, mutant_errors + mutant_table_errors,
              "engine 0's row register loading on engine 1's reads")
        rate, packets = throughput(binary)
        print(f"INFO charge throughput: {rate:.2f} cycles per charge over {packets} packets")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
