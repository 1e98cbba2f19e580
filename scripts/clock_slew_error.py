import sys
from collections import defaultdict


def read_table(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"clock-slew-error: {path} line {number} not understood: {line.rstrip()}")
            pin, net, slew = fields
            pins[pin] = (net, float(slew))
    if not pins:
        sys.exit(f"clock-slew-error: {path} holds no clock pin")
    return pins


estimate_path, final_path = sys.argv[1:3]
estimate = read_table(estimate_path)
final = read_table(final_path)

# Pins on both sides only. A pin that the later stages added or removed is counted, not compared.
common = sorted(set(estimate) & set(final))
print(f"clock pins: {len(estimate)} estimated, {len(final)} final, {len(common)} on both")

# WORST PIN OF EACH FINAL NET
nets = defaultdict(list)
for pin in common:
    nets[final[pin][0]].append(pin)
rows = []
for net, pins in nets.items():
    pin = max(pins, key=lambda name: final[name][1])
    rows.append((final[pin][1], estimate[pin][1], net, pin, len(pins)))

ratios = [final_slew / estimate_slew for final_slew, estimate_slew, *_ in rows if estimate_slew > 0]
errors = [final_slew - estimate_slew for final_slew, estimate_slew, *_ in rows]
print(f"clock nets: {len(rows)}, error of the worst pin from {min(errors):+.1f} to {max(errors):+.1f} ps, "
      f"ratio from {min(ratios):.3f} to {max(ratios):.3f}")
for low in (30, 40, 50):
    above = [final_slew / estimate_slew for final_slew, estimate_slew, *_ in rows if estimate_slew >= low]
    if above:
        print(f"nets estimated at {low} ps or more: {len(above)}, ratio up to {max(above):.3f}")

print()
print(f"{'net':<36} {'pins':>5} {'estimate':>9} {'final':>7} {'error':>7}  worst pin")
for final_slew, estimate_slew, net, pin, count in sorted(rows, reverse=True)[:10]:
    print(f"{net:<36} {count:>5} {estimate_slew:>9.1f} {final_slew:>7.1f} {final_slew - estimate_slew:>+7.1f}  {pin}")
