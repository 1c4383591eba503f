# Faulty inputs for the scan self-test

import re
import sys

from netlist import verilog_name

SI_PIN = re.compile(r"\.SI\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)")


def chain_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    chains = {}
    for number, line in enumerate(lines):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            chains[int(fields[0])] = number
    return lines, chains


def move_flop(chains_in, chains_out, source, target):
    """Move the last flop of one chain to the end of another, so that both counts are wrong."""
    lines, chains = chain_lines(chains_in)
    source_fields = lines[chains[source]].split()
    target_fields = lines[chains[target]].split()
    moved = source_fields.pop()
    source_fields[1] = str(int(source_fields[1]) - 1)
    target_fields.append(moved)
    target_fields[1] = str(int(target_fields[1]) + 1)
    lines[chains[source]] = " ".join(source_fields)
    lines[chains[target]] = " ".join(target_fields)
    with open(chains_out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"bad input: moved {moved} from the end of chain {source} to the end of chain {target}")


def instance_span(text, name):
    plain = re.sub(r"\\(.)", r"\1", name)
    match = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(plain).rstrip()) + r"\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"bad input: {plain} not found in the netlist")
    return match.start(), text.index(";", match.start())


def bypass_flop(netlist_in, chains_in, netlist_out, chain, position):
    """Connect the SI pin of one flop to the scan input of the flop before it, which drops that flop from the chain."""
    lines, chains = chain_lines(chains_in)
    names = lines[chains[chain]].split()[2:]
    skipped, rewired = names[position - 2], names[position - 1]
    with open(netlist_in) as handle:
        text = handle.read()
    start, end = instance_span(text, skipped)
    skipped_si = SI_PIN.search(text, start, end)
    start, end = instance_span(text, rewired)
    rewired_si = SI_PIN.search(text, start, end)
    if not skipped_si or not rewired_si:
        sys.exit("bad input: SI pin not found")
    text = text[:rewired_si.start(1)] + skipped_si.group(1) + text[rewired_si.end(1):]
    with open(netlist_out, "w") as out:
        out.write(text)
    print(f"bad input: SI of {rewired} moved from {rewired_si.group(1).strip()} to {skipped_si.group(1).strip()}, "
          f"bypassing {skipped} on chain {chain}")


def untie_gate(netlist_in, netlist_out, instance):
    """Tie the test pin of one clock gate low, so that its flops shift only when its functional enable is high."""
    with open(netlist_in) as handle:
        text = handle.read()
    start, end = instance_span(text, instance)
    test_pin = re.compile(r"\.SE\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)").search(text, start, end)
    if not test_pin:
        sys.exit(f"bad input: {instance} has no SE pin")
    text = text[:test_pin.start(1)] + "1'b0" + text[test_pin.end(1):]
    with open(netlist_out, "w") as out:
        out.write(text)
    print(f"bad input: SE of {instance} moved from {test_pin.group(1).strip()} to 1'b0")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "move-flop":
        move_flop(sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5]))
    elif len(sys.argv) == 7 and sys.argv[1] == "bypass-flop":
        bypass_flop(sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]), int(sys.argv[6]))
    elif len(sys.argv) == 5 and sys.argv[1] == "untie-gate":
        untie_gate(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit("usage: bad_inputs.py move-flop CHAINS_IN CHAINS_OUT SOURCE TARGET\n"
                 "       bad_inputs.py bypass-flop NETLIST_IN CHAINS_IN NETLIST_OUT CHAIN POSITION\n"
                 "       bad_inputs.py untie-gate NETLIST_IN NETLIST_OUT INSTANCE")
