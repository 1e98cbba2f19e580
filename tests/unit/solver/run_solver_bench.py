#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import sic_model as model  # noqa: E402

BUILD = ROOT / "build" / "solver"
BENCH = Path(__file__).resolve().parent / "sic_solver_bench.v"
RTL = ["sic_solver.v", "sic_solver_round.v", "sic_solver_norm.v", "sic_regfile_128x64.v",
       "sic_clock_gate.v"]
SIM = ["fakeregfile_128x64.v", "ICGx1_ASAP7_75t_R.v"]
MASK_48 = (1 << 48) - 1
MASK_24 = (1 << 24) - 1
STOPS = ["none", "rho", "dq", "rho_new"]


# SYSTEMS
def capture_system(rng, mask, term_count, kind):
    """Gram and cross-correlation of a capture, exactly as the Gram unit sums them."""
    if kind == "zero":
        tx = [(0, 0)] * model.CAPTURE_SAMPLES
    elif kind == "tone":
        tx = [(int(12000 * math.cos(0.3 * n)), int(12000 * math.sin(0.3 * n)))
              for n in range(model.CAPTURE_SAMPLES)]
    elif kind == "weak":
        tx = [(int(rng.gauss(0, 6)), int(rng.gauss(0, 6))) for _ in range(model.CAPTURE_SAMPLES)]
    else:
        tx = [(int(rng.gauss(0, 6000)), int(rng.gauss(0, 6000)))
              for _ in range(model.CAPTURE_SAMPLES)]
        tx = [(max(-32768, min(32767, i)), max(-32768, min(32767, q))) for i, q in tx]
    leakage = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(model.TABLE_ROWS)]
    terms = model.stream_terms(tx)
    residual = []
    for n in range(model.CAPTURE_SAMPLES):
        i, q = model.cancel_sample(terms[n], leakage, (1 << model.TABLE_ROWS) - 1, term_count)
        if kind == "capture":
            i += rng.randint(-40, 40)
            q += rng.randint(-40, 40)
        if kind == "weak":
            # Residual far above the terms, so the first d^H q is rounding level.
            i = rng.randint(-30000, 30000)
            q = rng.randint(-30000, 30000)
        residual.append((i, q))
    k_terms = model.fitted_terms(mask, term_count)
    return k_terms, model.gram(tx, residual, k_terms, mask)


def hermitian_system(rng, k_terms, magnitude_bits):
    """A well-conditioned Hermitian positive definite system scaled to a given size."""
    basis = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(k_terms)]
             for _ in range(k_terms)]
    matrix = [[sum(basis[n][a].conjugate() * basis[n][b] for n in range(k_terms))
               for b in range(k_terms)] for a in range(k_terms)]
    for a in range(k_terms):
        matrix[a][a] += 2 * k_terms
    solution = [cmath.rect(rng.uniform(0.05, 0.4), rng.uniform(-math.pi, math.pi))
                for _ in range(k_terms)]
    cross = [sum(matrix[a][b] * solution[b] for b in range(k_terms)) for a in range(k_terms)]
    largest = max(max(abs(v.real), abs(v.imag)) for row in matrix + [cross] for v in row)
    scale = (2 ** magnitude_bits - 1) / largest
    upper = {}
    for a in range(k_terms):
        for b in range(a, k_terms):
            value = matrix[a][b] * scale
            upper[a, b] = [int(value.real), 0 if a == b else int(value.imag)]
    return upper, [[int(v.real * scale), int(v.imag * scale)] for v in cross]


# FILES
def gram_words(upper, cross, k_terms):
    words = []
    for a in range(k_terms):
        for b in range(a + 1, k_terms):
            re, im = upper[a, b]
            words.append((im & MASK_48) << 48 | (re & MASK_48))
    for j in range((k_terms + 1) // 2):
        low = upper[2 * j, 2 * j][0]
        high = upper[2 * j + 1, 2 * j + 1][0] if 2 * j + 1 < k_terms else 0
        words.append((high & MASK_48) << 48 | (low & MASK_48))
    for re, im in cross:
        words.append((im & MASK_48) << 48 | (re & MASK_48))
    # Unused words hold a pattern, so a stray read shows up in the result.
    words += [0xDEADBEEF_0BAD_F00D_5555_AAAA_1234_5678] * (256 - len(words))
    return words


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def make_case(directory, term_count, mask, iterations, coefficients, k_terms, upper, cross):
    shift = model.block_shift(upper, cross)
    matrix, vector = model.normalize(upper, cross, k_terms, shift)
    x, applied, stopped = model.solve(matrix, vector, iterations)
    shadow = model.update(coefficients, x, k_terms, mask, term_count)
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "parameters.hex", [k_terms, mask, iterations, shift], 8)
    write_lines(directory / "gram.hex", gram_words(upper, cross, k_terms), 32)
    write_lines(directory / "coef_in.hex",
                [model.pack_coefficient(c) for c in coefficients] + [0] * (20 - term_count), 9)
    write_lines(directory / "shadow.hex",
                [model.pack_coefficient(c) for c in shadow] + [0] * (20 - term_count), 9)
    write_lines(directory / "x.hex",
                [(im & MASK_24) << 24 | (re & MASK_24) for re, im in x] + [0] * (20 - k_terms), 12)
    write_lines(directory / "result.hex", [applied, int(stopped)], 8)
    return {"shift": shift, "applied": applied, "breakdown": stopped, "k": k_terms}


def cases(rng):
    """(name, TERMS, mask, ITERATIONS, system)."""
    full = (1 << 16) - 1
    yield "capture_k16", 16, full, 16, ("capture", None)
    yield "hermitian_shift0", 16, full, 16, ("hermitian", 22)
    yield "hermitian_shift25", 16, full, 16, ("hermitian", 47)
    yield "tone", 16, full, 16, ("tone", None)
    yield "zero", 16, full, 16, ("zero", None)
    yield "k12_masked", 16, 0xFFF & ~(1 << 5), 16, ("capture", None)
    yield "iterations_0", 16, full, 0, ("capture", None)
    yield "iterations_3", 16, full, 3, ("capture", None)
    yield "k13_odd", 16, 0x1FFF, 16, ("capture", None)
    yield "k3", 16, 0x7, 16, ("capture", None)
    yield "k1", 16, 0x1, 16, ("capture", None)
    yield "empty_mask", 16, 0, 16, ("capture", None)
    yield "terms20", 20, (1 << 20) - 1, 16, ("capture", None)
    yield "terms12", 12, (1 << 12) - 1, 16, ("capture", None)
    yield "iterations_31", 16, full, 31, ("hermitian", 30)
    yield "weak_transmit", 16, full, 16, ("weak", None)
    # The Gram holds term 3, but the mask clears it, so the update must keep c[3].
    yield "masked_nonzero_gram", 16, 0xFFF & ~(1 << 3), 16, ("unmasked", None)
    # With A = 128 and b = 2**20, the first d^H q equals rho >> 19 exactly.
    yield "dq_floor_tie", 16, 0x1, 16, ("explicit", ({(0, 0): [128, 0]}, [[1 << 20, 0]]))


def coefficients_for(rng, term_count):
    coefficients = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000))
                    for _ in range(term_count)]
    # Two terms sit at the rails, so an update that moves them saturates.
    coefficients[0] = (131071, -131072)
    coefficients[term_count - 1] = (-131072, 131071)
    return coefficients


# RUN
def compile_bench(term_count, lane, rtl):
    output = BUILD / f"bench_{term_count}_{rtl.name}.vvp"
    sources = [str(BENCH), str(lane)] + [str(rtl / f) for f in RTL] + \
              [str(ROOT / "sim" / f) for f in SIM]
    subprocess.run(["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-o", str(output),
                    f"-Psic_solver_bench.TERMS={term_count}", "-s", "sic_solver_bench"] + sources,
                   check=True)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", default="")
    parser.add_argument("--lane", default="", help="lane source instead of rtl/sic_lane.v")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the solver sources")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    lane = Path(arguments.lane) if arguments.lane else ROOT / "rtl" / "sic_lane.v"
    if not lane.exists():
        print(f"ERROR no lane source at {lane}")
        return 1
    if shutil.which("iverilog") is None:
        print("ERROR iverilog not found")
        return 1
    BUILD.mkdir(parents=True, exist_ok=True)
    print(f"lane: {lane}")
    images = {}
    passed = 0
    failed = 0
    for name, term_count, mask, iterations, (kind, bits) in cases(rng):
        coefficients = coefficients_for(rng, term_count)
        if kind == "explicit":
            k_terms = model.fitted_terms(mask, term_count)
            upper, cross = bits
        elif kind == "hermitian":
            k_terms = model.fitted_terms(mask, term_count)
            upper, cross = hermitian_system(rng, k_terms, bits)
        elif kind == "unmasked":
            k_terms, (upper, cross) = capture_system(rng, (1 << mask.bit_length()) - 1,
                                                     term_count, "capture")
        else:
            k_terms, (upper, cross) = capture_system(rng, mask, term_count, kind)
        if arguments.only and name != arguments.only:
            continue
        directory = BUILD / "cases" / name
        info = make_case(directory, term_count, mask, iterations, coefficients, k_terms,
                         upper, cross)
        if term_count not in images:
            images[term_count] = compile_bench(term_count, lane, Path(arguments.rtl))
        run = subprocess.run(["vvp", "-n", str(images[term_count]), f"+case={directory}"],
                             capture_output=True, text=True, timeout=600)
        lines = run.stdout.splitlines()
        figures = {line.split()[1]: int(line.split()[2]) for line in lines
                   if line.startswith("FIGURE")}
        good = run.returncode == 0 and "RESULT PASS" in lines
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {name}: TERMS {term_count} K {info['k']} "
              f"shift {info['shift']} applied {info['applied']} "
              f"breakdown {int(info['breakdown'])} solve_cycles {figures.get('solve_cycles')} "
              f"iteration_cycles {figures.get('iteration_cycles')} "
              f"stop {STOPS[figures.get('stop_reason', 0)]}")
        if not good:
            for line in lines:
                if line.startswith("ERROR"):
                    print("  " + line)
            print("  " + run.stderr.strip()[-400:] if run.stderr.strip() else "", end="")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
