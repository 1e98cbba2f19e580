import argparse
import sys
import tomllib

RUNS = (("full_load", "full load"), ("partial_load", "partial"), ("idle", "idle"))
LIMITS = (("partial_load", 60.0), ("idle", 15.0))
MINIMUM_ANNOTATED_PCT = 95.0
CORE_PERIOD_NS = 1.0  # the bench's +period_ns
COMPONENTS = ("internal", "switching", "leakage", "power")

# Rows of the unit table, with their keys in the summary and the groups that the power
# session wrote for each.
COUNTED = (
    ("sic_cancel_path", "sic_cancel_path", ("cancel_path",)),
    ("sic_refit", "sic_refit", ("refit/lane", "refit/solver", "refit/capture", "refit/term_generator", "refit/gram",
                                "refit/control")),
    ("  lane", "sic_refit.lane", ("refit/lane",)),
    ("  solver", "sic_refit.solver", ("refit/solver",)),
    ("  capture", "sic_refit.capture", ("refit/capture",)),
    ("  term generator", "sic_refit.term_generator", ("refit/term_generator",)),
    ("  gram", "sic_refit.gram", ("refit/gram",)),
    ("  control", "sic_refit.control", ("refit/control",)),
    ("sic_register_port", "sic_register_port", ("register_port",)),
    ("clock tree", "clock_tree", ("clock_tree",)),
    ("other", "other", ("other/port_buffers", "other/repair_buffers", "other/remaining")),
    ("  port buffers", "other.port_buffers", ("other/port_buffers",)),
    ("  repair buffers", "other.repair_buffers", ("other/repair_buffers",)),
    ("  remaining", "other.remaining", ("other/remaining",)),
)
LEFT_OUT = (
    ("  bus stage cells", "left_out.bus_stages", ("bus",)),
    ("  bus clock cells", "left_out.bus_clock", ("bus_clock",)),
)
UNREPORTED = ("sram", "physical")


def fail(message):
    print(f"POWER RATIOS FAIL: {message}")
    sys.exit(1)


def read_result(path):
    result = {"groups": {}, "macros": {}}
    try:
        with open(path) as handle:
            for line in handle:
                key, *fields = line.split()
                if key == "group":
                    result["groups"][fields[0]] = [int(fields[1])] + [float(value) for value in fields[2:6]]
                elif key == "macro":
                    result["macros"][fields[0]] = int(fields[1])
                elif key == "standard_cells":
                    result[key] = [float(value) for value in fields]
                elif key == "bus_path":
                    result[key] = [int(fields[0])] + [float(value) for value in fields[1:5]]
                else:
                    result[key] = fields
        result["window"] = [int(value) for value in result["window_ns"]]
        result["annotated_pct"] = float(result["pins"][2])
    except (OSError, KeyError, IndexError, ValueError) as error:
        fail(f"{path} unreadable ({error})")
    return result


def group_power(result, groups, column=3):
    return sum(result["groups"].get(group, [0, 0.0, 0.0, 0.0, 0.0])[1 + column] for group in groups)


def unit_row(name, cells, values):
    print(f"{name:22s} {cells:>7} " + " ".join(f"{value:10.3f}" for value in values))


parser = argparse.ArgumentParser()
parser.add_argument("full_load")
parser.add_argument("partial_load")
parser.add_argument("idle")
parser.add_argument("--limits", help="locked limits, for the SRAM power")
parser.add_argument("--summary", help="file for the figures, one a line")
arguments = parser.parse_args()

results = {run: read_result(getattr(arguments, run)) for run, _ in RUNS}
for run, title in RUNS:
    if results[run]["annotated_pct"] < MINIMUM_ANNOTATED_PCT:
        fail(f"activity on only {results[run]['annotated_pct']}% of pins in {getattr(arguments, run)}")
    known = {group for _, _, groups in COUNTED + LEFT_OUT for group in groups} | set(UNREPORTED)
    unknown = sorted(set(results[run]["groups"]) - known)
    if unknown:
        fail(f"groups {' '.join(unknown)} in {getattr(arguments, run)} have no row")
    print(f"{title:10s} from {getattr(arguments, run)}")
if results["full_load"]["standard_cells"][3] <= 0:
    fail("no full-load power")

# SRAMS
# Their power is the locked figure for each macro, the same in every run.
sram_mw = None
if arguments.limits:
    with open(arguments.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    macros = results["full_load"]["macros"]
    missing = sorted(set(macros) - set(macro_mw))
    if missing or not macros:
        fail(f"no locked power for the macros {' '.join(missing) or '(none found)'}")
    sram_mw = sum(count * macro_mw[name] for name, count in macros.items())
    sram_note = ", ".join(f"{count} x {name} at {macro_mw[name]:g} mW" for name, count in sorted(macros.items()))

# RUNS
first = results["full_load"]
print()
print(f"Standard-cell power at TT, parasitics {first['parasitics'][0]}, clock tree {first['clock_tree'][0]} (mW)")
print(f"{'run':12s} {'window (ns)':>17s} {'cycles':>7s} {'annotated':>10s} {'internal':>9s} {'switching':>10s} "
      f"{'leakage':>8s} {'total':>8s}")
for run, title in RUNS:
    result = results[run]
    internal, switching, leakage, total = result["standard_cells"]
    window = f"{result['window'][0]} to {result['window'][1]}"
    cycles = round((result["window"][1] - result["window"][0]) / CORE_PERIOD_NS)
    print(f"{title:12s} {window:>17s} {cycles:7d} {result['annotated_pct']:9.2f}% {internal:9.3f} {switching:10.3f} "
          f"{leakage:8.3f} {total:8.3f}")

# UNITS
print()
print(f"{'unit (mW)':22s} {'cells':>7s} " + " ".join(f"{title:>10s}" for _, title in RUNS))
for name, _, groups in COUNTED:
    unit_row(name, sum(first["groups"].get(group, [0])[0] for group in groups),
             [group_power(results[run], groups) for run, _ in RUNS])
unit_row("standard cells", "", [results[run]["standard_cells"][3] for run, _ in RUNS])
unit_row("  on the DFE bus path", first["bus_path"][0], [results[run]["bus_path"][4] for run, _ in RUNS])
print("left out")
for name, _, groups in LEFT_OUT:
    unit_row(name, sum(first["groups"].get(group, [0])[0] for group in groups),
             [group_power(results[run], groups) for run, _ in RUNS])
if sram_mw is not None:
    unit_row("  SRAMs, locked", sum(first["macros"].values()), [sram_mw for _ in RUNS])
    print(f"SRAM power is {sram_note}, added apart from the ratios.")
print("Clock gates count with their units. The clock tree holds the buffers, inverters and dummy loads of the tree.")

# RATIOS
print()
ratios = {}
failures = 0
for run, limit in LIMITS:
    ratios[run] = 100 * results[run]["standard_cells"][3] / results["full_load"]["standard_cells"][3]
    ok = ratios[run] <= limit
    failures += not ok
    print(f"{'pass' if ok else 'FAIL':5s} {dict(RUNS)[run]} is {ratios[run]:.1f}% of full load (limit {limit:.0f}%)")
verdict = "PASS" if failures == 0 else "FAIL"

# SUMMARY
if arguments.summary:
    lines = []
    for run, _ in RUNS:
        result = results[run]
        lines.append(f"{run}.window_from_ns {result['window'][0]}")
        lines.append(f"{run}.window_to_ns {result['window'][1]}")
        lines.append(f"{run}.window_cycles {round((result['window'][1] - result['window'][0]) / CORE_PERIOD_NS)}")
        lines.append(f"{run}.annotated_pins_pct {result['annotated_pct']:.2f}")
        lines.append(f"{run}.parasitics {result['parasitics'][0]}")
        for component, value in zip(COMPONENTS, result["standard_cells"]):
            lines.append(f"{run}.{component}_mw {value:.4f}")
        for _, key, groups in COUNTED + LEFT_OUT:
            for column, component in enumerate(COMPONENTS):
                lines.append(f"{run}.{key}.{component}_mw {group_power(result, groups, column):.4f}")
        lines.append(f"{run}.bus_path.power_mw {result['bus_path'][4]:.4f}")
    if sram_mw is not None:
        lines.append(f"sram_mw {sram_mw:.4f}")
    for run, limit in LIMITS:
        lines.append(f"{run}_to_full_load_pct {ratios[run]:.2f}")
        lines.append(f"{run}_to_full_load_limit_pct {limit:.0f}")
    lines.append(f"verdict {verdict}")
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"figures written to {arguments.summary}")

print("POWER RATIOS PASS" if failures == 0 else f"POWER RATIOS FAIL: {failures}")
sys.exit(1 if failures else 0)
