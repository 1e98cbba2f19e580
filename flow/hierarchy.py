import re
import sys

INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}


def base_name(module):
    name = module.lstrip("\\")
    if name.startswith("$paramod") and "\\" in name:
        name = name.split("\\")[1]
    return name


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def module_instances(modules, top):
    """Yield (path, module) for every kept module instance below top."""
    def walk(module, path):
        for cell, name in modules[module]:
            if cell in modules:
                child = path + [name]
                yield "/".join(child), base_name(cell)
                yield from walk(cell, child)
    yield from walk(top, [])


if __name__ == "__main__":
    for path, module in module_instances(read_netlist(sys.argv[1]), sys.argv[2]):
        print(f"{path}\t{module}")
