import sys

# Arguments: the power results of full load, partial load and idle, in that order.
LIMITS = (("partial", 60.0), ("idle", 15.0))
power = {}
for run, path in zip(("workload", "partial", "idle"), sys.argv[1:4]):
    try:
        with open(path) as handle:
            fields = handle.read().split()
        power[run] = float(fields[1])
        annotated = float(fields[5])
    except (OSError, IndexError, ValueError) as error:
        sys.exit(f"POWER RATIOS FAIL: {path} unreadable ({error})")
    if annotated < 95.0:
        sys.exit(f"POWER RATIOS FAIL: activity on only {annotated}% of pins in {path}")
    print(f"{run:9s} {power[run]:.4f} mW from {path}")
if power["workload"] <= 0:
    sys.exit("POWER RATIOS FAIL: no full-load power")

failures = 0
for run, limit in LIMITS:
    ratio = 100 * power[run] / power["workload"]
    ok = ratio <= limit
    failures += not ok
    print(f"{'pass' if ok else 'FAIL':5s} {run} is {ratio:.1f}% of full load (limit {limit:.0f}%)")
print("POWER RATIOS PASS" if failures == 0 else f"POWER RATIOS FAIL: {failures}")
sys.exit(1 if failures else 0)
