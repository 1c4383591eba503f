#!/usr/bin/env python3
# Loupe-AWB ECO wire comparison

import argparse
import collections
import sys

ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class DefError(Exception):
    pass


def fail(message):
    print("WIRES FAIL " + message)
    sys.exit(1)


# Cut a DEF section into its statements
def section_statements(tokens, name):
    try:
        start = tokens.index(name)
        end = tokens.index("END", start)
        while tokens[end + 1] != name:
            end = tokens.index("END", end + 1)
    except (ValueError, IndexError):
        raise DefError("no %s section" % name)
    count = int(tokens[start + 1])
    statements = []
    current = None
    for token in tokens[start + 3:end]:
        if current is None:
            if token != "-":
                raise DefError("%s: statement starts with %r" % (name, token))
            current = []
        elif token == ";":
            statements.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        raise DefError("%s: last statement has no ';'" % name)
    if len(statements) != count:
        raise DefError("%s: header gives %d statements, read %d" % (name, count, len(statements)))
    return statements


# Read one point, with '*' for an unchanged coordinate
def read_point(tokens, index, previous):
    if index >= len(tokens) or tokens[index] != "(" or ")" not in tokens[index:index + 5]:
        raise DefError("cannot read a point at %r" % " ".join(tokens[index:index + 4]))
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError("cannot read the point %r" % " ".join(values))
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError("'*' in the first point of a path")
            point.append(previous[axis])
        else:
            point.append(int(value))
    extension = int(values[2]) if len(values) == 3 else -1
    return (point[0], point[1]), extension, close + 1


# Break a net's routing into wire pieces, vias and patches
def route_pieces(tokens):
    pieces = []
    index = 0
    while index < len(tokens):
        layer = tokens[index]
        index += 1
        rule = ""
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "TAPER":
                rule += " TAPER"
                index += 1
            else:
                rule += " %s %s" % (tokens[index], tokens[index + 1])
                index += 2
        previous = None
        previous_extension = None
        mask = ""
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "(":
                point, extension, index = read_point(tokens, index, previous)
                if previous is not None:
                    ends = sorted([(previous, previous_extension), (point, extension)])
                    pieces.append(("wire", layer + rule, mask) + tuple(ends))
                previous, previous_extension, mask = point, extension, ""
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif token == "VIRTUAL":
                previous, previous_extension, index = read_point(tokens, index + 1, previous)
            elif token == "RECT":
                if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError("patch without a point")
                box = tuple(int(value) for value in tokens[index + 2:index + 6])
                pieces.append(("patch", layer, mask, previous,) + box)
                mask = ""
                index += 7
            elif previous is not None and token[0].isalpha():
                orient = ""
                if index + 1 < len(tokens) and tokens[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = tokens[index + 1]
                    index += 1
                pieces.append(("via", token, orient, mask, previous))
                mask = ""
                index += 1
            else:
                raise DefError("unexpected %r" % token)
        index += 1
    return pieces


# Read each net's pins and routing
def read_nets(tokens):
    nets = {}
    for statement in section_statements(tokens, "NETS"):
        name = statement[0]
        pins = []
        index = 1
        while index < len(statement) and statement[index] == "(":
            close = statement.index(")", index)
            pins.append(" ".join(statement[index + 1:close]))
            index = close + 1
        routing = []
        use = "SIGNAL"
        while index < len(statement):
            if statement[index] != "+":
                raise DefError("net %s: cannot read %r" % (name, statement[index]))
            keyword = statement[index + 1]
            if keyword == "USE":
                use = statement[index + 2]
            following = index + 2
            while following < len(statement) and statement[following] != "+":
                following += 1
            if keyword in ROUTE_STARTS:
                try:
                    routing.extend(route_pieces(statement[index + 2:following]))
                except (DefError, ValueError, IndexError) as error:
                    raise DefError("net %s: cannot read its routing, %s" % (name, error))
            index = following
        nets[name] = {"pins": sorted(pins), "routing": sorted(routing), "use": use}
    return nets


# Read each instance's cell, status, place and orientation
def read_components(tokens):
    components = {}
    for statement in section_statements(tokens, "COMPONENTS"):
        place = None
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
                place = tuple(statement[index:index + 6])
        components[statement[0]] = (statement[1], place)
    return components


def read_def(path):
    print("wires: reading %s" % path)
    try:
        with open(path) as handle:
            tokens = handle.read().split()
        return read_components(tokens), read_nets(tokens)
    except (OSError, DefError, ValueError, IndexError) as error:
        fail("%s: %s" % (path, error))


def main():
    parser = argparse.ArgumentParser(description="Compare each net's routing before and after an ECO.")
    parser.add_argument("before", help="DEF written before the edits")
    parser.add_argument("after", help="DEF written after the reroute")
    parser.add_argument("--limit", type=int, required=True,
                        help="untouched nets whose wires may change")
    parser.add_argument("--list", type=int, default=20, help="changed nets to name per class")
    arguments = parser.parse_args()

    components_before, nets_before = read_def(arguments.before)
    components_after, nets_after = read_def(arguments.after)

    # Find the nets the ECO touched
    # A net counts as touched when its pins changed or when a cell on it was added, removed, resized or moved.
    changed_cells = {name for name in set(components_before) | set(components_after)
                     if components_before.get(name) != components_after.get(name)}
    touched = set()
    for name in set(nets_before) | set(nets_after):
        before = nets_before.get(name, {"pins": []})["pins"]
        after = nets_after.get(name, {"pins": []})["pins"]
        if before != after or any(pin.split(" ")[0] in changed_cells for pin in before + after):
            touched.add(name)
    print("wires: %d nets before, %d after, %d cells and %d nets touched"
          % (len(nets_before), len(nets_after), len(changed_cells), len(touched)))

    # Sort the nets by what happened to their wires
    rerouted = []
    moved = []
    lost = []
    open_nets = []
    # Leave out the supplies
    # Their entries among the nets list the cells' supply pins without wires, since the grid is special wiring that
    # the router does not draw.
    supplies = sorted(name for name, net in list(nets_before.items()) + list(nets_after.items())
                      if net["use"] in ("POWER", "GROUND"))
    print("wires: %d supply nets left out" % len(set(supplies)))
    for name in sorted(set(nets_before) | set(nets_after)):
        before = nets_before.get(name)
        after = nets_after.get(name)
        if after is None or name in supplies:
            continue
        if not after["routing"] and len(after["pins"]) > 1 and (name in touched or (before and before["routing"])):
            open_nets.append(name)
        if before is not None and before["routing"] == after["routing"]:
            continue
        if before is None or name in touched:
            rerouted.append(name)
        elif not after["routing"]:
            lost.append(name)
        else:
            kept = collections.Counter(before["routing"]) & collections.Counter(after["routing"])
            moved.append((name, len(before["routing"]), len(after["routing"]), sum(kept.values())))

    def show(title, names):
        print("wires: %d %s" % (len(names), title))
        for name in names[:arguments.list]:
            print("    %s" % name)
        if len(names) > arguments.list:
            print("    and %d more" % (len(names) - arguments.list))

    show("touched nets routed again", rerouted)
    show("untouched nets that lost their wires", lost)
    show("nets with pins and no wires", open_nets)
    print("wires: %d untouched nets with changed wires (at most %d)" % (len(moved), arguments.limit))
    for name, before, after, kept in moved[:arguments.list]:
        print("    %s, %d pieces before, %d after, %d kept" % (name, before, after, kept))

    failures = []
    if lost:
        failures.append("%d untouched nets lost their wires" % len(lost))
    if open_nets:
        failures.append("%d nets have pins and no wires" % len(open_nets))
    if len(moved) > arguments.limit:
        failures.append("%d untouched nets changed, at most %d" % (len(moved), arguments.limit))
    if failures:
        fail(", ".join(failures))
    print("WIRES PASS %d nets routed again, %d untouched nets changed" % (len(rerouted), len(moved)))


if __name__ == "__main__":
    main()
