# Gate netlist reader

import re

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", re.MULTILINE)


def read_instances(path):
    """Return a dict of instance name to (cell, empty) for every cell instance in a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, empty = match.groups()
        if cell in KEYWORDS:
            continue
        if name.startswith("\\"):
            name = name[1:]
        instances[name] = (cell, empty is not None)
    return instances


def read_module_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", handle.read(), re.MULTILINE))
    return names


def verilog_name(name):
    """Write an instance name as a Verilog identifier, escaped where needed."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "
