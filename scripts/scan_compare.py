import json
import sys

chains_file, log_file = sys.argv[1], sys.argv[2]
with open(chains_file) as handle:
    chains = json.load(handle)

inputs, outputs = [], []
done = False
with open(log_file) as handle:
    for line in handle:
        words = line.split()
        if words[:1] == ["SHIFT"] and len(words) == 4:
            if int(words[1]) != len(inputs):
                sys.exit(f"SCAN SHIFT FAIL: cycle {words[1]} out of order in {log_file}")
            inputs.append(int(words[2], 16))
            outputs.append(int(words[3], 16))
        elif line.strip() == "SHIFT DONE":
            done = True
if not done or not inputs:
    sys.exit(f"SCAN SHIFT FAIL: the simulation did not finish ({log_file})")


def bits(values, chain):
    return [(value >> chain) & 1 for value in values]


# Output j, sampled after edge j, holds input j - L + 1 of a chain of L flops.
def matches(applied, seen, length, inverting):
    compared = 0
    for j in range(length - 1, len(seen)):
        if seen[j] != applied[j - length + 1] ^ inverting:
            return False, compared
        compared += 1
    return compared > 0, compared


def measure(applied, seen):
    for length in range(1, len(seen) - 64):
        for inverting in (0, 1):
            if matches(applied, seen, length, inverting)[0]:
                return f"{length} flops, {'inverting' if inverting else 'non-inverting'}"
    if len(set(seen)) == 1:
        return f"scan_out stuck at {seen[0]}"
    return "no delayed copy of the pattern"


failures = 0
for chain in chains:
    index = chain["chain"]
    applied, seen = bits(inputs, index), bits(outputs, index)
    length, inverting = chain["length"], chain["inverting"]
    ok = chain["error"] is None and length > 0
    compared = 0
    if ok:
        ok, compared = matches(applied, seen, length, inverting)
        ok = ok and len(seen) - length >= 64
    if ok:
        print(f"pass  chain {index:2d}: {length} flops, {'inverting' if inverting else 'non-inverting'}, {compared} bits out as shifted in")
    else:
        failures += 1
        expected = f"traced {length} flops" + (f" ({chain['error']})" if chain["error"] else "")
        print(f"FAIL  chain {index:2d}: {expected}, simulation shows {measure(applied, seen)}")

print(f"{len(inputs)} shift cycles, {len(chains)} chains")
print("SCAN SHIFT PASS" if failures == 0 else f"SCAN SHIFT FAIL: {failures} chains")
sys.exit(1 if failures else 0)
