import argparse
import os
import random
import subprocess
import sys

import reference

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "cancel")
LATENCY_LIMIT = 24

# The model vectors hold this many terms. Rows above it are zero in
# coef_in.hex, so a larger TERMS gives the same sums.
VECTOR_TERMS = 16

# A shadow write within this many cycles after a swap can reach samples
# that were accepted with that bank before the swap, so the stimulus keeps
# its writes out of that window.
SWAP_WRITE_GAP = 8

SOURCES = [
    "rtl/sic_cancel_path.v", "rtl/sic_input_stage.v", "rtl/sic_basis.v",
    "rtl/sic_multiplier.v", "rtl/sic_array.v", "rtl/sic_mac.v",
    "rtl/sic_coefficient_banks.v", "rtl/sic_output_stage.v",
    "rtl/sic_clock_gate.v", "sim/ICGx1_ASAP7_75t_R.v",
]

# Rows that MAC j takes at slot positions 0 to 7
SCHEDULE = [
    [1, 3, 4, 0, 6, 2, 7, 5],
    [8, 9, 10, 14, 15, 11, 12, 13],
    [None, None, None, None, 16, 17, 18, 19],
]

FIELDS = ["reset", "valid", "data", "ready", "mask", "write", "term", "word",
          "swap", "active_term", "register_term", "shadow"]


# STIMULUS

class Stimulus:
    """Cycle-by-cycle inputs. Every cycle starts from the previous one's
    levels, with the one-cycle pulses cleared."""

    def __init__(self, terms, rng):
        self.terms = terms
        self.rng = rng
        self.cycles = []
        self.level = {name: 0 for name in FIELDS}
        self.level["ready"] = 1
        self.level["mask"] = (1 << terms) - 1

    def step(self, **changes):
        cycle = dict(self.level)
        cycle.update(changes)
        cycle["active_term"] = self.rng.randrange(32)
        cycle["register_term"] = self.rng.randrange(32)
        cycle["shadow"] = self.rng.randrange(2)
        self.cycles.append(cycle)
        for name in ("reset", "valid", "ready", "mask", "data"):
            if name in changes:
                self.level[name] = changes[name]

    def idle(self, count, **changes):
        for _ in range(count):
            self.step(**changes)

    def reset(self, count):
        self.idle(count, reset=1)
        self.level["reset"] = 0

    def load_bank(self, words, swap=True):
        for row, word in enumerate(words):
            self.step(write=1, term=row, word=word)
        if swap:
            self.step(swap=1)

    def write(self):
        self.cycles.append(None)


def random_sample(rng):
    return rng.getrandbits(32)


def random_coefficient(rng):
    """Full range or scaled down, so that most sums do not saturate."""
    shift = rng.choice([0, 4, 6, 8, 10])
    i = reference.signed(rng.getrandbits(18), 18) >> shift
    q = reference.signed(rng.getrandbits(18), 18) >> shift
    return ((q & 0x3ffff) << 18) | (i & 0x3ffff)


def extreme_sample(rng):
    parts = [-32768, 32767, -32767, 0, -1, 1, 16384, -16384]
    i = rng.choice(parts)
    q = rng.choice(parts)
    return ((q & 0xffff) << 16) | (i & 0xffff)


def extreme_coefficient(rng):
    parts = [-131072, 131071, -131071, 0, 65536, -65536]
    i = rng.choice(parts)
    q = rng.choice(parts)
    return ((q & 0x3ffff) << 18) | (i & 0x3ffff)


def mask_choice(rng, terms):
    full = (1 << terms) - 1
    return rng.choice([
        full,
        (1 << 12) - 1,
        rng.getrandbits(terms),
        0,
        1 << rng.randrange(terms),
        full & ~0xff,
        full ^ (1 << rng.randrange(terms)),
    ])


def stream(stimulus, count, sample=random_sample, gap=0.0, ready=1.0,
           mask=None, write=0.0, swap=0.0, coefficient=random_coefficient,
           reset=0.0, stall=0.0):
    rng = stimulus.rng
    terms = stimulus.terms
    stall_left = 0
    since_swap = SWAP_WRITE_GAP
    for _ in range(count):
        changes = {}
        changes["valid"] = 0 if rng.random() < gap else 1
        changes["data"] = sample(rng)
        if stall_left:
            stall_left -= 1
            changes["ready"] = 0
        elif rng.random() < stall:
            stall_left = rng.randrange(10, 40)
            changes["ready"] = 0
        else:
            changes["ready"] = 1 if rng.random() < ready else 0
        if mask is not None:
            changes["mask"] = mask(rng, terms)
        if rng.random() < write and since_swap >= SWAP_WRITE_GAP:
            changes["write"] = 1
            changes["term"] = rng.randrange(terms + 2) % 32
            changes["word"] = coefficient(rng)
        since_swap += 1
        if rng.random() < swap:
            changes["swap"] = 1
            since_swap = 0
        if rng.random() < reset:
            stimulus.reset(rng.randrange(1, 20))
            for row in range(terms):
                stimulus.step(write=1, term=row, word=coefficient(rng))
            stimulus.step(swap=1)
            since_swap = 0
            continue
        stimulus.step(**changes)


# SCENARIOS

def scenario_basic(stimulus):
    rng = stimulus.rng
    terms = stimulus.terms
    stimulus.reset(4)
    stimulus.load_bank([random_coefficient(rng) for _ in range(terms)])
    stimulus.load_bank([random_coefficient(rng) for _ in range(terms)], swap=False)
    stream(stimulus, 1600)
    stimulus.idle(40, valid=0)


def scenario_masks(stimulus):
    rng = stimulus.rng
    terms = stimulus.terms
    stimulus.reset(4)
    stimulus.load_bank([random_coefficient(rng) for _ in range(terms)])
    stream(stimulus, 2400, mask=mask_choice, gap=0.2)
    stimulus.idle(40, valid=0)


def scenario_backpressure(stimulus):
    rng = stimulus.rng
    terms = stimulus.terms
    stimulus.reset(4)
    stimulus.load_bank([random_coefficient(rng) for _ in range(terms)])
    stream(stimulus, 1500, ready=0.5, gap=0.1)
    stream(stimulus, 1500, ready=0.9, stall=0.02)
    stream(stimulus, 800, ready=0.2, gap=0.3, mask=mask_choice)
    stimulus.idle(60, valid=0, ready=1)


def scenario_swaps(stimulus):
    rng = stimulus.rng
    terms = stimulus.terms
    stimulus.reset(4)
    stimulus.load_bank([random_coefficient(rng) for _ in range(terms)])
    stream(stimulus, 4000, write=0.5, swap=0.08, gap=0.15)
    stream(stimulus, 800, write=0.5, swap=0.3, mask=mask_choice, ready=0.7)
    stimulus.idle(40, valid=0)


def scenario_reset(stimulus):
    rng = stimulus.rng
    terms = stimulus.terms
    stimulus.reset(4)
    stimulus.load_bank([random_coefficient(rng) for _ in range(terms)])
    stream(stimulus, 3000, reset=0.01, ready=0.8, gap=0.2, write=0.1, swap=0.01)
    stimulus.idle(40, valid=0)


def scenario_extremes(stimulus):
    rng = stimulus.rng
    terms = stimulus.terms
    stimulus.reset(4)
    stimulus.load_bank([extreme_coefficient(rng) for _ in range(terms)])
    stream(stimulus, 2000, sample=extreme_sample, write=0.3, swap=0.03,
           coefficient=extreme_coefficient, mask=mask_choice)
    # Largest sums: full-scale samples and the coefficient signs that add
    # every term with the same sign.
    big = ((-32768 & 0xffff) << 16) | (-32768 & 0xffff)
    for words in ([(131071, -131072)], [(-131072, 131071)], [(131071, 131071)]):
        word = words[0]
        packed = ((word[1] & 0x3ffff) << 18) | (word[0] & 0x3ffff)
        stimulus.load_bank([packed] * terms)
        stimulus.idle(8, valid=1, data=big, mask=(1 << terms) - 1)
        stimulus.idle(64, valid=1, data=big)
    stimulus.idle(40, valid=0)


def scenario_ties(stimulus):
    rng = stimulus.rng
    terms = stimulus.terms
    stimulus.reset(4)
    for _ in range(60):
        power = rng.randrange(15)
        row = rng.choice([0, 1, 3, 8])
        coefficient = [0] * terms
        if rng.random() < 0.5:
            coefficient[row] = 1 << power
        else:
            coefficient[row] = ((1 << power) << 18) | ((-(1 << power)) & 0x3ffff)
        stimulus.load_bank(coefficient)
        for _ in range(12):
            # x * 2**power lands exactly half way between two integers
            # after the shift by 15.
            def part():
                odd = rng.randrange(-(1 << power), 1 << power) * 2 + 1
                value = odd << (14 - power)
                return max(-32768, min(32767, value))
            i = part()
            q = part()
            data = ((q & 0xffff) << 16) | (i & 0xffff)
            stimulus.idle(8, valid=1, data=data, mask=1 << row)
    stimulus.idle(40, valid=0)


def scenario_idle_gaps(stimulus):
    rng = stimulus.rng
    terms = stimulus.terms
    stimulus.reset(4)
    stimulus.load_bank([random_coefficient(rng) for _ in range(terms)])
    for _ in range(200):
        stimulus.idle(rng.randrange(1, 30), valid=0)
        stimulus.idle(rng.randrange(1, 20), valid=1, data=random_sample(rng))
    stimulus.idle(40, valid=0)


SCENARIOS = {
    "basic": scenario_basic,
    "masks": scenario_masks,
    "backpressure": scenario_backpressure,
    "swaps": scenario_swaps,
    "reset": scenario_reset,
    "extremes": scenario_extremes,
    "ties": scenario_ties,
    "idle_gaps": scenario_idle_gaps,
}


# SIMULATION

def compile_bench(terms, rtl):
    binary = os.path.join(BUILD, "cancel_bench_%d.vvp" % terms)
    command = ["iverilog", "-g2005", "-Wall", "-Wno-timescale",
               "-P", "cancel_bench.TERMS=%d" % terms, "-s", "cancel_bench",
               "-o", binary, os.path.join(HERE, "cancel_bench.v")]
    for source in SOURCES:
        if source.startswith("rtl/"):
            command.append(os.path.join(rtl, os.path.basename(source)))
        else:
            command.append(os.path.join(ROOT, source))
    subprocess.run(command, check=True)
    return binary


def simulate(binary, cycles, name):
    stimulus_path = os.path.join(BUILD, name + ".stim")
    log_path = os.path.join(BUILD, name + ".log")
    with open(stimulus_path, "w") as handle:
        for cycle in cycles:
            handle.write("%x %x %08x %x %05x %x %02x %09x %x %02x %02x %x\n" % tuple(
                cycle[field] for field in FIELDS))
    result = subprocess.run(["vvp", "-n", binary, "+stimulus=" + stimulus_path,
                             "+log=" + log_path],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("simulation failed: " + result.stdout + result.stderr)
    rows = []
    with open(log_path) as handle:
        for line in handle:
            parts = line.split()
            rows.append({
                "cycle": int(parts[0]),
                "tready": parts[1],
                "tap_valid": parts[2],
                "tap_data": parts[3],
                "tvalid": parts[4],
                "tdata": parts[5],
                "discard": parts[6],
                "active_read": parts[7],
                "register_read": parts[8],
                "basis_gate": parts[9],
                "output_gate": parts[10],
                "mac_gate": parts[11][::-1],
                "word_gates": parts[12],
                "fetch_gate": parts[13][::-1],
            })
    if len(rows) != len(cycles):
        raise RuntimeError("log has %d cycles, stimulus %d" % (len(rows), len(cycles)))
    return rows


# CHECK

class Checker:
    """Spec-level model of the cancel path, stepped one edge at a time."""

    def __init__(self, terms, latency):
        self.terms = terms
        self.latency = latency
        self.errors = []
        self.gate_pulses = 0
        self.stats = {"accepted": 0, "delivered": 0, "discarded": 0,
                      "dropped_by_reset": 0, "ties": 0, "saturated": 0,
                      "largest_sum_bits": 0, "swap_offsets": set(),
                      "mask_kinds": set(), "mac_gate_cycles": [0, 0, 0]}

    def error(self, cycle, text):
        if len(self.errors) < 20:
            self.errors.append("cycle %d: %s" % (cycle, text))

    def run(self, cycles, log):
        terms = self.terms
        banks = [[(0, 0)] * terms, [(0, 0)] * terms]
        words = [[0] * terms, [0] * terms]
        active = 0
        history = [(0, 0)] * reference.HISTORY
        timer_low = 0
        tap_expected = None
        pending = []
        out_valid = False
        out_data = 0
        discard_expected = False
        last_accept = None
        known = False
        epoch = 0
        epochs = []
        accepts = []
        for index, (stimulus, seen) in enumerate(zip(cycles, log)):
            reset = stimulus["reset"]
            epochs.append(epoch)

            # Registers are unknown until the first reset edge.
            if not known:
                if not reset:
                    self.error(index, "the stimulus must start in reset")
                self.expect(index, "tx_tready", seen["tready"], "0")
                self.expect(index, "cancel_tvalid", seen["tvalid"], "0")
                known = True
                continue

            # Ready and tap, as seen in this cycle
            ready = 0 if reset or timer_low else 1
            self.expect(index, "tx_tready", seen["tready"], "%d" % ready)
            if tap_expected is None:
                self.expect(index, "tap_valid", seen["tap_valid"], "0")
            else:
                self.expect(index, "tap_valid", seen["tap_valid"], "1")
                self.expect(index, "tap_data", seen["tap_data"], "%08x" % tap_expected)

            # Output register, as seen in this cycle
            self.expect(index, "cancel_tvalid", seen["tvalid"],
                        "1" if out_valid and not reset else "0")
            if out_valid and not reset:
                self.expect(index, "cancel_tdata", seen["tdata"], "%08x" % out_data)
            self.expect(index, "discard", seen["discard"],
                        "1" if discard_expected else "0")

            # Read ports
            active_term = stimulus["active_term"]
            register_term = stimulus["register_term"]
            expected = words[active][active_term] if active_term < terms else 0
            self.expect(index, "active_read_data", seen["active_read"], "%09x" % expected)
            bank = active ^ stimulus["shadow"]
            expected = words[bank][register_term] if register_term < terms else 0
            self.expect(index, "register_read_data", seen["register_read"], "%09x" % expected)

            # Edge at the end of this cycle
            edge = index + 1
            accept = (not reset) and ready and stimulus["valid"]
            transfer = out_valid and stimulus["ready"] and not reset
            tap_expected = stimulus["data"] if accept else None
            discard_expected = False

            if reset:
                epoch += 1
                self.stats["dropped_by_reset"] += len(pending)
                pending = []
                out_valid = False
                banks = [[(0, 0)] * terms, [(0, 0)] * terms]
                words = [[0] * terms, [0] * terms]
                active = 0
                history = [(0, 0)] * reference.HISTORY
                timer_low = 0
                continue

            if accept:
                sample = reference.unpack_sample(stimulus["data"])
                history = [sample] + history[:-1]
                mask = stimulus["mask"] & ((1 << terms) - 1)
                self.stats["mask_kinds"].add(bin(mask).count("1"))
                result = reference.cancel(history, banks[active], mask, terms)
                self.note(history, banks[active], mask, result)
                pending.append((edge + self.latency - 1, result))
                accepts.append((edge, mask, epoch))
                self.stats["accepted"] += 1
                last_accept = edge
                timer_low = 7
            elif timer_low:
                timer_low -= 1

            if stimulus["swap"] and last_accept is not None:
                self.stats["swap_offsets"].add(min(edge - last_accept, 9))

            if stimulus["write"] and stimulus["term"] < terms:
                shadow = active ^ 1
                words[shadow][stimulus["term"]] = stimulus["word"]
                banks[shadow][stimulus["term"]] = reference.unpack_coefficient(stimulus["word"])
            if stimulus["swap"]:
                active ^= 1

            arriving = [entry for entry in pending if entry[0] == edge]
            pending = [entry for entry in pending if entry[0] != edge]
            if transfer:
                self.stats["delivered"] += 1
            if arriving:
                if out_valid and not transfer:
                    discard_expected = True
                    self.stats["discarded"] += 1
                else:
                    out_valid = True
                    out_data = arriving[0][1]
            elif transfer:
                out_valid = False
        self.check_gates(cycles, log, epochs, accepts)
        return self.errors

    def check_gates(self, cycles, log, epochs, accepts):
        """Each gate's enable in cycle c opens it for edge c + 1. Every gate
        is open in reset, and otherwise only for the edges that a sample
        accepted at edge a needs: the basis a to a + 7, the output register
        a + 12 and a + 13, and MAC j the load edge e = a + p + 1 of each
        enabled slot position p and the three edges after it. The
        coefficient fetch of MAC j opens only for the edge before each of
        those loads. A bank word's gate opens only for a write to that
        word."""
        macs = (self.terms + 7) // 8
        length = len(cycles)
        expected = {"basis": [0] * length, "output": [0] * length}
        for j in range(macs):
            expected[j] = [0] * length
            expected["fetch", j] = [0] * length

        def mark(name, edge, owner):
            cycle = edge - 1
            if 0 <= cycle < length and epochs[cycle] == owner:
                expected[name][cycle] = 1

        for edge, mask, owner in accepts:
            for offset in range(8):
                mark("basis", edge + offset, owner)
            mark("output", edge + 12, owner)
            mark("output", edge + 13, owner)
            for j in range(macs):
                for position, row in enumerate(SCHEDULE[j]):
                    if row is None or row >= self.terms or not (mask >> row) & 1:
                        continue
                    mark(("fetch", j), edge + position, owner)
                    for stage in range(4):
                        mark(j, edge + position + 1 + stage, owner)
        for index, (stimulus, seen) in enumerate(zip(cycles, log)):
            if index == 0 or stimulus["reset"]:
                continue
            self.expect(index, "basis gate", seen["basis_gate"], "%d" % expected["basis"][index])
            self.expect(index, "output gate", seen["output_gate"], "%d" % expected["output"][index])
            writing = stimulus["write"] and stimulus["term"] < self.terms
            self.expect(index, "open bank word gates", seen["word_gates"], "1" if writing else "0")
            for j in range(macs):
                self.expect(index, "MAC %d gate" % j, seen["mac_gate"][j], "%d" % expected[j][index])
                self.expect(index, "MAC %d fetch gate" % j, seen["fetch_gate"][j],
                            "%d" % expected["fetch", j][index])
                self.stats["mac_gate_cycles"][j] += expected[j][index]

    def expect(self, cycle, name, seen, expected):
        if seen != expected:
            self.error(cycle, "%s is %s, expected %s" % (name, seen, expected))

    def note(self, history, bank, mask, result):
        acc_i, acc_q = reference.accumulate(history, bank, mask, self.terms)
        for acc in (acc_i, acc_q):
            if acc & 0x7fff == 0x4000:
                self.stats["ties"] += 1
            if reference.rhe(acc, 15) != reference.sat(reference.rhe(acc, 15), 16):
                self.stats["saturated"] += 1
            self.stats["largest_sum_bits"] = max(self.stats["largest_sum_bits"],
                                                 abs(acc).bit_length())


def measure_latency(cycles, log):
    """Edges from the first accepting edge to the first edge that sees its
    cancellation sample, from a run whose output is never stalled."""
    accept_edge = None
    for index, (stimulus, seen) in enumerate(zip(cycles, log)):
        if accept_edge is None and not stimulus["reset"] and stimulus["valid"] \
                and seen["tready"] == "1":
            accept_edge = index + 1
        elif accept_edge is not None and seen["tvalid"] == "1":
            return index + 1 - accept_edge
    return None


# MODEL VECTORS

def case_stimulus(terms, case, rng):
    path = os.path.join(ROOT, "tests", "cases", case)

    def lines(name):
        with open(os.path.join(path, name)) as handle:
            return [int(line, 16) for line in handle if line.strip()]

    mask = lines("mask.hex")[0] & ((1 << terms) - 1)
    coefficients = lines("coef_in.hex")[:terms]
    samples = lines("tx.hex")
    expected = lines("cancel.hex")
    stimulus = Stimulus(terms, rng)
    stimulus.reset(16)
    stimulus.level["mask"] = mask
    stimulus.load_bank(coefficients)
    for sample in samples:
        stimulus.idle(8, valid=1, data=sample)
    stimulus.idle(40, valid=0)
    return stimulus, expected


def run_case(terms, binary, case, latency, rng):
    stimulus, expected = case_stimulus(terms, case, rng)
    log = simulate(binary, stimulus.cycles, "case_%s_%d" % (case, terms))
    checker = Checker(terms, latency)
    errors = checker.run(stimulus.cycles, log)
    delivered = [row["tdata"] for row in log if row["tvalid"] == "1"]
    if len(delivered) != len(expected):
        errors.append("delivered %d samples, the vectors hold %d" % (len(delivered), len(expected)))
    for index, (seen, wanted) in enumerate(zip(delivered, expected)):
        if seen != "%08x" % wanted:
            errors.append("sample %d is %s, the vectors hold %08x" % (index, seen, wanted))
            break
    return errors, len(expected)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--terms", type=int, nargs="*", default=[16, 12, 20])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scenario", nargs="*", default=sorted(SCENARIOS))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="folder of the design files, to run a changed copy")
    arguments = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    passed = 0
    failed = 0
    for terms in arguments.terms:
        binary = compile_bench(terms, arguments.rtl)

        probe = Stimulus(terms, random.Random(arguments.seed))
        scenario_basic(probe)
        log = simulate(binary, probe.cycles, "latency_%d" % terms)
        latency = measure_latency(probe.cycles, log)
        print("FIGURE cancel_latency_cycles %s (TERMS %d)" % (latency, terms))
        if latency is None or latency > LATENCY_LIMIT:
            print("FAIL latency TERMS %d" % terms)
            failed += 1
            continue

        for name in arguments.scenario:
            rng = random.Random("%d %s %d" % (arguments.seed, name, terms))
            stimulus = Stimulus(terms, rng)
            SCENARIOS[name](stimulus)
            log = simulate(binary, stimulus.cycles, "%s_%d" % (name, terms))
            checker = Checker(terms, latency)
            errors = checker.run(stimulus.cycles, log)
            stats = checker.stats
            summary = ("accepted %d delivered %d discarded %d reset-dropped %d "
                       "ties %d saturated %d largest |sum| 2**%d swap offsets %s "
                       "MAC gate cycles %s" % (
                           stats["accepted"], stats["delivered"], stats["discarded"],
                           stats["dropped_by_reset"], stats["ties"], stats["saturated"],
                           stats["largest_sum_bits"], sorted(stats["swap_offsets"]),
                           stats["mac_gate_cycles"][:(terms + 7) // 8]))
            if errors:
                failed += 1
                print("FAIL %s TERMS %d: %s" % (name, terms, summary))
                for error in errors:
                    print("    " + error)
            else:
                passed += 1
                print("PASS %s TERMS %d: %s" % (name, terms, summary))

        cases = os.path.join(ROOT, "tests", "cases")
        if terms < VECTOR_TERMS:
            print("SKIP vectors TERMS %d: they hold %d terms" % (terms, VECTOR_TERMS))
            continue
        for case in ("cancel_basic", "cancel_partial", "cancel_extreme"):
            if not os.path.isdir(os.path.join(cases, case)):
                print("MISSING vectors %s (TERMS %d): not run" % (case, terms))
                failed += 1
                continue
            errors, count = run_case(terms, binary, case, latency,
                                     random.Random(arguments.seed))
            if errors:
                failed += 1
                print("FAIL vectors %s TERMS %d" % (case, terms))
                for error in errors[:10]:
                    print("    " + error)
            else:
                passed += 1
                print("PASS vectors %s TERMS %d: %d samples" % (case, terms, count))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
