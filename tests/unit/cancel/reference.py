# (k, m, l) of each row of the term table
TERM_TABLE = [
    (1, 0, 0), (1, 1, 0), (3, 0, 0), (1, 2, 0), (3, 1, 0),
    (5, 0, 0), (3, 0, 1), (3, 1, -1), (1, 3, 0), (3, 2, 0),
    (5, 1, 0), (3, 0, 2), (5, 0, 1), (5, 1, -1), (3, 1, 1),
    (3, 2, -1), (3, 3, 0), (5, 2, 0), (3, 2, 1), (5, 0, 2),
]

HISTORY = 4


def rhu(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    if shift == 0:
        return value
    return value << -shift


def rhe(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def unpack_coefficient(word):
    return signed(word, 18), signed(word >> 18, 18)


def envelope2(sample):
    i, q = sample
    return rhu(i * i + q * q, 15)


def envelope4(sample):
    e2 = envelope2(sample)
    return min(rhu(e2 * e2, 15), 131071)


def term(row, history):
    """history[j] is x(n-j) as (I, Q); samples before a reset are zero."""
    k, m, l = TERM_TABLE[row]
    i, q = history[m]
    if k == 1:
        return i, q
    source = history[m + l]
    envelope = envelope2(source) if k == 3 else envelope4(source)
    return rhu(i * envelope, 15), rhu(q * envelope, 15)


def accumulate(history, coefficients, mask, terms):
    """The two 40-bit sums, read as signed values."""
    acc_i = 0
    acc_q = 0
    for row in range(terms):
        if not (mask >> row) & 1:
            continue
        phi_i, phi_q = term(row, history)
        c_i, c_q = coefficients[row]
        acc_i += c_i * phi_i - c_q * phi_q
        acc_q += c_i * phi_q + c_q * phi_i
    return signed(acc_i, 40), signed(acc_q, 40)


def cancel(history, coefficients, mask, terms):
    acc_i, acc_q = accumulate(history, coefficients, mask, terms)
    y_i = sat(rhe(acc_i, 15), 16)
    y_q = sat(rhe(acc_q, 15), 16)
    return ((y_q & 0xffff) << 16) | (y_i & 0xffff)
