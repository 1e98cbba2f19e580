import re
import sys

# The activity between two SAIF dumps of one deterministic run, the first stopped at the
# window's start and the second at its end, written for the design instance alone.
early_file, late_file, scope, from_ns, to_ns, names_file, output = sys.argv[1:8]
ENTRY = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def read(path):
    """Signal counts by (instance path, name), and the children of each instance."""
    counts = {}
    children = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                name = stripped.split(None, 1)[1]
                parent = tuple(name for name, _ in stack)
                children.setdefault(parent, []).append(name)
                stack.append([name, 1])
                continue
            match = ENTRY.match(line)
            if match and stack:
                counts[(tuple(name for name, _ in stack), match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif stack:
                stack[-1][1] += stripped.count("(") - stripped.count(")")
                while stack and stack[-1][1] <= 0:
                    closed = stack.pop()
                    if stack:
                        stack[-1][1] += closed[1]
    return counts, children


def timescale_ps(path):
    with open(path) as handle:
        match = re.search(r"\(TIMESCALE\s*(\d+)\s*(fs|ps|ns)\)", handle.read(4000))
    if not match:
        sys.exit(f"no TIMESCALE in {path}")
    return int(match.group(1)) * {"fs": 0.001, "ps": 1, "ns": 1000}[match.group(2)]


# The simulator drops the escapes of the netlist's names, so a cell named after a hierarchical
# net, such as a clock buffer of a gated branch, cannot be told from a cell of that hierarchy.
# Each name is therefore looked up in the database's own list of instance names.
def database_names(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            name = line.rstrip("\n")
            key = name.replace("\\", "")
            if key in names and names[key] != name:
                sys.exit(f"database names {names[key]} and {name} differ only in their escapes")
            names[key] = name
    if not names:
        sys.exit(f"no instance names in {path}")
    return names


# OpenSTA reads an instance name with a hierarchy divider or other odd characters only as a
# quoted string, in which a backslash escapes the next character.
def instance_name(name):
    if IDENTIFIER.fullmatch(name):
        return name
    quoted = name.replace("\\", "\\\\").replace('"', '\\"')
    return f'"{quoted}" cell'


scale = timescale_ps(late_file)
if timescale_ps(early_file) != scale:
    sys.exit("the two dumps have different time scales")
early, _ = read(early_file)
late, children = read(late_file)
root = tuple(scope.split("/"))
if not any(key[0][:len(root)] == root for key in late):
    sys.exit(f"no signals under {scope} in {late_file}")

duration = round((float(to_ns) - float(from_ns)) * 1000 / scale)
nets = {}
for (path, signal), counts in late.items():
    if path[:len(root)] != root:
        continue
    before = early.get((path, signal))
    if before is None:
        sys.exit(f"{'/'.join(path)}/{signal} is missing from {early_file}")
    window = [now - then for now, then in zip(counts, before)]
    if min(window) < 0 or abs(sum(window[:5]) - duration) > 1:
        sys.exit(f"inconsistent counts for {'/'.join(path)}/{signal}: {window}, duration {duration}")
    nets.setdefault(path, []).append((signal, window))

cells = database_names(names_file)
unknown = [child for child in children.get(root, []) if child.replace("\\", "") not in cells]
if unknown:
    sys.exit(f"{len(unknown)} instances under {scope} are not in the database, first {unknown[0]}")
written = 0
skipped = 0


def write(handle, path, depth):
    global written, skipped
    indent = " " * depth
    name = cells[path[-1].replace("\\", "")] if path[:-1] == root else path[-1]
    handle.write(f"{indent}(INSTANCE {instance_name(name)}\n")
    entries = [(signal, window) for signal, window in nets.get(path, []) if PLAIN_NAME.fullmatch(signal)]
    skipped += len(nets.get(path, [])) - len(entries)
    if entries:
        handle.write(f"{indent} (NET\n")
        for signal, (t0, t1, tz, tx, tb, tc) in entries:
            handle.write(f"{indent}  ({signal} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
            written += 1
        handle.write(f"{indent} )\n")
    for child in children.get(path, []):
        write(handle, path + (child,), depth + 1)
    handle.write(f"{indent})\n")


with open(output, "w") as handle:
    handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "saif_window")\n')
    handle.write(f"(DIVIDER / )\n(TIMESCALE {scale:g} ps)\n(DURATION {duration})\n")
    for depth in range(len(root) - 1):
        handle.write(f"{' ' * depth}(INSTANCE {root[depth]}\n")
    write(handle, root, len(root) - 1)
    for depth in reversed(range(len(root) - 1)):
        handle.write(f"{' ' * depth})\n")
    handle.write(")\n")

# Nets with a divider in their names are wires inside the flat netlist, which carry no pin
# of the design's top, so leaving them out loses no annotation.
print(f"{written} signals of {len(children.get(root, []))} cells under {scope} over "
      f"{float(to_ns) - float(from_ns):.1f} ns written to {output}, {skipped} internal wires left out")
