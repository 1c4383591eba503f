# Faulty inputs for the four-state self-test

import re
import sys


def drop_rtl_reset(file_in, file_out, statement):
    """Delete the first line that holds the statement, which is the reset branch of the register."""
    with open(file_in) as handle:
        lines = handle.read().splitlines(keepends=True)
    for number, line in enumerate(lines):
        if line.strip() == statement:
            del lines[number]
            break
    else:
        sys.exit(f"bad input: '{statement}' not found in {file_in}")
    with open(file_out, "w") as out:
        out.writelines(lines)
    print(f"bad input: deleted '{statement}' at line {number + 1} of {file_in}")


def drop_netlist_reset(netlist_in, netlist_out, instance):
    """Connect the D pin of a flop to its own QN, so that it never takes its reset value."""
    with open(netlist_in) as handle:
        text = handle.read()
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\(", text, re.MULTILINE)
    if not match:
        sys.exit(f"bad input: {instance} not found in {netlist_in}")
    start, end = match.start(), text.index(";", match.start())
    net = r"\s*((?:\\\S+\s)|[^()\s]+)\s*"
    data = re.compile(r"\.D\(" + net + r"\)").search(text, start, end)
    output = re.compile(r"\.QN\(" + net + r"\)").search(text, start, end)
    if not data or not output:
        sys.exit(f"bad input: {instance} has no D or QN pin")
    text = text[:data.start(1)] + output.group(1) + text[data.end(1):]
    with open(netlist_out, "w") as out:
        out.write(text)
    print(f"bad input: D of {instance} moved from {data.group(1).strip()} to its own QN {output.group(1).strip()}")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "drop-rtl-reset":
        drop_rtl_reset(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 5 and sys.argv[1] == "drop-netlist-reset":
        drop_netlist_reset(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit("usage: bad_inputs.py drop-rtl-reset FILE_IN FILE_OUT STATEMENT\n"
                 "       bad_inputs.py drop-netlist-reset NETLIST_IN NETLIST_OUT INSTANCE")
