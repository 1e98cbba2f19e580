import json
import re
import sys
from collections import defaultdict

CHAINS = 16
STATEMENT = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    loads = defaultdict(list)
    aliases = {}
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases.setdefault(net_name(right), []).append(net_name(left))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, instance, body = match.groups()
        instance = net_name(instance)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        cells[instance] = (master, pins)
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append((instance, pin))
    return cells, loads, aliases


def successors(net, parity, cells, loads, aliases, depth=0):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    if depth > 64:
        return [("loop", net, parity)]
    for alias in aliases.get(net, []):
        found += successors(alias, parity, cells, loads, aliases, depth + 1)
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, parity))
    for instance, pin in loads.get(net, []):
        master, pins = cells[instance]
        if pin == "SI" and master.startswith("SDF"):
            found.append(("flop", instance, parity))
        elif pin == "A" and re.match(r"(BUF|HB)", master):
            found += successors(pins.get("Y", ""), parity, cells, loads, aliases, depth + 1)
        elif pin == "A" and re.match(r"(INV|CKINV)", master):
            found += successors(pins.get("Y", ""), parity ^ 1, cells, loads, aliases, depth + 1)
    return found


def trace(chain, cells, loads, aliases):
    flops = []
    seen = set()
    parity = 0
    net = f"scan_in[{chain}]"
    while True:
        found = successors(net, parity, cells, loads, aliases)
        if len(found) != 1:
            where = flops[-1] if flops else net
            reached = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4]) or "nothing"
            return flops, parity, f"after {where} the chain reaches {reached}"
        kind, name, parity = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return flops, parity, f"chain ends at {name}"
            return flops, parity, None
        if kind == "loop" or name in seen:
            return flops, parity, f"loop at {name}"
        master, pins = cells[name]
        if not master.startswith("SDFH"):
            return flops, parity, f"{name} is {master}, not a rising-edge scan flop"
        seen.add(name)
        flops.append(name)
        parity ^= 1
        net = pins.get("QN", "")


def main():
    netlist, report = sys.argv[1], sys.argv[2]
    cells, loads, aliases = read_netlist(netlist)
    scan_flops = [name for name, (master, _) in cells.items() if master.startswith("SDF")]
    chains = []
    errors = 0
    for chain in range(CHAINS):
        flops, parity, error = trace(chain, cells, loads, aliases)
        chains.append({"chain": chain, "length": len(flops), "inverting": parity,
                       "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
                       "error": error})
        state = f"BROKEN: {error}" if error else "traced"
        print(f"chain {chain:2d}: {len(flops):5d} flops, {'inverting' if parity else 'non-inverting':13s} {state}")
        errors += bool(error)
    on_chains = sum(chain["length"] for chain in chains)
    print(f"{len(scan_flops)} scan flops in the netlist, {on_chains} on the traced chains")
    with open(report, "w") as handle:
        json.dump(chains, handle, indent=1)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
