#!/usr/bin/env python3
import argparse
import os
import sys

import numpy

import sic_model as model

CANCEL_LENGTH = 200
SECOND_LENGTH = 64
FULL_SCALE = 32768

# Leakage coefficients of the typical channel, by table row
TRUE_COEFFICIENTS = [
    0.42 - 0.31j, -0.18 + 0.12j, 0.065 + 0.048j, 0.07 - 0.05j, -0.021 + 0.017j,
    0.012 - 0.02j, 0.018 + 0.011j, -0.014 + 0.009j, -0.025 + 0.02j, 0.008 - 0.012j,
    -0.006 + 0.004j, 0.009 + 0.006j, -0.005 + 0.003j, 0.004 - 0.006j, 0.007 + 0.004j,
    -0.005 - 0.006j, 0.004 + 0.003j, -0.003 + 0.002j, 0.003 - 0.004j, 0.002 + 0.003j,
]


# STIMULUS
def quantize_coefficient(value):
    return (int(numpy.clip(round(value.real * FULL_SCALE), -131072, 131071)),
            int(numpy.clip(round(value.imag * FULL_SCALE), -131072, 131071)))


def quantize_samples(values):
    return [(int(numpy.clip(round(v.real), -32768, 32767)),
             int(numpy.clip(round(v.imag), -32768, 32767))) for v in values]


def carrier_pair(random, length, rms_dbfs):
    """Two aggregated carriers of band-limited noise, peak-limited below full scale."""
    taps = numpy.arange(-24, 25)
    lowpass = numpy.sinc(0.3 * taps) * numpy.hamming(taps.size)
    total = length + taps.size
    signal = numpy.zeros(length, dtype=complex)
    for offset in (0.17, -0.21):
        noise = random.standard_normal(total) + 1j * random.standard_normal(total)
        band = numpy.convolve(noise, lowpass, mode="valid")[:length]
        signal += band * numpy.exp(2j * numpy.pi * offset * numpy.arange(length))
    signal *= FULL_SCALE * 10 ** (rms_dbfs / 20) / numpy.sqrt(numpy.mean(abs(signal) ** 2))
    peak = 0.97 * FULL_SCALE
    magnitude = numpy.maximum(abs(signal), 1e-9)
    signal *= numpy.minimum(1.0, peak / magnitude)
    return quantize_samples(signal)


def tone(length, amplitude_dbfs, frequency):
    n = numpy.arange(length)
    return quantize_samples(FULL_SCALE * 10 ** (amplitude_dbfs / 20)
                            * numpy.exp(2j * numpy.pi * frequency * n + 0.3j))


def random_coefficients(random, count, scale):
    values = scale * (random.uniform(-1, 1, count) + 1j * random.uniform(-1, 1, count))
    return [quantize_coefficient(v) for v in values]


def residual_power(terms_list, leakage, active, mask, term_count, noise, lag):
    """Mean residual power over the Gram samples, in dBFS."""
    wanted = model.cancel_stream(terms_list, leakage, 0xFFFFF, term_count)
    cancelled = model.cancel_stream(terms_list, active, mask, term_count)
    power = [(w[0] - c[0] + z.real) ** 2 + (w[1] - c[1] + z.imag) ** 2
             for w, c, z in list(zip(wanted, cancelled, noise))[lag:]]
    return 10 * numpy.log10(numpy.mean(power) / FULL_SCALE ** 2 + 1e-30)


def distance(coefficients, leakage, term_count):
    return numpy.sqrt(sum((c[0] - t[0]) ** 2 + (c[1] - t[1]) ** 2
                          for c, t in zip(coefficients[:term_count], leakage[:term_count])))


# FILES
def write_lines(directory, name, lines):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def coefficient_lines(coefficients):
    padded = list(coefficients) + [(0, 0)] * (model.TABLE_ROWS - len(coefficients))
    return [f"{model.pack_coefficient(c):09x}" for c in padded]


def sample_lines(samples):
    return [f"{model.pack_sample(s):08x}" for s in samples]


def write_cancel_case(directory, mask, coefficients, tx, term_count):
    os.makedirs(directory, exist_ok=True)
    terms_list = model.stream_terms(tx)
    write_lines(directory, "mask.hex", [f"{mask:05x}"])
    write_lines(directory, "coef_in.hex", coefficient_lines(coefficients))
    write_lines(directory, "tx.hex", sample_lines(tx))
    write_lines(directory, "cancel.hex",
                sample_lines(model.cancel_stream(terms_list, coefficients, mask, term_count)))


def write_refit_case(directory, mask, coefficients, tx, second, residual, iterations,
                     loop_delay, term_count):
    write_cancel_case(directory, mask, coefficients, tx, term_count)
    capture = tx[:model.CAPTURE_SAMPLES]
    result = model.refit(capture, residual, coefficients, mask, iterations, term_count)
    terms_list = model.stream_terms(tx + second)
    second_cancel = model.cancel_stream(terms_list[len(tx):], result["coefficients"], mask, term_count)
    write_lines(directory, "params.hex", [f"{iterations:02x}", f"{loop_delay:02x}"])
    write_lines(directory, "residual.hex", sample_lines(residual))
    write_lines(directory, "coef_out.hex", coefficient_lines(result["coefficients"]))
    write_lines(directory, "solve.hex", [f"{result['solve_info']:08x}"])
    write_lines(directory, "breakdown.hex", [f"{int(result['breakdown'])}"])
    write_lines(directory, "tx2.hex", sample_lines(second))
    write_lines(directory, "cancel2.hex", sample_lines(second_cancel))
    return result


# CASES
def cancel_basic(term_count):
    random = numpy.random.default_rng(101)
    tx = carrier_pair(random, CANCEL_LENGTH, -4.0)
    return 0xFFFFF, random_coefficients(random, term_count, 0.5), tx


def cancel_partial(term_count):
    random = numpy.random.default_rng(102)
    tx = carrier_pair(random, CANCEL_LENGTH, -3.0)
    return 0x00FFF, random_coefficients(random, term_count, 0.5), tx


def cancel_extreme(term_count):
    random = numpy.random.default_rng(103)
    corners = [-32768, 32767]
    tx = []
    for _ in range(CANCEL_LENGTH):
        pick = random.integers(0, 4)
        if pick < 2:
            tx.append((corners[random.integers(0, 2)], corners[random.integers(0, 2)]))
        else:
            tx.append(tuple(int(v) for v in random.integers(-32768, 32768, 2)))
    tx[10:14] = [(-32768, -32768)] * 4

    # Rounding ties: one unit sample after three zeros, so only row 0 contributes
    ties = []
    for unit in [(1, 0), (-1, 0), (0, 1), (0, -1), (3, 0), (-3, 0)]:
        ties += [(0, 0)] * 3 + [unit]
    tx[100:100 + len(ties)] = ties
    coefficients = [(131071 if random.integers(0, 2) else -131072,
                     131071 if random.integers(0, 2) else -131072) for _ in range(term_count)]
    coefficients[0] = (49152, -16384)
    return 0xFFFFF, coefficients, tx


def refit_stimulus(seed, term_count, mask, error_scale, noise_lsb, tone_signal=False):
    random = numpy.random.default_rng(seed)
    length = model.CAPTURE_SAMPLES + SECOND_LENGTH
    if tone_signal:
        stream = tone(length, -4.0, 0.0371)
    else:
        stream = carrier_pair(random, length, -5.0)
    leakage = [quantize_coefficient(v) for v in TRUE_COEFFICIENTS[:term_count]]
    active = [(t[0] + e[0], t[1] + e[1])
              for t, e in zip(leakage, random_coefficients(random, term_count, error_scale))]
    active = [a if (mask >> t) & 1 else (0, 0) for t, a in enumerate(active)]
    tx = stream[:model.CAPTURE_SAMPLES]
    terms_list = model.stream_terms(tx)
    noise = noise_lsb * (random.standard_normal(len(tx)) + 1j * random.standard_normal(len(tx)))
    wanted = model.cancel_stream(terms_list, leakage, 0xFFFFF, term_count)
    cancelled = model.cancel_stream(terms_list, active, mask, term_count)
    residual = quantize_samples([complex(w[0] - c[0], w[1] - c[1]) + z
                                 for w, c, z in zip(wanted, cancelled, noise)])
    return {"tx": tx, "second": stream[model.CAPTURE_SAMPLES:], "leakage": leakage,
            "active": active, "residual": residual, "noise": noise, "terms": terms_list}


REFIT_CASES = {
    # name: (seed, mask, iterations, loop delay, coefficient error, noise, tone)
    "refit_typical": (201, 0xFFFFF, 16, 20, 0.05, 4.0, False),
    "refit_tone": (202, 0xFFFFF, 16, 0, 0.05, 4.0, True),
    "refit_partial": (203, 0x00FFF, 16, 64, 0.05, 4.0, False),
    "refit_short": (204, 0xFFFFF, 3, 255, 0.05, 4.0, False),
}


def refit_case(directory, name, term_count):
    seed, mask, iterations, loop_delay, error_scale, noise_lsb, tone_signal = REFIT_CASES[name]
    stimulus = refit_stimulus(seed, term_count, mask, error_scale, noise_lsb, tone_signal)
    result = write_refit_case(directory, mask, stimulus["active"], stimulus["tx"],
                              stimulus["second"], stimulus["residual"], iterations,
                              loop_delay, term_count)
    mask &= (1 << term_count) - 1
    arguments = (stimulus["terms"], stimulus["leakage"])
    before = residual_power(*arguments, stimulus["active"], mask, term_count,
                            stimulus["noise"], result["lag"])
    after = residual_power(*arguments, result["coefficients"], mask, term_count,
                           stimulus["noise"], result["lag"])
    return (f"{name}: residual {before:.1f} -> {after:.1f} dBFS, distance "
            f"{distance(stimulus['active'], stimulus['leakage'], term_count):.0f} -> "
            f"{distance(result['coefficients'], stimulus['leakage'], term_count):.0f} LSB, "
            f"iterations {result['applied']}, block shift {result['block_shift']}, "
            f"breakdown {int(result['breakdown'])}")


def refit_zero(directory, term_count):
    random = numpy.random.default_rng(205)
    coefficients = random_coefficients(random, term_count, 0.3)
    tx = [(0, 0)] * model.CAPTURE_SAMPLES
    second = carrier_pair(random, SECOND_LENGTH, -5.0)
    result = write_refit_case(directory, 0xFFFFF, coefficients, tx, second,
                              [(0, 0)] * model.CAPTURE_SAMPLES, 16, 7, term_count)
    unchanged = result["coefficients"] == coefficients
    return (f"refit_zero: coefficients unchanged {unchanged}, iterations {result['applied']}, "
            f"block shift {result['block_shift']}, breakdown {int(result['breakdown'])}")


README = """Model vectors
=============

The files in this folder are generated by ``model/gen_cases.py``. We
regenerate them with the command below and do not edit them by hand.

::

   python3 model/gen_cases.py --terms {terms}

The vectors are for ``TERMS`` = {terms}. Each case folder follows the
vector format of the testbench, with one hex value per line. The
coefficient files hold 20 rows, and rows from ``TERMS`` on are zero and
are not compared.

=================  ==========================================================
case               contents
=================  ==========================================================
``cancel_basic``   two-carrier transmit near -4 dBFS, random coefficients up
                   to 0.5 a part, all terms enabled, 200 samples
``cancel_partial`` as above at -3 dBFS with the first 12 terms enabled
``cancel_extreme`` full-scale and corner samples (-32768 included),
                   coefficients of -4 and nearly +4 so that the output
                   saturates, and samples of 1 and 3 LSB after three zero
                   samples, whose sums end in an exact half that rounds to
                   even
``refit_typical``  GMP leakage with fixed coefficients, active coefficients
                   off by up to 0.05 a part, noise of 4 LSB, 16 iterations
``refit_tone``     a single complex tone at -4 dBFS, so R has rank one
``refit_zero``     all-zero transmit and residual in the capture, so the
                   solve stops before its first update
``refit_partial``  as ``refit_typical`` with the first 12 terms enabled
``refit_short``    as ``refit_typical`` with 3 iterations
=================  ==========================================================

In the refit cases the capture is lines 0 to 255 of ``tx.hex``, and
``tx2.hex`` continues the same stream after the swap. ``params.hex``
sets ``LOOP_DELAY`` to 20, 0, 7, 64 and 255 cycles in the typical, tone,
zero, partial and short cases.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--terms", type=int, default=16)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()
    term_count = arguments.terms
    if not 12 <= term_count <= 20:
        parser.error("TERMS must be 12 to 20")

    for name, case in [("cancel_basic", cancel_basic), ("cancel_partial", cancel_partial),
                       ("cancel_extreme", cancel_extreme)]:
        mask, coefficients, tx = case(term_count)
        model.clamps.clear()
        write_cancel_case(os.path.join(arguments.out, name), mask, coefficients, tx, term_count)
        print(f"{name}: {len(tx)} samples, clamps {dict(model.clamps)}")

    for name in REFIT_CASES:
        model.clamps.clear()
        summary = refit_case(os.path.join(arguments.out, name), name, term_count)
        print(f"{summary}, clamps {dict(model.clamps)}")
    model.clamps.clear()
    summary = refit_zero(os.path.join(arguments.out, "refit_zero"), term_count)
    print(f"{summary}, clamps {dict(model.clamps)}")

    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(README.format(terms=term_count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
