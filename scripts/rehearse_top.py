#!/usr/bin/env python3
# Test top of two Loupe-AWB instances

import re
import sys

BLOCK = "loupe_awb"
INSTANCES = ("u_cam0", "u_cam1")
FLOP = "DFFHQNx1_ASAP7_75t_L"


def fail(message):
    print(f"REHEARSAL FAIL {message}")
    sys.exit(1)


# Read the block's ports from its netlist
def read_ports(netlist):
    try:
        with open(netlist) as source:
            text = source.read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")
    header = re.search(r"\bmodule\s+" + BLOCK + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not header:
        fail(f"no module {BLOCK} in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    declared = {}
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;"
    for match in re.finditer(pattern, header.group(2), re.M):
        direction, msb, lsb, name = match.groups()
        bits = None if msb is None else (int(msb), int(lsb))
        declared[name] = (direction, bits)
    missing = [name for name in names if name not in declared]
    if missing or not names:
        fail(f"ports of {BLOCK} without a declaration in {netlist}: {missing[:5]}")
    return [(name, *declared[name]) for name in names]


def bit_names(name, bits):
    if bits is None:
        return [name]
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def plain(name):
    return re.sub(r"\W", "_", name).strip("_")


def clock_of(name):
    if name.startswith("pix_"):
        return "clk"
    if name.startswith("s_axi_"):
        return "axi_clk"
    return None


# Read the block's parasitics of every net that reaches a port
# Returns the header lines and, for each port, the net's pins, node capacitances and resistors with their nodes
# named as in the block. Names keep their escapes, except in the keys by port.
def read_port_nets(spef):
    try:
        source = open(spef)
    except OSError as error:
        fail(f"cannot read {spef}: {error.strerror}")
    header = []
    names = {}
    nets = {}
    section = "header"
    net = None
    with source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                section = "conn"
                net = {"name": resolve(fields[1], names), "ports": [], "pins": [], "caps": [], "resistors": []}
            elif keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                section = keyword
            elif keyword == "*END" and net is not None:
                for port, _ in net["ports"]:
                    if unescape(port) in nets:
                        fail(f"port {port} is on two nets in {spef}")
                    nets[unescape(port)] = net
                net = None
                section = "between"
            elif section == "header":
                if keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                    header.append(line.rstrip("\n"))
            elif section == "names" and len(fields) == 2:
                names[keyword] = fields[1]
            elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                continue
            elif section in ("conn", "*CONN") and keyword in ("*P", "*I") and len(fields) >= 3:
                name = resolve(fields[1], names)
                (net["ports"] if keyword == "*P" else net["pins"]).append((name, fields[2]))
            elif section == "*CAP" and len(fields) == 3:
                net["caps"].append((resolve(fields[1], names), float(fields[2])))
            elif section == "*CAP" and len(fields) == 4:
                # Ground a coupling capacitor at this net's node, as read_spef does by default
                nodes = [resolve(token, names) for token in fields[1:3]]
                own = [node for node in nodes if owns(net, node)]
                if len(own) != 1:
                    fail(f"coupling capacitor without one node of its net, line {number} of {spef}")
                net["caps"].append((own[0], float(fields[3])))
            elif section == "*RES" and len(fields) == 4:
                net["resistors"].append((resolve(fields[1], names), resolve(fields[2], names), fields[3]))
            else:
                fail(f"unparsed line {number} of {spef}: {line.strip()}")
    if net is not None or not nets:
        fail(f"{spef} ends inside a net or has no net on a port")
    for line in ("*DIVIDER /", "*DELIMITER :"):
        if line not in header:
            fail(f"{spef} does not use {line}")
    return header, nets


def owns(net, node):
    pins = {name for name, _ in net["ports"] + net["pins"]}
    return node in pins or node.startswith(net["name"] + ":")


# Replace a name map index by its name, keeping any node suffix
def resolve(token, names):
    if not token.startswith("*"):
        return token
    head, colon, tail = token.partition(":")
    if head not in names:
        fail(f"name {head} is not in the name map")
    return names[head] + colon + tail


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# Write the block's port nets as nets of the test top
# read_spef -path leaves out the block's wire on every net that crosses the block's boundary, because the net's
# driver or its other loads belong to the top. Each such net is therefore written once more here, whole, with the
# block's port node placed on the top pin or port that the net reaches, and read after the blocks' own parasitics.
def write_boundary_spef(header, nets, boundary, sink_file):
    merged = {}
    for (instance, port), (net_name, node, connection) in boundary.items():
        block_net = nets[port]
        top = merged.setdefault(net_name, {"conns": {}, "caps": {}, "resistors": [], "nodes": {}})
        top["conns"][node] = connection
        block_pins = {name for name, _ in block_net["pins"]}
        port_nodes = {name for name, _ in block_net["ports"]}

        def rename(name):
            if name in port_nodes:
                return node
            if name in block_pins:
                return f"{instance}/{name}"
            key = (instance, name)
            if key not in top["nodes"]:
                top["nodes"][key] = f"{net_name}:{len(top['nodes']) + 1}"
            return top["nodes"][key]

        for name, direction in block_net["pins"]:
            top["conns"][f"{instance}/{name}"] = f"*I {instance}/{name} {direction}"
        for name, capacitance in block_net["caps"]:
            renamed = rename(name)
            top["caps"][renamed] = top["caps"].get(renamed, 0.0) + capacitance
        for first, second, resistance in block_net["resistors"]:
            top["resistors"].append((rename(first), rename(second), resistance))

    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "rehearse_top"', '*DATE "rehearsal"', '*VENDOR "rehearsal"',
             '*PROGRAM "rehearse_top.py"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"'] + header + [""]
    for net_name, top in merged.items():
        lines.append(f"*D_NET {net_name} {sum(top['caps'].values()):.6g}")
        lines.append("*CONN")
        lines += top["conns"].values()
        lines.append("*CAP")
        lines += [f"{index} {name} {capacitance:.6g}"
                  for index, (name, capacitance) in enumerate(top["caps"].items(), 1)]
        lines.append("*RES")
        lines += [f"{index} {first} {second} {resistance}"
                  for index, (first, second, resistance) in enumerate(top["resistors"], 1)]
        lines += ["*END", ""]
    with open(sink_file, "w") as sink:
        sink.write("\n".join(lines))
    return len(merged)


def main():
    if len(sys.argv) != 4:
        print("usage: rehearse_top.py BLOCK_NETLIST BLOCK_SPEF OUT_DIR", file=sys.stderr)
        fail("wrong arguments")
    netlist, spef, out_dir = sys.argv[1:]
    ports = read_ports(netlist)
    print(f"rehearsal: {BLOCK} has {len(ports)} ports in {netlist}")
    for clock in ("clk", "axi_clk"):
        if (clock, "input", None) not in ports:
            fail(f"{BLOCK} has no one-bit input {clock}")
    if any(direction == "inout" for _, direction, _ in ports):
        fail(f"{BLOCK} has an inout port, which the test top does not handle")

    # Sort the ports into register-bounded ones and the rest
    top_ports = {"clk": ("input", None), "axi_clk": ("input", None), "launch_data": ("input", None)}
    wires = []
    cells = []
    registers = []
    boundary = {}
    connections = {instance: [] for instance in INSTANCES}
    for instance in INSTANCES:
        tag = instance.removeprefix("u_")
        for name, direction, bits in ports:
            clock = clock_of(name)
            if clock is None:
                # Connect clocks, resets, scan and any other port to the top level
                top_name = name if direction == "input" else f"{tag}_{name}"
                top_ports[top_name] = (direction, bits)
                connections[instance].append(f".{name}({top_name})")
                for bit in bit_names(name, bits):
                    top_bit = top_name + bit[len(name):]
                    mark = "I" if direction == "input" else "O"
                    boundary[(instance, bit)] = (top_bit, top_bit, f"*P {top_bit} {mark}")
                continue

            # Bound every bit with a top register of the port's clock
            nets = []
            for bit in bit_names(name, bits):
                net = f"{tag}_{plain(bit)}"
                wires.append(net)
                nets.append(net)
                if direction == "input":
                    register = f"launch_{net}"
                    cells.append(f"  {FLOP} {register} (.CLK({clock}), .D(launch_data), .QN({net}));")
                    boundary[(instance, bit)] = (net, f"{register}:QN", f"*I {register}:QN O")
                else:
                    register = f"capture_{net}"
                    cells.append(f"  {FLOP} {register} (.CLK({clock}), .D({net}), .QN());")
                    boundary[(instance, bit)] = (net, f"{register}:D", f"*I {register}:D I")
                registers.append((register, instance, bit, direction, clock))
            signal = nets[0] if bits is None else "{" + ", ".join(nets) + "}"
            connections[instance].append(f".{name}({signal})")

    # Write the netlist
    lines = [f"module rehearse_top ({', '.join(top_ports)});"]
    for name, (direction, bits) in top_ports.items():
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        lines.append(f"  {direction} {width}{name};")
    lines += [f"  wire {net};" for net in wires]
    lines += cells
    for instance in INSTANCES:
        lines.append(f"  {BLOCK} {instance} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections[instance]))
        lines.append("  );")
    lines.append("endmodule")
    top_file = f"{out_dir}/rehearse_top.v"
    with open(top_file, "w") as sink:
        sink.write("\n".join(lines) + "\n")

    # List the boundary registers
    with open(f"{out_dir}/registers.csv", "w") as sink:
        sink.write("register,instance,pin,direction,clock\n")
        for register in registers:
            sink.write(",".join(register) + "\n")
    launches = sum(1 for register in registers if register[3] == "input")
    print(f"rehearsal: wrote {top_file}, {len(registers)} boundary registers, {launches} launching and "
          f"{len(registers) - launches} capturing")

    # Write the boundary nets
    # A port without a net in the SPEF has no wire, which the timing runs check by the annotation of its loads.
    header, nets = read_port_nets(spef)
    unwired = sorted({port for _, port in boundary if port not in nets})
    boundary = {key: value for key, value in boundary.items() if key[1] in nets}
    count = write_boundary_spef(header, nets, boundary, f"{out_dir}/boundary.spef")
    if not count:
        fail(f"no port of {BLOCK} has a net in {spef}")
    print(f"rehearsal: wrote {out_dir}/boundary.spef, {count} nets across the block boundaries, "
          f"{len(unwired)} ports without a net in {spef}: {' '.join(unwired[:8])}")


main()
