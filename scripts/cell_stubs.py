import re
import sys

# Physical-only cells (taps, fill, decap) have no Liberty function and no pins in the
# netlist, so they get empty modules. Any other cell without a model stops the run.
netlist, output, models = sys.argv[1], sys.argv[2], sys.argv[3:]

defined = set()
for path in models:
    with open(path) as handle:
        defined.update(re.findall(r"^\s*module\s+([\w$]+)", handle.read(), re.M))

used = {}
with open(netlist) as handle:
    for line in handle:
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            pinless = match.group(3).strip().startswith(")")
            used[match.group(1)] = used.get(match.group(1), True) and pinless

missing = sorted(name for name in used if name not in defined and name != "sic_top")
unmodelled = [name for name in missing if not used[name]]
if unmodelled:
    sys.exit(f"cells without a model: {' '.join(unmodelled)}")
with open(output, "w") as handle:
    for name in missing:
        handle.write(f"module {name};\nendmodule\n")
print(f"{len(used)} cell types, {len(missing)} physical-only stubs: {' '.join(missing)}")
