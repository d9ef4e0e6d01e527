import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fp32  # noqa: E402
import scalar_programs as programs  # noqa: E402

SIGN = fp32.SIGN_BIT
FRACTION = fp32.FRAC_MASK
HIDDEN = fp32.HIDDEN


def _fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & FRACTION


def _is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & FRACTION != 0


# =============================================================================================
# SPECIAL OPERATIONS
# =============================================================================================

def point(x):
    """Nearest table point k = floor(8x + 1/2) and d = k/8 - x, exact.

    Returns (d, k, past) where past is set from x = 31.9375 on (k >= 256) and for NaN. Past the
    table k is the even scale exponent a with 2x / 2^a in [4, 16), and the value is 2x / 2^a.
    For +inf a is 254 and the value 8, so every order of the charge flushes to zero. NaN gives
    the canonical NaN with a = 0. Below 1/16 and for negative x, k is 0 and d is -x.
    """
    sign, exponent, fraction = _fields(x)
    if exponent == 0xFF:
        if fraction:
            return fp32.QNAN, 0, 1
        if not sign:
            return fp32.from_float(8.0), 254, 1
        return fp32.INF, 0, 0
    if exponent == 0:
        return fp32.ZERO, 0, 0
    if sign or exponent < 123:
        return x ^ SIGN, 0, 0
    if exponent >= 132:
        return _far_point(exponent, fraction)
    fixed = (fraction | HIDDEN) << (exponent - 123)      # x in units of 2^-27
    k = (fixed + (1 << 23)) >> 24
    if k >= 256:
        return _far_point(exponent, fraction)
    difference = (k << 24) - fixed
    if difference == 0:
        return fp32.ZERO, k, 0
    return fp32._round(1 if difference < 0 else 0, abs(difference), -27), k, 0


def _far_point(exponent, fraction):
    """2x / 2^a in [4, 16) and the even scale exponent a of x = 1.f 2^(exponent - 127)."""
    a = (exponent - 128) & ~1
    return ((129 + (exponent & 1)) << 23) | fraction, a, 1


def floor(x):
    """Largest integral value not above x."""
    sign, exponent, fraction = _fields(x)
    if exponent == 0xFF:
        return fp32.QNAN if fraction else x
    if exponent == 0:
        return sign << 31
    if exponent >= 150:
        return x
    if exponent < 127:
        return 0xBF800000 if sign else fp32.ZERO
    shift = 150 - exponent
    mantissa = fraction | HIDDEN
    kept = (mantissa >> shift) << shift
    if sign and kept != mantissa:
        kept += 1 << shift
        if kept == 1 << 24:
            return (sign << 31) | ((exponent + 1) << 23)
    return (sign << 31) | (exponent << 23) | (kept & FRACTION)


def ldexp(a, b):
    """a times 2^n, n = b truncated to an integer and saturated at 511 in magnitude."""
    if _is_nan(a) or _is_nan(b):
        return fp32.QNAN
    b_sign, b_exponent, b_fraction = _fields(b)
    if b_exponent < 127:
        n = 0
    elif b_exponent >= 127 + 9:
        n = 511
    else:
        n = min(511, (b_fraction | HIDDEN) >> (150 - b_exponent))
    return scale(a, -n if b_sign else n)


def scale(a, n):
    """a times 2^n for an integer n, zero below 2^-126 and infinity on overflow."""
    if _is_nan(a):
        return fp32.QNAN
    sign, exponent, fraction = _fields(a)
    if exponent == 0xFF:
        return a
    if exponent == 0:
        return sign << 31
    scaled = exponent + n
    if scaled >= 255:
        return (sign << 31) | fp32.INF
    if scaled <= 0:
        return sign << 31
    return (sign << 31) | (scaled << 23) | fraction


def _interpolate(table, index, fraction):
    base, slope = table[index]
    return base - ((slope * ((fraction >> 5) & 0xFFF)) >> 12)


def rsqrt_seed(x):
    """Approximation of 1/sqrt(x), relative error below 3e-5."""
    sign, exponent, fraction = _fields(x)
    if _is_nan(x):
        return fp32.QNAN
    if exponent == 0:
        return (sign << 31) | fp32.INF
    if sign:
        return fp32.QNAN
    if exponent == 0xFF:
        return fp32.ZERO
    unbiased = exponent - 127
    parity = unbiased & 1
    value = _interpolate(programs.rsqrt_table(), parity * 64 + (fraction >> 17), fraction)
    scale = -((unbiased - parity) // 2)
    if value >= 1 << 24:
        return (scale + 127) << 23
    return ((scale + 126) << 23) | (value & FRACTION)


def recip_seed(x):
    """Approximation of 1/x, relative error below 7e-5."""
    sign, exponent, fraction = _fields(x)
    if _is_nan(x):
        return fp32.QNAN
    if exponent == 0:
        return (sign << 31) | fp32.INF
    if exponent == 0xFF:
        return sign << 31
    value = _interpolate(programs.recip_table(), fraction >> 17, fraction)
    if value >= 1 << 24:
        biased, kept = 254 - exponent, 0
    else:
        biased, kept = 253 - exponent, value & FRACTION
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | kept


def operate(opcode, a, b, c):
    """Result and side value (k, past) of one op after operand sign flips."""
    if opcode == "fma":
        return fp32.fma(a, b, c), None
    if opcode == "point":
        d, k, past = point(a)
        return d, (k, past)
    if opcode == "floor":
        return floor(a), None
    if opcode == "ldexp":
        return ldexp(a, b), None
    if opcode == "rsqrt_seed":
        return rsqrt_seed(a), None
    if opcode == "recip_seed":
        return recip_seed(a), None
    raise ValueError(opcode)


# =============================================================================================
# PROGRAM EVALUATION
# =============================================================================================

def evaluate(ops, external, table=None, trace=None, initial=None):
    """Runs ops in list order. external maps names to patterns; table gives Boys rows."""
    values = dict(initial or {})
    past = 0
    point_k = 0
    outputs = {}

    def fetch(x):
        if isinstance(x, str):
            return values[x]
        if x[0] == "k":
            return x[1]
        if x[0] == "e" and x[1].startswith("w") and x[1][1:].isdigit() and table is not None:
            return 0 if past else table[point_k][int(x[1][1:])]
        return external[x[1]]

    for op in ops:
        a, b, c = fetch(op.a), fetch(op.b), fetch(op.c)
        a ^= op.negate[0] << 31
        b ^= op.negate[1] << 31
        c ^= op.negate[2] << 31
        result, side = operate(op.opcode, a, b, c)
        if side is not None:
            point_k, past = side
        if op.scale and past:
            result = scale(result, int(op.scale * point_k))
        enabled = (op.predicate == programs.ALWAYS
                   or (op.predicate == programs.IF_BIG and past)
                   or (op.predicate == programs.IF_TABLE and not past))
        if enabled and op.result is not None:
            values[op.result] = result
        if op.packet is not None:
            outputs[("packet", op.packet)] = result
        if op.stage is not None:
            outputs[("stage", op.stage)] = result
        if trace is not None:
            trace.append((op, result, enabled))
    return values, outputs


def pair_setup(descriptor):
    """Slot words 0..95 from {A.x, A.y, A.z, alpha, B.x, B.y, B.z, beta}."""
    external = dict(zip(programs.SETUP_EXTERNAL, descriptor))
    _, outputs = evaluate(programs.pair_setup_program(), external)
    return [outputs[("stage", w)] for w in range(96)]


def _times_power(word, shift):
    """word * 2^-shift by its exponent field: zero and subnormal (read as zero), infinity and NaN
    kept, a result below 2^-126 flushed to zero of the same sign."""
    exponent = (word >> 23) & fp32.EXP_MASK
    if shift == 0 or exponent in (0, fp32.EXP_MASK):
        return word
    if exponent <= shift:
        return word & fp32.SIGN_BIT
    return (word & ~(fp32.EXP_MASK << 23)) | ((exponent - shift) << 23)


def front_scale(constants):
    """The group-ahead words {t_px, t_py, t_pz, t_p, t_s} that the front end forms from a job.

    For p below 1 (biased exponent e from 1 to 126) the scale is s = 2^-m with
    m = (128 - e) >> 1, that is s = 2^k with k = floor(log2(p) / 2); P is taken times s and p
    times 2^2m, which puts p in [1, 4). Otherwise m = 0 and the words are P, p and 1.
    """
    px, py, pz, p = constants[:4]
    exponent = (p >> 23) & fp32.EXP_MASK
    m = (128 - exponent) >> 1 if 1 <= exponent <= 126 else 0
    t_s = (127 - m) << 23
    t_p = (p & ~(fp32.EXP_MASK << 23)) | ((exponent + 2 * m) << 23) if m else p
    return [_times_power(px, m), _times_power(py, m), _times_power(pz, m), t_p, t_s]


def charge_packet(constants, charge, table, trace=None):
    """Packet words {X_PC, Y_PC, Z_PC, R0..R4} of one charge.

    constants = {P.x, P.y, P.z, p, pref, m2p}, charge = {x, y, z, q}, table[k][w] = word w of
    point k.
    """
    px, py, pz, p, pref, m2p = constants
    x, y, z, q = charge
    t_px, t_py, t_pz, t_p, t_s = front_scale(constants)
    external = {"x": x, "y": y, "z": z, "q": q, "t_px": t_px, "t_py": t_py, "t_pz": t_pz,
                "t_p": t_p, "t_s": t_s, "b_px": px, "b_py": py, "b_pz": pz, "b_pref": pref,
                "b_m2p": m2p}
    ops = (programs.front_run_program() + programs.front_ahead_program(0)
           + programs.front_current_program(0) + programs.boys_program(0))
    _, outputs = evaluate(ops, external, table, trace)
    return [outputs[("packet", w)] for w in range(8)]


def boys_argument(constants, charge):
    """Boys argument T = p |P - C|^2 of one charge, as the front end forms it."""
    x, y, z, _ = charge
    t_px, t_py, t_pz, t_p, t_s = front_scale(constants)
    external = {"x": x, "y": y, "z": z, "t_px": t_px, "t_py": t_py, "t_pz": t_pz, "t_p": t_p,
                "t_s": t_s}
    values, _ = evaluate(programs.front_ahead_program(0), external)
    return values["T0"]


def boys_values(t, table):
    """Scaled values V_n = D_n F_n (n = 0..4) and exp(-T) as the Boys program forms them."""
    weights = {f"w{n}_0": fp32.ONE for n in range(5)}
    values, _ = evaluate(programs.boys_program(0), {}, table, initial=dict(weights, T0=t))
    return [values[f"V{n}_0"] for n in range(5)], values["E_0"]
