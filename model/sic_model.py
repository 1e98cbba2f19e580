#!/usr/bin/env python3
import collections
import sys

# TERM TABLE
# (k, m, l): x(n-m) * |x(n-m-l)|**(k-1)
TERM_TABLE = [
    (1, 0, 0), (1, 1, 0), (3, 0, 0), (1, 2, 0), (3, 1, 0),
    (5, 0, 0), (3, 0, 1), (3, 1, -1), (1, 3, 0), (3, 2, 0),
    (5, 1, 0), (3, 0, 2), (5, 0, 1), (5, 1, -1), (3, 1, 1),
    (3, 2, -1), (3, 3, 0), (5, 2, 0), (3, 2, 1), (5, 0, 2),
]
TABLE_ROWS = len(TERM_TABLE)
HISTORY = 4

CAPTURE_SAMPLES = 256
GRAM_BITS = 48
SOLVER_BITS = 24
CANCEL_BITS = 40
RHO_FLOOR = 2 ** 20
DQ_SHIFT = 19

# Every sat() and clamp that limits a value is counted here by site.
clamps = collections.Counter()


# ROUNDING
def rhu(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def rhe(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def floor_shift(value, shift):
    return value >> shift


def sat(value, bits, site):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        clamps[site] += 1
        return high
    if value < low:
        clamps[site] += 1
        return low
    return value


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# WORDS
def unpack_sample(word):
    return wrap(word & 0xFFFF, 16), wrap(word >> 16, 16)


def pack_sample(sample):
    return to_unsigned(sample[1], 16) << 16 | to_unsigned(sample[0], 16)


def unpack_coefficient(word):
    return wrap(word & 0x3FFFF, 18), wrap(word >> 18, 18)


def pack_coefficient(coefficient):
    return to_unsigned(coefficient[1], 18) << 18 | to_unsigned(coefficient[0], 18)


# ENVELOPES AND TERMS
def envelopes(sample):
    i, q = sample
    e2 = rhu(i * i + q * q, 15)
    e4 = rhu(e2 * e2, 15)
    if e4 > 131071:
        clamps["e4"] += 1
        e4 = 131071
    return e2, e4


def sample_terms(history):
    """history[j] is x(n-j) for j = 0 to 3; returns all 20 table terms."""
    envelope = [envelopes(sample) for sample in history]
    terms = []
    for k, m, l in TERM_TABLE:
        i, q = history[m]
        if k == 1:
            terms.append((i, q))
            continue
        e = envelope[m + l][0 if k == 3 else 1]
        terms.append((rhu(i * e, 15), rhu(q * e, 15)))
    return terms


def stream_terms(samples):
    """Terms of each sample of a stream that starts after a core reset."""
    history = [(0, 0)] * HISTORY
    result = []
    for sample in samples:
        history = [sample] + history[:-1]
        result.append(sample_terms(history))
    return result


def mask_bits(mask, term_count):
    return [(mask >> t) & 1 for t in range(term_count)]


# CANCEL PATH
def cancel_sample(terms, coefficients, mask, term_count):
    enabled = mask_bits(mask, term_count)
    sum_i = 0
    sum_q = 0
    for t in range(term_count):
        if not enabled[t]:
            continue
        phi_i, phi_q = terms[t]
        c_i, c_q = coefficients[t]
        sum_i += c_i * phi_i - c_q * phi_q
        sum_q += c_i * phi_q + c_q * phi_i
    sum_i = wrap(sum_i, CANCEL_BITS)
    sum_q = wrap(sum_q, CANCEL_BITS)
    return (sat(rhe(sum_i, 15), 16, "cancel"),
            sat(rhe(sum_q, 15), 16, "cancel"))


def cancel_stream(terms_list, coefficients, mask, term_count):
    return [cancel_sample(terms, coefficients, mask, term_count)
            for terms in terms_list]


# REFIT SIZES
def fitted_terms(mask, term_count):
    return (mask & ((1 << term_count) - 1)).bit_length()


def largest_lag(k_terms):
    return max([max(m, m + l) for _, m, l in TERM_TABLE[:k_terms]], default=0)


# GRAM
def gram(tx_capture, residual_capture, k_terms, mask):
    """Exact R (upper triangle, dict keyed (a, b)) and p over samples L to 255."""
    lag = largest_lag(k_terms)
    enabled = mask_bits(mask, k_terms)
    terms_list = stream_terms(tx_capture)
    upper = {(a, b): [0, 0] for a in range(k_terms) for b in range(a, k_terms)}
    cross = [[0, 0] for _ in range(k_terms)]
    for n in range(lag, CAPTURE_SAMPLES):
        phi = [terms_list[n][t] if enabled[t] else (0, 0) for t in range(k_terms)]
        e_i, e_q = residual_capture[n]
        for a in range(k_terms):
            a_i, a_q = phi[a]
            for b in range(a, k_terms):
                b_i, b_q = phi[b]
                upper[a, b][0] += a_i * b_i + a_q * b_q
                upper[a, b][1] += a_i * b_q - a_q * b_i
            cross[a][0] += a_i * e_i + a_q * e_q
            cross[a][1] += a_i * e_q - a_q * e_i
    for value in [part for entry in list(upper.values()) + cross for part in entry]:
        if value != wrap(value, GRAM_BITS):
            raise ValueError("Gram sum exceeds 48 bits")
    return upper, cross


# BLOCK NORMALIZATION
def block_shift(upper, cross):
    magnitude = 0
    for value in [part for entry in list(upper.values()) + cross for part in entry]:
        magnitude |= value ^ (value >> (GRAM_BITS - 1))
    return max(0, magnitude.bit_length() - (SOLVER_BITS - 1))


def normalize(upper, cross, k_terms, shift):
    matrix = [[(0, 0)] * k_terms for _ in range(k_terms)]
    for (a, b), (re, im) in upper.items():
        entry = (floor_shift(re, shift), floor_shift(im, shift))
        matrix[a][b] = entry
        matrix[b][a] = (entry[0], -entry[1])
    vector = [(floor_shift(re, shift), floor_shift(im, shift)) for re, im in cross]
    return matrix, vector


# RECIPROCAL AND QUOTIENT
def norm(value):
    length = value.bit_length()
    return floor_shift(value, length - 23) if length >= 23 else value << (23 - length), length - 23


def recip(mantissa):
    index = (mantissa >> 16) & 63
    y = (1 << 29) // (129 + 2 * index)
    for _ in range(2):
        t = ((1 << 45) - mantissa * y) >> 22
        y = (y * t) >> 22
    return y


def quotient(numerator, denominator, scale):
    mantissa_u, exponent_u = norm(numerator)
    mantissa_v, exponent_v = norm(denominator)
    return (mantissa_u * recip(mantissa_v)) >> 22, exponent_u - exponent_v + scale


# CONJUGATE GRADIENT
def solve(matrix, vector, iterations):
    """Returns (x, iterations applied, breakdown)."""
    size = len(vector)
    r = list(vector)
    d = list(vector)
    x = [(0, 0)] * size
    rho = sum(i * i + q * q for i, q in r)
    applied = 0
    for _ in range(iterations):
        q = []
        for i in range(size):
            sum_i = 0
            sum_q = 0
            for j in range(size):
                a_i, a_q = matrix[i][j]
                d_i, d_q = d[j]
                sum_i += a_i * d_i - a_q * d_q
                sum_q += a_i * d_q + a_q * d_i
            q.append((sat(rhu(sum_i, 26), 24, "q"), sat(rhu(sum_q, 26), 24, "q")))
        dq = sum(d[i][0] * q[i][0] + d[i][1] * q[i][1] for i in range(size))
        if rho < RHO_FLOOR or dq <= (rho >> DQ_SHIFT):
            break

        # alpha
        mantissa_a, exponent_a = quotient(rho, dq, -3)
        r = [(sat(r[i][0] - rhu(mantissa_a * q[i][0], 19 - exponent_a), 24, "r"),
              sat(r[i][1] - rhu(mantissa_a * q[i][1], 19 - exponent_a), 24, "r"))
             for i in range(size)]
        rho_new = sum(i * i + q * q for i, q in r)

        # beta
        stopped = rho_new < RHO_FLOOR
        if stopped:
            mantissa_b, exponent_b = 0, 0
        else:
            mantissa_b, exponent_b = quotient(rho_new, rho, 0)

        x = [(sat(x[i][0] + rhu(mantissa_a * d[i][0], 25 - exponent_a), 24, "x"),
              sat(x[i][1] + rhu(mantissa_a * d[i][1], 25 - exponent_a), 24, "x"))
             for i in range(size)]
        d = [(sat(r[i][0] + rhu(mantissa_b * d[i][0], 22 - exponent_b), 24, "d"),
              sat(r[i][1] + rhu(mantissa_b * d[i][1], 22 - exponent_b), 24, "d"))
             for i in range(size)]
        rho = rho_new
        applied += 1
        if stopped:
            break
    return x, applied, applied < iterations


# COEFFICIENT UPDATE
def update(coefficients, x, k_terms, mask, term_count):
    enabled = mask_bits(mask, term_count)
    shadow = []
    for t in range(term_count):
        step = x[t] if t < k_terms and enabled[t] else (0, 0)
        shadow.append((sat(coefficients[t][0] + rhu(step[0], 5), 18, "update"),
                       sat(coefficients[t][1] + rhu(step[1], 5), 18, "update")))
    return shadow


# REFIT
def refit(tx_capture, residual_capture, coefficients, mask, iterations, term_count):
    mask &= (1 << term_count) - 1
    k_terms = fitted_terms(mask, term_count)
    upper, cross = gram(tx_capture, residual_capture, k_terms, mask)
    shift = block_shift(upper, cross)
    matrix, vector = normalize(upper, cross, k_terms, shift)
    x, applied, breakdown = solve(matrix, vector, iterations)
    return {
        "coefficients": update(coefficients, x, k_terms, mask, term_count),
        "block_shift": shift,
        "applied": applied,
        "breakdown": breakdown,
        "solve_info": applied << 8 | shift,
        "k_terms": k_terms,
        "lag": largest_lag(k_terms),
    }


# SELF-TEST
def self_test():
    checks = []

    def expect(name, value, expected):
        checks.append((name, value == expected, value, expected))

    # envelopes and terms
    expect("e2 of (-32768, -32768)", envelopes((-32768, -32768)), (65536, 131071))
    expect("e2 of (32767, 0)", envelopes((32767, 0)), (32766, 32764))
    expect("e2 of (-32768, 32767)", envelopes((-32768, 32767))[0], 65534)
    full_scale = sample_terms([(-32768, -32768)] * HISTORY)
    expect("k=3 term at full scale", full_scale[2], (-65536, -65536))
    expect("k=5 term at full scale", full_scale[5], (-131071, -131071))

    # rounding
    expect("rhe tie to even 0.5", rhe(16384, 15), 0)
    expect("rhe tie to even 1.5", rhe(49152, 15), 2)
    expect("rhe tie to even -0.5", rhe(-16384, 15), 0)
    expect("rhe tie to even -1.5", rhe(-49152, 15), -2)
    expect("rhe above tie", rhe(16385, 15), 1)
    expect("rhu tie up -0.5", rhu(-16384, 15), 0)
    expect("rhu tie up -1.5", rhu(-49152, 15), -1)

    # cancel sum
    expect("40-bit wrap of 2**39", wrap(2 ** 39, 40), -2 ** 39)
    expect("40-bit wrap of -2**39 - 1", wrap(-2 ** 39 - 1, 40), 2 ** 39 - 1)
    terms = sample_terms([(1, 0)] + [(0, 0)] * (HISTORY - 1))
    coefficients = [(49152, -16384)] + [(131071, -131072)] * (TABLE_ROWS - 1)
    expect("cancel tie", cancel_sample(terms, coefficients, 0xFFFFF, 20), (2, 0))
    coefficients = [(131071, -131072)] * TABLE_ROWS
    expect("cancel saturation", cancel_sample(full_scale, coefficients, 0xFFFFF, 20),
           (-32768, 48))

    # reciprocal
    expect("recip(2**22)", recip(2 ** 22), 4194303)
    expect("recip(2**23 - 1)", recip(2 ** 23 - 1), 2097151)
    expect("norm(1)", norm(1), (2 ** 22, -22))
    expect("norm(2**40 + 2**17)", norm(2 ** 40 + 2 ** 17), (2 ** 22, 18))

    # solves
    zero = [[(0, 0)] * 4 for _ in range(4)]
    expect("all-zero solve", solve(zero, [(0, 0)] * 4, 16), ([(0, 0)] * 4, 0, True))
    tone = [[(2 ** 22, 0)] * 2 for _ in range(2)]
    expect("single-tone solve", solve(tone, [(2 ** 21, 0)] * 2, 16),
           ([(2 ** 18, 0)] * 2, 1, True))
    expect("update rounding", update([(100, -100)], [(48, -48)], 1, 1, 1), [(102, -101)])

    failed = 0
    for name, good, value, expected in checks:
        if not good:
            failed += 1
            print(f"FAIL {name}: got {value}, expected {expected}")
    print(f"self-test: {len(checks) - failed} of {len(checks)} checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: sic_model.py --self-test", file=sys.stderr)
    sys.exit(2)
