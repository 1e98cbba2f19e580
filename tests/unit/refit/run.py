#!/usr/bin/env python3
import argparse
import os
import random
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "refit")
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))

import sic_model  # noqa: E402

RTL = ["sic_refit.v", "sic_capture.v", "sic_term_generator.v", "sic_gram.v", "sic_lane.v", "sic_lane_select.v",
       "sic_clock_gate.v", "sic_sram_256x32.v", "sic_sram_256x128.v", "sic_regfile_128x64.v"]
SIM = ["ICGx1_ASAP7_75t_R.v", "fakeram7_256x32.v", "fakeram_256x128.v", "fakeregfile_128x64.v"]

START = 40
CAPTURE = 256


# REFERENCE FROM THE SPECIFICATION
TABLE = [
    (1, 0, 0), (1, 1, 0), (3, 0, 0), (1, 2, 0), (3, 1, 0),
    (5, 0, 0), (3, 0, 1), (3, 1, -1), (1, 3, 0), (3, 2, 0),
    (5, 1, 0), (3, 0, 2), (5, 0, 1), (5, 1, -1), (3, 1, 1),
    (3, 2, -1), (3, 3, 0), (5, 2, 0), (3, 2, 1), (5, 0, 2),
]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rhu(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def part(word):
    return signed(word, 16), signed(word >> 16, 16)


def envelope(sample):
    e2 = rhu(sample[0] ** 2 + sample[1] ** 2, 15)
    return e2, min(rhu(e2 * e2, 15), 131071)


def term(samples, n, row):
    k, m, l = TABLE[row]
    i, q = samples[n - m]
    if k == 1:
        return i, q
    e = envelope(samples[n - m - l])[0 if k == 3 else 1]
    return rhu(i * e, 15), rhu(q * e, 15)


def fitted(mask):
    k = mask.bit_length()
    lag = max([max(m, m + l) for _, m, l in TABLE[:k]], default=0)
    return k, lag


def gram_words(transmit, residual, mask):
    """Gram SRAM words and block shift, per the SRAM layout of the specification."""
    k, lag = fitted(mask)
    samples = [part(word) for word in transmit]
    upper = {}
    diagonal = [0] * (k + 1)
    cross = [[0, 0] for _ in range(k)]
    for a in range(k):
        for b in range(a + 1, k):
            upper[a, b] = [0, 0]
    for n in range(lag, CAPTURE):
        phi = [term(samples, n, t) if mask >> t & 1 else (0, 0) for t in range(k)]
        e = part(residual[n])
        for a in range(k):
            diagonal[a] += phi[a][0] ** 2 + phi[a][1] ** 2
            for b in range(a + 1, k):
                upper[a, b][0] += phi[a][0] * phi[b][0] + phi[a][1] * phi[b][1]
                upper[a, b][1] += phi[a][0] * phi[b][1] - phi[a][1] * phi[b][0]
            cross[a][0] += phi[a][0] * e[0] + phi[a][1] * e[1]
            cross[a][1] += phi[a][0] * e[1] - phi[a][1] * e[0]
    entries = [upper[a, b] for a in range(k) for b in range(a + 1, k)]
    entries += [[diagonal[2 * j], diagonal[2 * j + 1]] for j in range((k + 1) // 2)]
    entries += cross
    magnitude = 0
    words = []
    for re, im in entries:
        assert -2 ** 47 <= re < 2 ** 47 and -2 ** 47 <= im < 2 ** 47
        magnitude |= (re ^ (re >> 47)) | (im ^ (im >> 47))
        words.append((im & (2 ** 48 - 1)) << 48 | (re & (2 ** 48 - 1)))
    return words, max(0, magnitude.bit_length() - 23)


def capture(taps, receives, loop_delay):
    """Captured pairs and restart count from accepting edges, per the Capture section.

    taps: (edge, word) of transmit samples, in order; receives: edge -> word.
    """
    armed_from = START + 1 + 2
    captured = []
    restarts = 0
    position = 0
    while position < len(taps) and taps[position][0] < armed_from:
        position += 1
    while len(captured) < CAPTURE:
        if position >= len(taps):
            raise ValueError("stimulus ends before the capture")
        edge, word = taps[position]
        window = [f for f in range(edge + loop_delay, edge + loop_delay + 8) if f in receives]
        if window:
            captured.append((word, receives[window[0]]))
            position += 1
            continue
        restarts += 1
        captured = []
        closing = edge + loop_delay + 7
        while position < len(taps) and taps[position][0] <= closing:
            position += 1
    return [c[0] for c in captured], [c[1] for c in captured], restarts


# STIMULUS
def random_word(generator, scale):
    if scale == "full":
        return generator.getrandbits(32)
    amplitude = int(32767 * scale)
    i = generator.randint(-amplitude, amplitude) & 0xFFFF
    q = generator.randint(-amplitude, amplitude) & 0xFFFF
    return q << 16 | i


def build_stimulus(seed, loop_delay, first_tap, miss_at=None, pause_at=None, scale="full",
                   transmit=None, residual=None, stray=True, spacing=None):
    """Taps with 8 or 9 cycle spacing, residuals inside their windows, strays outside."""
    generator = random.Random(seed)
    taps = []
    edge = first_tap
    count = 0
    while count < 560:
        if transmit is not None:
            if count >= len(transmit):
                break
            word = transmit[count]
        else:
            word = random_word(generator, scale)
        taps.append((edge, word))
        count += 1
        edge += spacing or (8 if transmit is not None else generator.choice([8, 9]))
        if pause_at is not None and count == pause_at:
            edge += 61
    receives = {}
    covered = set()
    for index, (edge, _) in enumerate(taps):
        covered.update(range(edge + loop_delay, edge + loop_delay + 8))
    for index, (edge, _) in enumerate(taps):
        if miss_at is not None and index == miss_at:
            continue
        if residual is not None:
            offset = 3
            word = residual[index] if index < len(residual) else 0
        else:
            offset = generator.randint(0, 7)
            word = random_word(generator, scale)
        receives[edge + loop_delay + offset] = word
        if residual is None and offset < 6 and generator.random() < 0.3:
            receives[edge + loop_delay + offset + 2] = random_word(generator, scale)
    if stray:
        last = max(receives)
        for _ in range(200):
            f = generator.randint(first_tap, last)
            if f not in covered and f not in receives:
                receives[f] = random_word(generator, scale)
    return taps, receives


def write_case(directory, taps, receives, mask, loop_delay, iterations, coefficients):
    os.makedirs(directory, exist_ok=True)
    last = max(max(e for e, _ in taps), max(receives)) + 2
    lines = []
    tap_at = dict(taps)
    for cycle in range(last + 1):
        tap = cycle in tap_at
        # A residual accepted at edge f is valid in the cycle before it.
        rx = (cycle + 1) in receives
        value = (int(tap) << 65 | int(rx) << 64 | (tap_at.get(cycle, 0) << 32)
                 | receives.get(cycle + 1, 0))
        lines.append(f"{value:018x}")
    with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    k, _ = fitted(mask)
    words = k * (k - 1) // 2 + (k + 1) // 2 + k
    setup = [START, last, mask, loop_delay, iterations, words, 0, 0]
    with open(os.path.join(directory, "setup.hex"), "w") as handle:
        handle.write("\n".join(f"{v:x}" for v in setup) + "\n")
    with open(os.path.join(directory, "coef_in.hex"), "w") as handle:
        handle.write("\n".join(f"{c:09x}" for c in coefficients) + "\n")


# SIMULATION
def solver_sources(rtl):
    if not os.path.exists(os.path.join(rtl, "sic_solver.v")):
        raise FileNotFoundError(f"{rtl}/sic_solver.v is missing")
    return [os.path.join(rtl, f) for f in sorted(os.listdir(rtl)) if f.startswith("sic_solver")]


def simulate(directory, terms, rtl):
    binary = os.path.join(directory, "tb.vvp")
    sources = ([os.path.join(ROOT, "tests", "unit", "refit", "tb_sic_refit.v")]
               + [os.path.join(rtl, f) for f in RTL] + solver_sources(rtl)
               + [os.path.join(ROOT, "sim", f) for f in SIM])
    subprocess.run(["iverilog", "-g2005", "-o", binary, f"-Ptb_sic_refit.TERMS={terms}",
                    f'-DCASE_DIR="{directory}"'] + sources, check=True)
    subprocess.run(["vvp", "-n", binary], check=True, stdout=subprocess.DEVNULL)
    result = {"transmit": {}, "residual": {}, "gram": {}, "shadow": {}}
    with open(os.path.join(directory, "result.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] in result:
                result[fields[0]][int(fields[1])] = int(fields[2], 16)
            else:
                result[fields[0]] = int(fields[1])
    return result


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, value, expected):
        if value == expected:
            self.passed += 1
        else:
            self.failed += 1
            shown_value = value if not isinstance(value, list) else f"list of {len(value)}"
            print(f"FAIL {name}: got {shown_value}, expected {expected if not isinstance(expected, list) else 'list'}")
            if isinstance(value, list) and isinstance(expected, list):
                for index, (a, b) in enumerate(zip(value, expected)):
                    if a != b:
                        print(f"  first difference at {index}: {a:x} against {b:x}")
                        break


def check_capture_gram(checks, name, result, taps, receives, mask, loop_delay):
    transmit, residual, restarts = capture(taps, receives, loop_delay)
    words, shift = gram_words(transmit, residual, mask)
    checks.expect(f"{name} no timeout", "timeout" in result, False)
    checks.expect(f"{name} bench errors", result.get("errors"), 0)
    checks.expect(f"{name} restarts", result.get("restarts"), restarts)
    checks.expect(f"{name} transmit capture", [result["transmit"].get(i) for i in range(CAPTURE)], transmit)
    checks.expect(f"{name} residual capture", [result["residual"].get(i) for i in range(CAPTURE)], residual)
    checks.expect(f"{name} Gram words", [result["gram"].get(i) for i in range(len(words))], words)
    checks.expect(f"{name} block shift", result.get("gram_shift"), shift)
    return transmit, residual, restarts, shift


def static_checks(checks, rtl):
    """Lint at every accepted term count and a synthesis without latches."""
    sources = ([os.path.join(rtl, f) for f in RTL] + solver_sources(rtl)
               + [os.path.join(ROOT, "sim", f) for f in SIM])
    waivers = [os.path.join(ROOT, "tests", "unit", "refit", "lint.vlt")]
    for waiver in ["tests/unit/solver/solver_lint.vlt"]:
        if os.path.exists(os.path.join(ROOT, waiver)):
            waivers.append(os.path.join(ROOT, waiver))
    for terms in (12, 16, 20):
        lint = subprocess.run(["verilator", "--lint-only", "-Wall", "--top-module", "sic_refit",
                               f"-GTERMS={terms}"] + waivers + sources,
                              capture_output=True, text=True)
        if lint.returncode != 0:
            print(lint.stderr[:3000])
        checks.expect(f"verilator lint at TERMS {terms}", lint.returncode, 0)
    synth = subprocess.run(["yosys", "-q", "-l", os.path.join(BUILD, "synth.log"),
                            os.path.join(ROOT, "tests", "unit", "refit", "synth.ys")],
                           cwd=ROOT, capture_output=True, text=True)
    if synth.returncode != 0:
        print(synth.stdout[-3000:], synth.stderr[-3000:])
    checks.expect("yosys synthesis without latches", synth.returncode, 0)

    binary = os.path.join(BUILD, "lane.vvp")
    subprocess.run(["iverilog", "-g2005", "-o", binary,
                    os.path.join(ROOT, "tests", "unit", "refit", "tb_sic_lane.v"),
                    os.path.join(rtl, "sic_lane.v")], check=True)
    lane = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True).stdout
    fields = [line.split() for line in lane.splitlines() if line.startswith("lane checked")]
    checks.expect("lane items checked", bool(fields) and int(fields[0][2]) > 10000, True)
    checks.expect("lane errors", int(fields[0][4]) if fields else None, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="run one case")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    arguments = parser.parse_args()
    for tool in ("iverilog", "vvp", "verilator", "yosys"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} is not installed")
            print("0 passed, 1 failed")
            return 1
    checks = Checks()
    zero_coefficients = [0] * 20
    os.makedirs(BUILD, exist_ok=True)
    if not arguments.only:
        static_checks(checks, arguments.rtl)

    # name: terms, mask, loop delay, first tap, missing residual, pause, seed, spacing
    # In k16_same_edge the tap after the missing residual comes on the last
    # edge of the empty window, so it is not captured.
    synthetic = {
        "k16_restart": (16, 0xFFFF, 20, START + 3, 100, 150, 1),
        "k16_same_edge": (16, 0xFFFF, 1, START + 3, 50, None, 8, 8),
        "k6": (16, 0x003B, 30, START + 3, None, 100, 9),
        "k12_delay0": (16, 0x0FFF, 0, START + 2, None, 60, 2),
        "k16_masked_delay255": (16, 0xFFFF & ~(1 << 5) & ~(1 << 10) & ~(1 << 14), 255, START - 5, None, 30, 3),
        "k3_odd_lag": (16, 0x0005, 7, START + 4, 7, None, 4),
        "k20": (20, 0xFFFFF, 3, START + 3, None, 200, 5),
        "k1": (12, 0x001, 1, START + 3, 255, None, 6),
        "k9_terms12": (12, 0x1A3, 9, START + 3, None, 10, 7),
    }
    for name, (terms, mask, loop_delay, first_tap, miss_at, pause_at, seed, *spacing) in synthetic.items():
        if arguments.only and arguments.only != name:
            continue
        directory = os.path.join(BUILD, name)
        taps, receives = build_stimulus(seed, loop_delay, first_tap, miss_at, pause_at,
                                        spacing=spacing[0] if spacing else None)
        write_case(directory, taps, receives, mask, loop_delay, 4, zero_coefficients)
        result = simulate(directory, terms, arguments.rtl)
        transmit, residual, restarts, shift = check_capture_gram(
            checks, name, result, taps, receives, mask, loop_delay)
        if miss_at is not None:
            checks.expect(f"{name} restart seen", restarts > 0, True)
        samples = [sic_model.unpack_sample(w) for w in transmit]
        residuals = [sic_model.unpack_sample(w) for w in residual]
        model = sic_model.refit(samples, residuals, [(0, 0)] * 20, mask, 4, terms)
        checks.expect(f"{name} shadow bank", [result["shadow"].get(i) for i in range(terms)],
                      [sic_model.pack_coefficient(c) for c in model["coefficients"]])
        checks.expect(f"{name} block shift output", result.get("block_shift"), model["block_shift"])
        print(f"{name}: K {fitted(mask)[0]}, restarts {restarts}, shift {shift}, "
              f"Gram done after {result.get('gram_cycles')} cycles, refit {result.get('refit_cycles')}")

    # Model vectors: whole refits against the model's coefficients
    for case in sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []:
        if not case.startswith("refit_") or (arguments.only and arguments.only != case):
            continue
        source = os.path.join(CASES, case)

        def lines(file):
            with open(os.path.join(source, file)) as handle:
                return [int(line, 16) for line in handle if line.strip()]

        mask = lines("mask.hex")[0] & 0xFFFF
        iterations, loop_delay = lines("params.hex")
        transmit = lines("tx.hex")[:CAPTURE]
        residual = lines("residual.hex")[:CAPTURE]
        coefficients = lines("coef_in.hex")
        directory = os.path.join(BUILD, case)
        taps, receives = build_stimulus(0, loop_delay, START + 3, transmit=transmit,
                                        residual=residual, stray=False)
        write_case(directory, taps, receives, mask, loop_delay, iterations, coefficients)
        result = simulate(directory, 16, arguments.rtl)
        check_capture_gram(checks, case, result, taps, receives, mask, loop_delay)

        # The model's own Gram and shift on the same capture
        samples = [sic_model.unpack_sample(w) for w in transmit]
        residuals = [sic_model.unpack_sample(w) for w in residual]
        k = sic_model.fitted_terms(mask, 16)
        upper, cross = sic_model.gram(samples, residuals, k, mask)
        checks.expect(f"{case} model block shift", result.get("gram_shift"),
                      sic_model.block_shift(upper, cross))
        expected_words, _ = gram_words(transmit, residual, mask)
        model_words = [upper[a, b] for a in range(k) for b in range(a + 1, k)]
        model_words += [[upper[2 * j, 2 * j][0], upper[2 * j + 1, 2 * j + 1][0] if 2 * j + 1 < k else 0]
                        for j in range((k + 1) // 2)]
        model_words += cross
        packed = [(im & (2 ** 48 - 1)) << 48 | (re & (2 ** 48 - 1)) for re, im in model_words]
        checks.expect(f"{case} model Gram words", [result["gram"].get(i) for i in range(len(packed))], packed)

        expected = lines("coef_out.hex")[:16]
        checks.expect(f"{case} shadow bank", [result["shadow"].get(i) for i in range(16)], expected)
        solve = lines("solve.hex")[0]
        checks.expect(f"{case} block shift output", result.get("block_shift"), solve & 0x3F)
        checks.expect(f"{case} iterations applied", result.get("iterations_done"), solve >> 8 & 0x1F)
        checks.expect(f"{case} breakdown", result.get("breakdown"), lines("breakdown.hex")[0])
        print(f"{case}: refit {result.get('refit_cycles')} cycles, Gram done after "
              f"{result.get('gram_cycles')}")
        if case == "refit_typical":
            print(f"FIGURE refit_cycles {result.get('refit_cycles')}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
