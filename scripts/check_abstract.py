#!/usr/bin/env python3
# Loupe-AWB abstract check

import bisect
import os
import re
import sys

LAYER = "M7"
PERIOD = 3
TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print("ABSTRACT FAIL " + message)
    sys.exit(1)


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(str(error))


def section(text, name, path):
    found = re.search(r"^%s\b.*?^END %s\b" % (name, name), text, re.M | re.S)
    if not found:
        fail("no %s section in %s" % (name, path))
    return found.group(0)


if len(sys.argv) != 3:
    fail("usage: check_abstract.py DEF LEF")
def_file, lef_file = sys.argv[1:]
tech_file = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), TECH_LEF)
def_text = read(def_file)
lef_text = read(lef_file)
tech_text = read(tech_file)

# Read the layer's width and spacing from the kit
rule = re.search(r"^LAYER %s\b(.*?)^END %s\b" % (LAYER, LAYER), tech_text, re.M | re.S)
width = rule and re.search(r"^\s*WIDTH ([\d.]+) ;", rule.group(1), re.M)
spacing = rule and re.search(r"^\s*SPACING ([\d.]+) ;", rule.group(1), re.M)
if not width or not spacing:
    fail("no %s width or spacing in %s" % (LAYER, tech_file))
wire_width = float(width.group(1))
keep_clear = wire_width / 2 + float(spacing.group(1))

# Read the track grid from the DEF
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % LAYER, def_text, re.M)
if not units or not tracks:
    fail("no units or %s tracks in %s" % (LAYER, def_file))
dbu = int(units.group(1))
start, count, step = (int(value) for value in tracks.groups())
reserved = [start + index * step for index in range(0, count, PERIOD)]
clear = round(keep_clear * dbu)
print("abstract: %d %s tracks, %d reserved, %.3f um kept clear on each side" % (count, LAYER, len(reserved), keep_clear))

# Collect the abstract's shapes on the layer
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", lef_text, re.M | re.S)
if not macro:
    fail("no MACRO in " + lef_file)
shapes = []
obstructions = []
layer = None
in_obs = False
for line in macro.group(2).splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and layer == LAYER:
        try:
            rect = [round(float(value) * dbu) for value in words[1:5]]
        except ValueError:
            fail("unreadable line: " + line.strip())
        shapes.append(rect)
        if in_obs:
            obstructions.append(rect)
    elif words[0] in ("PIN", "OBS", "END"):
        layer = None
        in_obs = words[0] == "OBS"
print("abstract: %d %s shapes in %s, %d of them obstructions" % (len(shapes), LAYER, macro.group(1), len(obstructions)))

# Check each shape against each reserved track
hits = []
for x1, y1, x2, y2 in shapes:
    index = bisect.bisect_right(reserved, min(x1, x2) - clear)
    if index < len(reserved) and reserved[index] - clear < max(x1, x2):
        hits.append(tuple(value / dbu for value in (reserved[index], x1, y1, x2, y2)))
for hit in hits[:10]:
    print("abstract: track at %.3f um reached by RECT %.3f %.3f %.3f %.3f" % hit)
if hits:
    fail("%d %s shapes of the abstract reach reserved tracks" % (len(hits), LAYER))
print("abstract: no %s shape of the abstract reaches any of the %d reserved tracks" % (LAYER, len(reserved)))


# Collect the M7 rectangles and routing layers of every via
# Generated vias are listed in the DEF, and the kit's own vias in its technology LEF.
def tech_vias():
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", tech_text, re.M | re.S):
        layers = set()
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                layers.add(layer)
            elif words[:1] == ["RECT"] and layer == LAYER:
                rects.append([round(float(value) * dbu) for value in words[1:5]])
        vias[name] = (layers, rects)
    return vias


def def_vias():
    vias = {}
    for entry in section(def_text, "VIAS", def_file).split(";")[1:-1]:
        words = entry.replace("(", " ").replace(")", " ").split()
        if words[0] != "-":
            fail("unreadable via: " + entry.strip())
        name = words[1]
        fields = {}
        rects = []
        layers = set()
        index = 2
        while index < len(words):
            keyword = words[index + 1]
            if keyword == "RECT":
                layers.add(words[index + 2])
                if words[index + 2] == LAYER:
                    rects.append([int(value) for value in words[index + 3:index + 7]])
                index += 7
            elif keyword in ("VIARULE", "LAYERS", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                size = {"VIARULE": 1, "LAYERS": 3, "CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}[keyword]
                fields[keyword] = words[index + 2:index + 2 + size]
                index += 2 + size
            else:
                fail("via %s has %s, which the check does not read" % (name, keyword))
        if "LAYERS" in fields:
            bottom, _, top = fields["LAYERS"]
            layers.update((bottom, top))
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields["ROWCOL"])
            enclosure = [int(value) for value in fields["ENCLOSURE"]]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for level, (extra_x, extra_y) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                if level == LAYER:
                    rects.append([-half_x - extra_x, -half_y - extra_y, half_x + extra_x, half_y + extra_y])
        vias[name] = (layers, rects)
    return vias


vias = tech_vias()
vias.update(def_vias())


# Collect the block's M7 shapes from the routed nets
# Regular wires extend half their width past each end point unless the point gives its own extension. Special wires
# end at their points.
def widths():
    found = {}
    for entry in section(def_text, "NONDEFAULTRULES", def_file).split(";")[1:-1]:
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER %s WIDTH (\d+)" % LAYER, entry)
        if name and layer:
            found[name.group(1)] = int(layer.group(1))
    return found


def net_shapes(text, special, rule_widths):
    default_width = round(wire_width * dbu)
    found = []
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    layer = None
    point = None
    width = default_width
    rule = None

    def add_segment(first, second, extension):
        x1, y1, e1 = first
        x2, y2, e2 = second
        half = width / 2
        if x1 == x2:
            found.append([x1 - half, min(y1, y2) - (e1 if y1 < y2 else e2), x1 + half, max(y1, y2) + (e2 if y1 < y2 else e1)])
        elif y1 == y2:
            found.append([min(x1, x2) - (e1 if x1 < x2 else e2), y1 - half, max(x1, x2) + (e2 if x1 < x2 else e1), y1 + half])
        else:
            fail("diagonal %s wire at %s" % (LAYER, first))

    while index < len(words):
        word = words[index]
        if word == "-" and layer is None:
            rule = None
            index += 2
            continue
        if word in (";",):
            layer = None
            point = None
            rule = None
        elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or word == "NEW":
            index += 2 if word == "+" else 1
            layer = words[index]
            point = None
            if special:
                index += 1
                width = int(words[index])
            else:
                width = rule_widths.get(rule, default_width) if layer == LAYER else default_width
        elif word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 2
        elif word == "+" and words[index + 1] == "NONDEFAULTRULE":
            rule = words[index + 2]
            index += 2
        elif word == "+":
            layer = None
            point = None
        elif layer is None:
            pass
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            default = 0 if special else width / 2
            extension = default if len(values) < 3 else (point[2] if values[2] == "*" else int(values[2]))
            new_point = (x, y, extension)
            if point is not None and layer == LAYER:
                add_segment(point, new_point, extension)
            point = new_point
            index = end
        elif word == "RECT":
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
            if layer == LAYER:
                found.append([point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2])
            index += 6
        elif word == "VIRTUAL":
            end = words.index(")", index)
            point = None
            index = end
        elif word in ("MASK", "TAPERRULE"):
            index += 1
        elif word == "TAPER" or word in ORIENTATIONS:
            pass
        elif word == "DO":
            columns, rows, step_x, step_y = int(words[index + 1]), int(words[index + 3]), int(words[index + 5]), int(words[index + 6])
            layers, rects = via
            for column in range(columns):
                for row in range(rows):
                    if column or row:
                        for x1, y1, x2, y2 in rects:
                            dx = point[0] + column * step_x
                            dy = point[1] + row * step_y
                            found.append([dx + x1, dy + y1, dx + x2, dy + y2])
            index += 6
        elif word in vias:
            via = vias[word]
            layers, rects = via
            for x1, y1, x2, y2 in rects:
                found.append([point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2])
            others = [name for name in layers if name != layer and not name.startswith("V")]
            if layer in layers and len(others) == 1:
                layer = others[0]
            point = (point[0], point[1], 0 if special else width / 2)
        else:
            fail("unreadable routing word %s near %s" % (word, " ".join(words[max(0, index - 8):index + 4])))
        index += 1
    return found


rule_widths = widths()
wires = net_shapes(section(def_text, "SPECIALNETS", def_file), True, rule_widths)
special_count = len(wires)
wires += net_shapes(section(def_text, "NETS", def_file), False, rule_widths)
fills = re.search(r"^FILLS\b.*?^END FILLS", def_text, re.M | re.S)
if fills:
    for entry in fills.group(0).split(";"):
        if re.search(r"- LAYER %s\b" % LAYER, entry):
            for rect in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                wires.append([int(value) for value in rect])
if not wires:
    fail("no %s wires in %s" % (LAYER, def_file))
print("abstract: %d %s shapes of the block in %s, %d of them special" % (len(wires), LAYER, def_file, special_count))

# Check that every block shape lies inside the union of the obstructions
# Each shape is cut at every obstruction edge that crosses it, and each slice must be covered over its whole height.
scaled = sorted(obstructions)
starts = [rect[0] for rect in scaled]
widest = max((rect[2] - rect[0] for rect in scaled), default=0)
uncovered = []
for x1, y1, x2, y2 in wires:
    first = bisect.bisect_left(starts, x1 - widest)
    last = bisect.bisect_left(starts, x2)
    near = [rect for rect in scaled[first:last] if rect[2] > x1 and rect[0] < x2 and rect[3] > y1 and rect[1] < y2]
    cuts = sorted({x1, x2} | {rect[0] for rect in near if x1 < rect[0] < x2} | {rect[2] for rect in near if x1 < rect[2] < x2})
    for left, right in zip(cuts, cuts[1:]):
        reach = y1
        for bottom, top in sorted((rect[1], rect[3]) for rect in near if rect[0] <= left and rect[2] >= right):
            if bottom > reach:
                break
            reach = max(reach, top)
        if reach < y2:
            uncovered.append((x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu))
            break
for shape in uncovered[:10]:
    print("abstract: block %s shape %.3f %.3f %.3f %.3f is not covered by an obstruction" % ((LAYER,) + shape))
if uncovered:
    fail("%d of %d block %s shapes are not covered by the abstract" % (len(uncovered), len(wires), LAYER))
print("ABSTRACT PASS no %s shape of the abstract reaches any of the %d reserved tracks, and all %d block %s shapes are"
      " covered" % (LAYER, len(reserved), len(wires), LAYER))
