import collections
import re
import sys

# CELL AREAS
# Yosys's statistics give each module's cells with their count and total area.
def cell_areas(stat_path):
    areas = {}
    for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+)$", open(stat_path).read(), re.M):
        areas[cell] = float(area) / int(count)
    return areas


# MODULES
# A flop's inverter is an INV cell that is the only load of the flop's QN net, inside the module.
def read_modules(netlist_path):
    modules = {}
    for match in re.finditer(r"^module (\S+)\s*\(.*?\);(.*?)^endmodule", open(netlist_path).read(), re.M | re.S):
        body = match.group(2)
        cells = collections.Counter()
        children = []
        loads = collections.Counter()
        inverter_inputs = set()
        flop_outputs = []
        for kind, instance, connections in re.findall(r"^[ \t]+(\S+)[ \t]+(\S+)[ \t]*\((.*?)\);", body, re.M | re.S):
            if kind in ("input", "output", "wire", "inout", "assign"):
                continue
            pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections))
            if "_ASAP7_75t_" not in kind:
                children.append((kind, instance))
                for net in pins.values():
                    loads[net] += 1
                continue
            cells[kind] += 1
            for pin, net in pins.items():
                if pin not in ("Y", "QN", "Q", "CON", "SN", "GCLK"):
                    loads[net] += 1
            if kind.startswith("INV"):
                inverter_inputs.add(pins.get("A"))
            if kind.startswith(("DFF", "SDF")) and "QN" in pins:
                flop_outputs.append(pins["QN"])
        for target in re.findall(r"^[ \t]+assign[ \t]+\S+[ \t]*=[ \t]*(.*?);", body, re.M):
            loads[target.strip()] += 1
        inverted = sum(1 for net in flop_outputs if loads[net] == 1 and net in inverter_inputs)
        modules[match.group(1)] = (cells, children, inverted)
    return modules


def main():
    netlist_path, stat_path, top = sys.argv[1:4]
    depth = int(sys.argv[4]) if len(sys.argv) > 4 else 2
    areas = cell_areas(stat_path)
    modules = read_modules(netlist_path)
    missing = set()
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0])

    def walk(module, path):
        cells, children, inverted = modules[module]
        unit = units["/".join(path[:depth]) or top]
        unit[3] += inverted
        for cell, count in cells.items():
            if cell not in areas:
                missing.add(cell)
                continue
            unit[0] += count
            unit[1] += count * areas[cell]
            if cell.startswith(("DFF", "SDF")):
                unit[2] += count
        for kind, instance in children:
            if kind in modules:
                walk(kind, path + [instance.lstrip("\\")])
            elif not kind.startswith("fake"):
                missing.add(kind)

    walk(top, [])
    if missing:
        print("unit-area: cells or modules without an area: " + " ".join(sorted(missing)))
        sys.exit(1)
    total = [0, 0.0, 0, 0]
    print(f"{'unit':44s} {'cells':>8s} {'um2':>10s} {'flops':>7s} {'QN inverters':>13s}")
    for name in sorted(units):
        cells, area, flops, inverted = units[name]
        total = [total[0] + cells, total[1] + area, total[2] + flops, total[3] + inverted]
        print(f"{name:44s} {cells:8d} {area:10.1f} {flops:7d} {inverted:13d}")
    print(f"{'total':44s} {total[0]:8d} {total[1]:10.1f} {total[2]:7d} {total[3]:13d}")


main()
