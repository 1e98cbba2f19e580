#!/usr/bin/env python3
import argparse
import math
import sys

# Lags of the term table rows, and the rows that need each envelope order
TERM_TABLE = [
    (1, 0, 0), (1, 1, 0), (3, 0, 0), (1, 2, 0), (3, 1, 0),
    (5, 0, 0), (3, 0, 1), (3, 1, -1), (1, 3, 0), (3, 2, 0),
    (5, 1, 0), (3, 0, 2), (5, 0, 1), (5, 1, -1), (3, 1, 1),
    (3, 2, -1), (3, 3, 0), (5, 2, 0), (3, 2, 1), (5, 0, 2),
]
CAPTURE_SAMPLES = 256
BUDGET = 45000

# Transmit cadence at 122.88 Msps on a 1.0 GHz clock, worst gap
SAMPLE_CYCLES = 9
START_CYCLES = 2
TERM_PIPELINE = 4         # capture SRAM read 2, multiplier 2
LANE_DRAIN = 20           # lane 3, last Gram write, block exponent over 144 words
UPDATE_AND_SWAP = 40

# Per CG iteration, beside the q pass and the vector passes
QUOTIENT_CYCLES = 18      # normalize 1, seed 1, two Newton-Raphson steps of 6, product 3, exponent 1
PASS_DRAIN = 3            # lane pipeline after each of the three passes
STOP_TEST = 3


def largest_lag(k_terms):
    return max(max(m, m + l) for _, m, l in TERM_TABLE[:k_terms])


def first_pair_cycles(k_terms):
    """Capture of the first pair and its history, then its terms on the serial multiplier."""
    lag = largest_lag(k_terms)
    rows = TERM_TABLE[:k_terms]
    e2_lag = max(m + l for k, m, l in rows if k > 1)
    e4_lag = max(m + l for k, m, l in rows if k == 5)
    envelope_products = 2 * (e2_lag + 2) + (e4_lag + 2)
    term_products = 2 * 2 * sum(1 for k, _, _ in rows if k > 1)
    return START_CYCLES + (lag + 2) * SAMPLE_CYCLES + envelope_products + term_products + TERM_PIPELINE


def gram_words(k_terms):
    return k_terms * (k_terms - 1) // 2 + math.ceil(k_terms / 2) + k_terms


def iteration_cycles(k_terms):
    q_pass = k_terms * k_terms + k_terms
    vector_passes = 2 * k_terms + 3 * k_terms
    other = 2 * QUOTIENT_CYCLES + 3 * PASS_DRAIN + STOP_TEST
    return q_pass, vector_passes, other


def budget(k_terms, iterations, samples):
    pairs = math.ceil(samples / 2)
    q_pass, vector_passes, other = iteration_cycles(k_terms)
    words = gram_words(k_terms)
    return [
        (f"first pair stored (history of {largest_lag(k_terms) + 2} samples), terms formed",
         first_pair_cycles(k_terms)),
        (f"Gram, {samples} samples in {pairs} pairs at 2 x {words} cycles", pairs * 2 * words),
        ("lane drain and block exponent", LANE_DRAIN),
        ("CG start, r = d = b written", 2 * k_terms),
        (f"CG, {iterations} iterations at {q_pass + vector_passes + other} "
         f"(q {q_pass}, passes {vector_passes}, other {other})",
         iterations * (q_pass + vector_passes + other)),
        ("coefficient update and swap", UPDATE_AND_SWAP),
    ]


def print_table(rows):
    width = max(len(name) for name, _ in rows) + 2
    total = sum(cycles for _, cycles in rows)
    for name, cycles in rows:
        print(f"{name:<{width}}{cycles:>8,}")
    print(f"{f'total (budget {BUDGET:,})':<{width}}{total:>8,}")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--terms", type=int, default=16)
    parser.add_argument("--iterations", type=int, default=16)
    arguments = parser.parse_args()
    k_terms = arguments.terms

    print(f"Refit budget, TERMS = {k_terms}, {arguments.iterations} iterations, "
          f"{CAPTURE_SAMPLES} samples\n")
    planned = print_table(budget(k_terms, arguments.iterations, CAPTURE_SAMPLES))

    lag = largest_lag(k_terms)
    samples = CAPTURE_SAMPLES - lag
    print(f"\nGram samples L = {lag} to {CAPTURE_SAMPLES - 1}, {samples} samples\n")
    actual = print_table(budget(k_terms, arguments.iterations, samples))
    if max(planned, actual) > BUDGET:
        print(f"\nover the budget of {BUDGET:,} cycles")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
