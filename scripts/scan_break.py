import re
import sys

from scan_chains import read_netlist, trace

# Cut one chain in the middle: the SI pin of its middle flop is tied low.
netlist, broken, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
cells, loads, aliases = read_netlist(netlist)
flops, _, error = trace(chain, cells, loads, aliases)
if error or len(flops) < 3:
    sys.exit(f"chain {chain} of {netlist} is not whole to begin with: {error}")
victim = flops[len(flops) // 2]

with open(netlist) as handle:
    text = handle.read()
escaped = re.escape("\\" + victim + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", victim) else re.escape(victim) + r"\s"
pattern = re.compile(r"(" + escaped + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<3>", text)
if count != 1:
    sys.exit(f"expected one SI connection of {victim}, edited {count}")
with open(broken, "w") as handle:
    handle.write(text)
print(f"chain {chain} cut at flop {len(flops) // 2} of {len(flops)}: {victim} SI tied low")
