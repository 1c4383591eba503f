#!/usr/bin/env python3
# Loupe-AWB router marker classification

import argparse
import collections
import csv
import os
import re
import sys
import time

import klayout.db as db

CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram7_256x32.lef", "fakeram_256x64.lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
HUGE = 10 ** 9

# Marker types by the family of the kit's rules that covers them
SPACING_TYPES = {
    "Metal Spacing", "EOL Spacing", "Corner Spacing", "NS Metal", "MetSpacingInf", "SpacingEOLParallelEdge",
    "SpacingTableTw", "Lef58SpacingTable", "Lef58CornerSpacingSpacing", "Lef58CornerSpacingSpacing1D",
    "Lef58CornerSpacingSpacing2D", "Lef58SpacingEndOfLine", "Lef58SpacingEndOfLineWithin", "Lef58SpacingWrongDir",
    "Lef58EolExtension", "Lef58EolKeepOut", "SpacingRange", "TwoWiresForbiddenSpc", "KeepOutZone",
    "Cut Spacing", "Lef58CutSpacingTable", "Lef58CutSpacingTablePrl", "Lef58CutSpacingTableLayer",
    "Lef58CutSpacingParallelWithin", "Lef58CutSpacingAdjacentCuts", "Lef58CutSpacingLayer", "Lef58CutClass"}
WIDTH_TYPES = {"Min Width"}
AREA_TYPES = {"Min Area", "Lef58Area"}
ENCLOSURE_TYPES = {"Lef58Enclosure", "Minimum Cut"}
SHORT_TYPES = {"Short"}


class Marker:
    def __init__(self, number, kind, sources, box, layer, line):
        self.number = number
        self.kind = kind
        self.sources = sources
        self.box = box
        self.layer = layer
        self.line = line
        self.verdict = "unclear"
        self.key = ""
        self.reason = ""
        self.rules = ""
        self.gap = ""


def fail(message):
    print("MARKERS FAIL " + message)
    sys.exit(1)


# Read the checker's report
# Each marker is a type line, a sources line, an optional comment line and a box line. Any other line stops the run.
def read_report(path):
    type_line = re.compile(r"^violation type: (.+?)\s*$")
    sources_line = re.compile(r"^\s+srcs:(.*)$")
    comment_line = re.compile(r"^\s+comment: ")
    box_line = re.compile(r"^\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) "
                          r"on Layer (\S+)\s*$")
    markers = []
    state = "type"
    kind = sources = None
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if state == "type":
                found = type_line.match(line)
                if not found:
                    fail("%s:%d: expected a violation type, read %r" % (path, number, line.rstrip()))
                kind = found.group(1)
                start = number
                state = "sources"
            elif state == "sources":
                found = sources_line.match(line)
                if not found:
                    fail("%s:%d: expected a srcs line, read %r" % (path, number, line.rstrip()))
                sources = read_sources(found.group(1), path, number)
                state = "box"
            elif comment_line.match(line):
                continue
            else:
                found = box_line.match(line)
                if not found:
                    fail("%s:%d: expected a bbox line, read %r" % (path, number, line.rstrip()))
                x1, y1, x2, y2 = (float(value) for value in found.groups()[:4])
                box = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                markers.append(Marker(len(markers) + 1, kind, sources, box, found.group(5), start))
                state = "type"
    if state != "type":
        fail("%s ends inside a marker" % path)
    return markers


# Split a srcs line into (kind, name) pairs
def read_sources(text, path, number):
    sources = []
    words = text.split()
    index = 0
    while index < len(words):
        word = words[index]
        found = re.match(r"^(net|inst|iterm|bterm):(.+)$", word)
        if found:
            sources.append((found.group(1), found.group(2)))
        elif word == "obstruction:" and index + 1 < len(words):
            index += 1
            sources.append(("obstruction", words[index]))
        else:
            fail("%s:%d: cannot read the source %r" % (path, number, word))
        index += 1
    return sources


# Read the deck's layers and rule values
# Rule values come from the descriptions, which end in the value, so "M2.S.1 : ... : 18nm" gives 18.
def read_deck(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    layers = {}
    for name, number, datatype in re.findall(r"^(\w+) = input\((\d+), (\d+)\)", text, re.M):
        layers[name] = (int(number), int(datatype))
    values = {}
    for description in re.findall(r'"([A-Z0-9][^"]* : [^"]*)"\)', text):
        parts = description.split(" : ")
        found = re.match(r"^([\d.]+)\s*(nm2|nm)$", parts[-1].strip())
        if found:
            values.setdefault(parts[0].strip(), float(found.group(1)))
    if not layers or not values:
        fail("no layers or rule values read from " + path)
    return layers, values


def strip_escapes(name):
    return name.replace("\\", "")


# The layout, the cells' abstracts and the deck, with the rule checks of each layer
class Layouts:
    def __init__(self, gds, top, lefs, deck):
        self.gds = db.Layout()
        try:
            self.gds.read(gds)
        except RuntimeError as error:
            fail(str(error))
        cell = self.gds.cell(top)
        if cell is None:
            fail("no cell %s in %s" % (top, gds))
        self.top = cell
        self.dbu = self.gds.dbu
        self.deck_layers, self.values = read_deck(deck)
        self.lef_rules = read_lef_rules(lefs[0])
        self.layer_cache = {}
        self.read_abstracts(lefs)
        self.abstract_cache = {}

    def read_abstracts(self, lefs):
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.produce_lef_pins = True
        config.lef_pins_suffix = ".PIN"
        config.produce_obstructions = True
        config.obstructions_suffix = ".OBS"
        config.produce_labels = False
        config.produce_lef_labels = False
        config.produce_cell_outlines = False
        config.pin_property_name = 1
        self.abstracts = db.Layout()
        for lef in lefs:
            if not os.path.exists(lef):
                fail("missing " + lef)
            try:
                self.abstracts.read(lef, options)
            except RuntimeError as error:
                fail(str(error))
        self.abstract_layers = collections.defaultdict(list)
        for index in self.abstracts.layer_indexes():
            name = self.abstracts.get_info(index).name
            if "." in name:
                layer, purpose = name.rsplit(".", 1)
                self.abstract_layers[(layer, purpose)].append(index)
        self.abstract_scale = db.ICplxTrans(self.abstracts.dbu / self.dbu)

    def nm(self, value):
        return int(round(value / 1000.0 / self.dbu))

    def value(self, rule):
        if rule not in self.values:
            fail("rule %s has no value in the deck" % rule)
        return self.nm(self.values[rule])

    def layer_index(self, name):
        key = name.lower()
        if key not in self.deck_layers:
            return None
        if key not in self.layer_cache:
            self.layer_cache[key] = self.gds.find_layer(*self.deck_layers[key])
        return self.layer_cache[key]

    # Collect one layer of the layout in a window, clipped and merged
    def window_region(self, name, window):
        index = self.layer_index(name)
        if index is None:
            return db.Region()
        region = db.Region(self.top.begin_shapes_rec_touching(index, window))
        return (region & db.Region(window)).merged()

    # Collect a cell abstract's pins and obstructions on one layer, in layout units
    def abstract_region(self, master, layer, purpose, pin=None):
        key = (master, layer, purpose, pin)
        if key not in self.abstract_cache:
            region = db.Region()
            cell = self.abstracts.cell(master)
            if cell is not None:
                for index in self.abstract_layers[(layer, purpose)]:
                    for shape in cell.each_shape(index):
                        if pin is None or strip_escapes(str(shape.property(1))) == pin:
                            region.insert(shape.polygon)
            self.abstract_cache[key] = region.transformed(self.abstract_scale).merged()
        return self.abstract_cache[key]


# Run the deck's checks of one layer on a window
# Each check is the deck's own expression, written with the same operations on the window's shapes. The deck's
# conditions on edge length leave some short gaps unchecked (a long wire facing a wire end that is bounded by short
# edges passes M2.S.1 and M2.S.2 alike), so every pair closer than the layer's smallest spacing value is also flagged,
# since no condition of the rule manual allows less.
def layer_checks(layouts, name, regions):
    checks = deck_checks(layouts, name, regions)
    layer = name.lower()
    if layer in regions:
        floor = {"m1": ".S.1", "m2": ".S.1", "m3": ".S.1", "v1": ".S.1", "v2": ".S.1", "v3": ".S.1"}.get(layer)
        metrics = db.Region.Euclidian
        if re.match(r"^m[4-7]$", layer):
            floor, metrics = ".S.1", db.Region.Projection
        elif re.match(r"^v[4-7]$", layer):
            floor = ".S.1-2-3"
        if floor:
            rule = name.upper() + floor
            checks.append(("%s minimum %g nm" % (rule, layouts.values[rule]), "space",
                           regions[layer].space_check(layouts.value(rule), metrics=metrics)))
    return checks


def deck_checks(layouts, name, regions):
    layer = name.lower()
    prefix = name.upper()
    value = layouts.value
    nm = layouts.nm
    checks = []
    projection = db.Region.Projection
    if re.match(r"^m[1-3]$", layer):
        metal = regions[layer]
        edges = metal.edges()
        short = edges.with_length(0, nm(36), False)
        long = edges.with_length(nm(36), HUGE, False)
        checks.append((prefix + ".W.1", "width", metal.width_check(value(prefix + ".W.1"))))
        checks.append((prefix + ".S.1", "space",
                       metal.space_check(value(prefix + ".S.1")).polygons().not_interacting(short)))
        checks.append((prefix + ".S.2", "space",
                       metal.space_check(value(prefix + ".S.2")).polygons().not_interacting(long)))
        checks.append((prefix + ".S.3", "space",
                       metal.space_check(value(prefix + ".S.3")).polygons()
                       .not_interacting(edges.with_length(0, nm(24), False)).not_interacting(long)))
        checks.append((prefix + ".S.4-5", "space",
                       metal.space_check(value(prefix + ".S.4-5")).polygons()
                       .not_interacting(edges.with_length(nm(24), HUGE, False))))
        parallel = metal.space_check(nm(20), metrics=projection).polygons().interacting(long)
        checks.append((prefix + ".S.6", "space",
                       metal.space_check(value(prefix + ".S.6")).polygons().not_interacting(parallel)))
        checks.append((prefix + ".A.1", "area", small_polygons(layouts, metal, prefix + ".A.1", regions["window"])))
    elif re.match(r"^m[4-7]$", layer):
        metal = regions[layer]
        across, along = (0, 90) if layer in ("m4", "m6") else (90, 0)
        checks.append((prefix + ".W.1", "width",
                       metal.width_check(value(prefix + ".W.1"), metrics=projection).with_angle(across, False)))
        checks.append((prefix + ".W.5", "width",
                       metal.width_check(value(prefix + ".W.5"), metrics=projection).edges()
                       .with_angle(along, False)))
        checks.append((prefix + ".S.1", "space",
                       metal.space_check(value(prefix + ".S.1"), metrics=projection).edges()
                       .with_angle(across, False)))
        tips = metal.space_check(value(prefix + ".S.2"), metrics=projection).edges().with_angle(along, False)
        checks.append((prefix + ".S.2", "space", tips))
        grown = metal.sized(0, nm(48))
        checks.append((prefix + ".S.3", "space",
                       (grown.space_check(value(prefix + ".S.3"), metrics=projection).edges()
                        .with_angle(along, False) - tips) & metal))
        checks.append((prefix + ".S.4", "space",
                       (grown.notch_check(value(prefix + ".S.4"), metrics=projection).edges()
                        .with_angle(along, False) - tips) & metal))
        checks.append((prefix + ".S.5", "space",
                       metal.space_check(nm(25), metrics=projection).edges().with_angle(across, False)
                       .with_length(0, value(prefix + ".S.5"), False)))
    elif re.match(r"^v[1-3]$", layer):
        level = int(layer[1])
        cut = regions[layer]
        below = regions["m%d" % level]
        above = regions["m%d" % (level + 1)]
        checks.append((prefix + ".W.1", "width", cut.width_check(value(prefix + ".W.1"))))
        checks.append((prefix + ".S.1", "space", cut.space_check(value(prefix + ".S.1"), metrics=projection)))
        # The deck's second S.1 check keeps pairs that do not interact with themselves, which selects nothing.
        aligned = cut.space_check(nm(27), metrics=projection).polygons()
        if level == 1:
            cap = ((above & cut.sized(nm(5) + 2)) - cut).sized(-nm(2.5)).sized(nm(2.5))
        else:
            cap = ((above & cut.sized(nm(5))) - cut).sized(-nm(2.5) + 1).sized(nm(2.5))
        capped = cut.edges() & cap
        uncapped = cut.edges().not_interacting(cap)
        checks.append((prefix + ".S.2", "space",
                       capped.space_check(value(prefix + ".S.2")).polygons() - aligned))
        checks.append((prefix + ".S.3", "space", uncapped.space_check(value(prefix + ".S.3"))))
        checks.append((prefix + ".S.4", "space", capped.separation_check(uncapped, value(prefix + ".S.4"))))
        below_name = "V%d.M%d.EN.1" % (level, level)
        if level == 1:
            # The deck gives this rule two values, 2 nm on both sides or 5 nm without an end cap.
            loose = enclosure_errors(below, cut, nm(2), projection)
            capped_below = ((below & cut.sized(nm(5))) - cut).sized(-nm(2.5) + 1).sized(nm(2.5) - 1)
            tight = enclosure_errors(below, cut, nm(5), projection).not_interacting(
                capped_below.sized(1))
            checks.append((below_name, "enclosure", loose + tight))
            above_name = "V1.M2.EN.2"
            checks.append((above_name, "enclosure", cut.not_interacting(cap.sized(2))))
        else:
            checks.append((below_name, "enclosure", enclosure_errors(below, cut, value(below_name), projection)))
            above_name = "V%d.M%d.EN.2" % (level, level + 1)
            if level == 2:
                checks.append((above_name, "enclosure", cut.not_interacting(cap.sized(2))))
            else:
                checks.append((above_name, "enclosure",
                               enclosure_errors(above, cut, value(above_name), projection)))
    elif re.match(r"^v[4-7]$", layer):
        level = int(layer[1])
        cut = regions[layer]
        below = regions["m%d" % level]
        checks.append((prefix + ".W.1", "width", cut.width_check(value(prefix + ".W.1"))))
        checks.append((prefix + ".S.1-2-3", "space", cut.space_check(value(prefix + ".S.1-2-3"))))
        below_name = "V%d.M%d.EN.1" % (level, level)
        checks.append((below_name, "enclosure", enclosure_errors(below, cut, value(below_name), projection)))
    return checks


# Read the technology LEF's rules of each routing layer
# Values in um as the LEF gives them: WIDTH, SPACING, AREA, the SPACINGTABLE's widths with the largest spacing of
# each row (its first row stands for SPACING where the layer has none), and the LEF58
# properties SPACING ... ENDOFLINE (end-of-line spacing), CORNERSPACING and EOLKEEPOUT. A routing layer that lacks
# WIDTH or SPACING, or a property of these three that cannot be read, stops the run.
def read_lef_rules(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"#[^\n]*", "", text)
    rules = {}
    for name, body in re.findall(r"^\s*LAYER (\w+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if not re.search(r"\bTYPE ROUTING\b", body):
            continue
        layer = {"eol": [], "corner": [], "keepout": []}
        for key in ("WIDTH", "SPACING", "AREA"):
            found = re.search(r"^\s*%s ([\d.]+) ;" % key, body, re.M)
            if found:
                layer[key.lower()] = float(found.group(1))
        table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)((?:\s*WIDTH\s+[\d.\s]+)+);", body)
        layer["table"] = []
        if table:
            for row in re.findall(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(2)):
                layer["table"].append((float(row[0]), max(float(value) for value in row[1].split())))
        if "spacing" not in layer and layer["table"]:
            layer["spacing"] = layer["table"][0][1]
        if "width" not in layer or "spacing" not in layer:
            fail("%s: layer %s has no WIDTH or SPACING" % (path, name))
        for kind, value in re.findall(r'PROPERTY (LEF58_SPACING|LEF58_CORNERSPACING|LEF58_EOLKEEPOUT)\s*"([^"]*)"',
                                      body):
            for rule in [part.split() for part in value.split(";") if part.strip()]:
                read_lef_property(path, name, kind, rule, layer)
        rules[name.lower()] = layer
    if not rules:
        fail("no routing layer read from " + path)
    return rules


def read_lef_property(path, name, kind, words, layer):
    def number(word):
        try:
            return float(word)
        except ValueError:
            fail("%s: layer %s: cannot read %s in %s" % (path, name, word, " ".join(words)))
    text = " ".join(words)
    if kind == "LEF58_SPACING" and "ENDOFLINE" in words:
        index = words.index("ENDOFLINE")
        within = words.index("WITHIN", index)
        end = number(words[words.index("ENDTOEND") + 1]) if "ENDTOEND" in words else number(words[1])
        layer["eol"].append({"space": number(words[1]), "width": number(words[index + 1]),
                             "within": number(words[within + 1]), "end": end, "text": text})
    elif kind == "LEF58_CORNERSPACING" and words[:2] == ["CORNERSPACING", "CONVEXCORNER"]:
        pairs = [(number(words[k + 1]), number(words[k + 3])) for k in range(len(words))
                 if words[k] == "WIDTH" and k + 3 < len(words) and words[k + 2] == "SPACING"]
        if not pairs:
            fail("%s: layer %s: no WIDTH and SPACING in %s" % (path, name, text))
        layer["corner"].append({"space": max(space for width, space in pairs), "text": text})
    elif kind == "LEF58_EOLKEEPOUT" and words[0] == "EOLKEEPOUT" and words[2] == "EXTENSION":
        layer["keepout"].append({"width": number(words[1]), "backward": number(words[3]),
                                 "side": number(words[4]), "forward": number(words[5]),
                                 "corner_only": "CORNERONLY" in words, "text": text})
    elif kind != "LEF58_SPACING":
        fail("%s: layer %s: cannot read %s %s" % (path, name, kind, text))


# Run the technology LEF's rules of a metal layer on a window
# Sign-off's routing check runs the router's checker with the LEF's rules, which ask more than the deck in places
# (M4 corner to corner 40 nm, where the deck asks 24), so a marker may stand as meeting the rules only where the GDS
# meets both. Each rule is checked on the merged GDS metal, at least as strictly as the LEF states it: a condition
# that narrows a rule (CORNERONLY's reach, PARALLELEDGE, the spacing table's run length) is left out, so that the rule
# applies more widely, and corner spacing takes the largest of its spacing values. End-of-line spacing is measured,
# as the router measures it, to the edges of other shapes that face the line end in the region ahead of it, and
# end-to-end spacing where that edge is itself a line end. Same-net shapes that the GDS does not merge count as
# separate shapes. Returns (rule, region or edge pairs) for each rule that the layer has.
def lef_checks(layouts, name, metal, window):
    layer = name.lower()
    rules = layouts.lef_rules.get(layer)
    if rules is None:
        return None
    nm = layouts.nm
    um = lambda value: nm(value * 1000)
    euclidian = db.Region.Euclidian
    checks = [("LEF WIDTH %g" % rules["width"], metal.width_check(um(rules["width"])))]
    spacing = [(0.0, rules["spacing"])] + rules["table"]
    flagged = db.EdgePairs()
    for width, space in spacing:
        pairs = metal.isolated_check(um(space), False, euclidian)
        if width > 0:
            half = (um(width) - 1) // 2
            wide = metal.sized(-half).sized(half)
            pairs = db.EdgePairs([pair for pair in pairs.each()
                                  if db.Edges([pair.first, pair.second]).interacting(wide).count() > 0])
        flagged += pairs
    checks.append(("LEF SPACING %s" % ", ".join("%g at width %g" % (space, width) for width, space in spacing),
                   flagged))
    if "area" in rules:
        limit = int(round(rules["area"] / layouts.dbu ** 2))
        border = db.Region(window) - db.Region(window.enlarged(-1, -1))
        checks.append(("LEF AREA %g" % rules["area"], metal.with_area(0, limit, False).not_interacting(border)))
    for rule in rules["corner"]:
        corners = db.EdgePairs()
        for pair in metal.isolated_check(um(rule["space"]), False, euclidian).each():
            if not overlap(pair.first, pair.second, 0) and not overlap(pair.first, pair.second, 1):
                corners.insert(pair)
        checks.append(("LEF " + rule["text"], corners))
    polygons = list(metal.each())
    for rule in rules["eol"]:
        found = db.Region()
        for index, polygon in enumerate(polygons):
            for edge, outward in line_ends(polygon, um(rule["width"])):
                facing_out = (-outward[0], -outward[1])
                for other_index, other in enumerate(polygons):
                    if other_index == index:
                        continue
                    ends = {edge_key(end) for end, out in line_ends(other, um(rule["width"]))}
                    for facing, out in outward_edges(other):
                        if out != facing_out:
                            continue
                        depth = um(rule["end"]) if edge_key(facing) in ends else um(rule["space"])
                        box = zone(edge, outward, um(rule["within"]), 0, depth)
                        if edge_inside(facing, box):
                            found.insert(box)
        checks.append(("LEF " + rule["text"], found))
    for rule in rules["keepout"]:
        found = db.Region()
        for index, polygon in enumerate(polygons):
            for edge, outward in line_ends(polygon, um(rule["width"])):
                keepout = zone(edge, outward, um(rule["side"]), um(rule["backward"]), um(rule["forward"]))
                for other_index, other in enumerate(polygons):
                    if other_index == index:
                        continue
                    if rule["corner_only"]:
                        hit = any(keepout.contains(point) and not on_edge(keepout, point)
                                  for point in other.each_point_hull())
                    else:
                        hit = overlaps(other, keepout)
                    if hit:
                        found.insert(keepout)
        checks.append(("LEF " + rule["text"], found))
    return checks


# Tell whether two edges' extents overlap along an axis (0 for x, 1 for y) by more than a point
def overlap(first, second, axis):
    low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x)) if axis == 0 else \
        max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
    high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x)) if axis == 0 else \
        min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
    return high > low


# List a polygon's line ends: edges shorter than the end-of-line width between two convex corners, each with its
# outward direction. Hull points run clockwise, so the inside lies to the right of each edge.
def line_ends(polygon, width):
    points = list(polygon.each_point_hull())
    count = len(points)
    ends = []
    for k in range(count):
        before, start, end, after = points[k - 1], points[k], points[(k + 1) % count], points[(k + 2) % count]
        if (end - start).length() >= width or (end - start).length() == 0:
            continue
        if cross(start - before, end - start) < 0 and cross(end - start, after - end) < 0:
            direction = end - start
            length = direction.length()
            outward = (int(round(-direction.y / length)), int(round(direction.x / length)))
            ends.append((db.Edge(start, end), outward))
    return ends


# List a polygon's hull edges, each with its outward direction
def outward_edges(polygon):
    points = list(polygon.each_point_hull())
    edges = []
    for k in range(len(points)):
        start, end = points[k], points[(k + 1) % len(points)]
        direction = end - start
        length = direction.length()
        if length:
            edges.append((db.Edge(start, end), (int(round(-direction.y / length)), int(round(direction.x / length)))))
    return edges


def edge_key(edge):
    return tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))


# Tell whether an edge runs inside a box, off its border, over more than a point
def edge_inside(edge, box):
    x1, x2 = sorted((edge.p1.x, edge.p2.x))
    y1, y2 = sorted((edge.p1.y, edge.p2.y))
    if x1 == x2:
        return box.left < x1 < box.right and max(y1, box.bottom) < min(y2, box.top)
    if y1 == y2:
        return box.bottom < y1 < box.top and max(x1, box.left) < min(x2, box.right)
    return False


def cross(first, second):
    return first.x * second.y - first.y * second.x


# The box in front of a line end: along the edge widened by side on both ends, from backward behind it to forward
# beyond it
def zone(edge, outward, side, backward, forward):
    x1, x2 = sorted((edge.p1.x, edge.p2.x))
    y1, y2 = sorted((edge.p1.y, edge.p2.y))
    if outward[0] != 0:
        x = edge.p1.x
        near, far = (x - outward[0] * backward, x + outward[0] * forward)
        return db.Box(min(near, far), y1 - side, max(near, far), y2 + side)
    y = edge.p1.y
    near, far = (y - outward[1] * backward, y + outward[1] * forward)
    return db.Box(x1 - side, min(near, far), x2 + side, max(near, far))


def overlaps(polygon, box):
    if box.empty() or box.width() == 0 or box.height() == 0:
        return False
    return not (db.Region(polygon) & db.Region(box)).is_empty()


def on_edge(box, point):
    return point.x in (box.left, box.right) or point.y in (box.bottom, box.top)


# Select the polygons below the deck's area
# A polygon cut by the window's edge is left out, since its area in the window is not its own.
def small_polygons(layouts, metal, rule, window):
    if rule not in layouts.values:
        fail("rule %s has no value in the deck" % rule)
    limit = int(round(layouts.values[rule] / (1000.0 * layouts.dbu) ** 2))
    border = db.Region(window) - db.Region(window.enlarged(-1, -1))
    return metal.with_area(0, limit, False).not_interacting(border)


# Select the cuts that the metal encloses by less than the value on two opposite sides
def enclosure_errors(metal, cut, distance, metrics):
    connected = metal.enclosing_check(cut, distance, metrics=metrics,
                                      rect_filter=db.Region.TwoConnectedSidesAllowed).edges()
    single = metal.enclosing_check(cut, distance, metrics=metrics,
                                   rect_filter=db.Region.OneSideAllowed).edges()
    return cut.interacting(connected - single)


# Layers that a layer's checks read
def check_layers(name):
    layer = name.lower()
    found = re.match(r"^v(\d)$", layer)
    if found:
        level = int(found.group(1))
        return [layer, "m%d" % level, "m%d" % (level + 1)]
    return [layer]


def touches(result, probe):
    if isinstance(result, db.EdgePairs):
        return result.polygons(1).interacting(probe).count() > 0
    return result.interacting(probe).count() > 0


# Find the shapes of one source near a marker in the layout and in the abstracts
# In the GDS the wires carry their net's name and the cells their instance's name; the vias carry none, so a via
# belongs to a net when its pads touch the net's wires or another via of the net. For a cell the abstract is its
# LEF pins and obstructions, and for a block pin its DEF pin shape, which the kit's layer map puts on datatype 251.
PIN_DATATYPE = 251
METALS = ["m%d" % level for level in range(1, 10)]


class Source:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.layout = db.Region()
        self.abstract = db.Region()
        self.parts = []
        self.master = ""
        self.empty = False
        self.found = False
        self.detail = ""

    def label(self):
        if self.master:
            return "%s:%s (%s)" % (self.kind, self.name, self.master)
        return "%s:%s" % (self.kind, self.name)


def instance_region(instance, index):
    region = db.Region()
    for trans in instance.cell_inst.each_cplx_trans():
        region += db.Region(instance.cell.begin_shapes_rec(index)).transformed(trans)
    return region


def named_region(layouts, index, name, window):
    region = db.Region()
    for shape in layouts.top.shapes(index).each_touching(window):
        if shape.has_prop_id() and strip_escapes(str(shape.property(1))) == name:
            region.insert(shape.polygon)
    return region


def net_region(layouts, net, layer, window):
    name = strip_escapes(net)
    layers = [metal for metal in METALS if layouts.layer_index(metal) is not None]
    grown = {metal: named_region(layouts, layouts.layer_index(metal), name, window) for metal in layers}
    target = layer.lower()
    grown.setdefault(target, db.Region())

    # Add the vias that touch the net, until no more join
    pending = [instance for instance in layouts.top.each_touching_inst(window)
               if instance.cell.name.startswith("VIA")]
    changed = True
    while changed:
        changed = False
        for instance in list(pending):
            pads = {metal: instance_region(instance, layouts.layer_index(metal)) for metal in layers}
            if any(not pads[metal].is_empty() and pads[metal].interacting(grown[metal]).count() > 0
                   for metal in layers):
                pending.remove(instance)
                changed = True
                for metal in layers:
                    grown[metal] += pads[metal]
                if target not in layers and layouts.layer_index(target) is not None:
                    grown[target] += instance_region(instance, layouts.layer_index(target))
    return (grown[target] & db.Region(window)).merged()


def find_instance(layouts, name, window):
    wanted = strip_escapes(name)
    for instance in layouts.top.each_touching_inst(window):
        if instance.has_prop_id() and strip_escapes(str(instance.property(1))) == wanted:
            return instance
    return None


def resolve_source(layouts, kind, name, layer, window):
    source = Source(kind, name)
    clip = db.Region(window)
    index = layouts.layer_index(layer)
    if kind == "net":
        source.layout = net_region(layouts, name, layer, window)
        source.abstract = source.layout
        source.found = True
    elif kind in ("inst", "iterm"):
        instance_name, pin = (name, None) if kind == "inst" else name.rsplit("/", 1)
        instance = find_instance(layouts, instance_name, window)
        if instance is None:
            source.detail = "no instance %s in the GDS near the marker" % instance_name
            return source
        source.master = instance.cell.name
        source.empty = instance.cell.is_empty()
        if layouts.abstracts.cell(source.master) is None:
            source.detail = "master %s has none of the LEFs read" % source.master
            return source
        if index is not None:
            source.layout = (instance_region(instance, index) & clip).merged()
        trans = instance.cplx_trans
        pins = layouts.abstract_region(source.master, layer.upper(), "PIN", pin and strip_escapes(pin))
        obstructions = layouts.abstract_region(source.master, layer.upper(), "OBS")
        source.parts = [("LEF PIN", (pins.transformed(trans) & clip).merged()),
                        ("LEF OBS", (obstructions.transformed(trans) & clip).merged())]
        source.abstract = (source.parts[0][1] + source.parts[1][1]).merged()
        source.found = True
    elif kind == "bterm":
        source.layout = net_region(layouts, name, layer, window)
        pin_region = db.Region()
        if layer.lower() in layouts.deck_layers:
            pin_index = layouts.gds.find_layer(layouts.deck_layers[layer.lower()][0], PIN_DATATYPE)
            if pin_index is not None:
                pin_region = (named_region(layouts, pin_index, strip_escapes(name), window) & clip).merged()
        source.parts = [("DEF pin", pin_region)]
        source.abstract = (source.layout + pin_region).merged()
        source.found = True
    else:
        source.detail = "obstruction %s has no counterpart that the GDS names" % name
    return source


# Name the layout's shapes on one layer at a box, with the net, via or cell that each belongs to
def shapes_at(layouts, layer, probe_box, sources=(), limit=6):
    index = layouts.layer_index(layer)
    if index is None:
        return "none"
    names = []
    shapes = layouts.top.begin_shapes_rec_touching(index, probe_box)
    while not shapes.at_end():
        shape = shapes.shape()
        bbox = box_text(shape.bbox().transformed(shapes.trans()), layouts.dbu)
        path = list(shapes.path())
        if not path:
            owner = "net %s" % strip_escapes(str(shape.property(1))) if shape.has_prop_id() else "unnamed shape"
            names.append("%s wire %s" % (owner, bbox))
        elif path[0].inst().cell.name.startswith("VIA"):
            pad = db.Region(shape.polygon.transformed(shapes.trans()))
            owners = [strip_escapes(source.name) for source in sources if source.kind in ("net", "bterm")
                      and source.layout.interacting(pad).count() > 0]
            names.append("%s pad %s%s" % (path[0].inst().cell.name, bbox,
                                          " of net %s" % "/".join(owners) if owners else ""))
        else:
            instance = path[0].inst()
            names.append("cell %s (%s) %s" % (strip_escapes(str(instance.property(1))), instance.cell.name, bbox))
        shapes.next()
    text = ", ".join(sorted(set(names))[:limit])
    if len(set(names)) > limit:
        text += " and %d more" % (len(set(names)) - limit)
    return text or "none"


def box_text(box, dbu):
    box = box.to_dtype(dbu)
    return "(%.4f,%.4f)-(%.4f,%.4f)" % (box.left, box.bottom, box.right, box.top)


def region_text(region, dbu, limit=3):
    boxes = [box_text(polygon.bbox(), dbu) for polygon in region.each()]
    text = " ".join(boxes[:limit])
    if len(boxes) > limit:
        text += " and %d more" % (len(boxes) - limit)
    return text or "none"


# Measure the smallest gap across the marker box
def measure_gap(region, probe, dbu, reach):
    pairs = region.space_check(reach)
    gaps = [pair.distance() for pair in pairs.each() if db.Region(pair.polygon(1)).interacting(probe).count() > 0]
    if not gaps:
        return None
    return min(gaps) * dbu * 1000


# Tell whether the layout has metal across the marker box
# A box of zero width is a line, which counts as filled when the metal on one side of it runs along its length.
def filled(box, metal):
    if box.area() > 0:
        return (db.Region(box) - metal).is_empty()
    if box.width() == 0 and box.height() == 0:
        return False
    if box.width() == 0:
        sides = [db.Box(box.left - 1, box.bottom, box.left, box.top),
                 db.Box(box.left, box.bottom, box.left + 1, box.top)]
    else:
        sides = [db.Box(box.left, box.bottom - 1, box.right, box.bottom),
                 db.Box(box.left, box.top, box.right, box.top + 1)]
    return any((db.Region(side) - metal).is_empty() for side in sides)


# List the deck's values of one family on one layer
def deck_values(layouts, layer, kind):
    names = {"space": r"\.S\.", "width": r"\.W\.", "area": r"\.A\.", "enclosure": r"\.EN\."}.get(kind)
    if names is None:
        return ""
    pattern = re.compile("^" + layer.upper() + names)
    return ", ".join("%s %g" % (rule, value) for rule, value in sorted(layouts.values.items())
                     if pattern.match(rule))


# List the technology LEF's values of one metal layer
def lef_values(layouts, layer):
    rules = layouts.lef_rules.get(layer.lower())
    if not rules:
        return "none"
    return "; ".join(["WIDTH %g, SPACING %g" % (rules["width"], rules["spacing"])] +
                     [rule["text"] for kind in ("eol", "corner", "keepout") for rule in rules[kind]])


def family(marker):
    if marker.kind in SHORT_TYPES:
        return "short"
    if marker.kind in SPACING_TYPES:
        return "space"
    if marker.kind in WIDTH_TYPES:
        return "width"
    if marker.kind in AREA_TYPES:
        return "area"
    if marker.kind in ENCLOSURE_TYPES:
        return "enclosure"
    return "other"


# Classify one marker against the layout
def classify(layouts, marker, margin):
    dbu = layouts.dbu
    box = marker.box.to_itype(dbu)
    tolerance = layouts.nm(1)
    probe_box = box.enlarged(tolerance, tolerance)
    probe = db.Region(probe_box)
    reach = int(round(margin / dbu))
    window = box.enlarged(reach, reach)
    layer = marker.layer
    if layouts.layer_index(layer) is None and layer.lower() not in layouts.deck_layers:
        marker.key = "layer %s not in the deck" % layer
        marker.reason = "the deck names no GDS layer for %s" % layer
        return
    kind = family(marker)

    # Resolve the sources
    reach = layouts.nm(200)
    nearby = box.enlarged(reach, reach)
    sources = [resolve_source(layouts, source_kind, name, layer, nearby) for source_kind, name in marker.sources]
    near = db.Region(box.enlarged(layouts.nm(50), layouts.nm(50)))
    for source in sources:
        source.layout_touch = source.found and source.layout.interacting(probe).count() > 0
        source.abstract_touch = source.found and source.abstract.interacting(probe).count() > 0
        source.near = source.found and (source.layout + source.abstract).interacting(near).count() > 0
    labels = " ".join(source.label() for source in sources)

    # Run the deck's checks of the layer around the marker
    regions = {name: layouts.window_region(name, window) for name in check_layers(layer)}
    regions["window"] = window
    metal = regions[layer.lower()]
    flagged = []
    families = set()
    for rule, rule_family, result in layer_checks(layouts, layer, regions):
        families.add(rule_family)
        if touches(result, probe):
            flagged.append(rule)
    marker.rules = " ".join(flagged)
    gap = measure_gap(metal, probe, dbu, layouts.nm(100))
    marker.gap = "" if gap is None else "%.1f" % gap
    missing = [source for source in sources if source.abstract_touch and not source.layout_touch]
    unresolved = [source for source in sources if not source.found]
    absent = [source for source in sources if source.found and not source.near]
    covered = filled(box, metal)

    # Decide shorts by the overlap of the two sources in the GDS
    if kind == "short":
        if len(sources) >= 2 and all(source.layout_touch for source in sources):
            overlap = sources[0].layout & sources[1].layout & probe
            if not overlap.is_empty():
                marker.verdict = "real"
                marker.key = "short in GDS"
                marker.reason = "GDS shapes of %s and %s overlap at %s on %s" % (
                    sources[0].label(), sources[1].label(), region_text(overlap, dbu), layer)
                return
        if missing:
            describe_missing(marker, missing, layer, dbu)
            return
        if len(sources) >= 2 and all(source.layout_touch for source in sources):
            marker.verdict = "not-in-GDS"
            marker.key = "shapes touch the box but do not overlap in GDS"
            marker.reason = "in GDS %s and %s do not overlap at the box" % (sources[0].label(), sources[1].label())
            return
        marker.key = "short sources not found in GDS"
        marker.reason = "sources %s: %s" % (labels, "; ".join(
            "%s %s" % (source.label(), source.detail or ("in GDS at the box" if source.layout_touch else
                                                         "has no shape at the box in the GDS or its LEF"))
            for source in sources))
        return

    # Decide the other markers by the deck's checks, then by the sources
    if flagged:
        marker.verdict = "real"
        marker.key = "deck %s flags the box" % " ".join(flagged)
        marker.reason = "deck checks %s flag the GDS at the box on %s, gap %s nm; shapes at the box: %s" % (
            " ".join(flagged), layer, marker.gap or "n/a", shapes_at(layouts, layer, probe_box, sources))
        return
    if missing:
        describe_missing(marker, missing, layer, dbu)
        return
    if unresolved or absent or not sources:
        marker.key = "sources not found"
        marker.reason = "sources %s: %s" % (labels or "none", "; ".join(
            source.detail or "no shape of %s within 50 nm of the box" % source.label()
            for source in unresolved + absent)
            or "the marker names no source")
        return
    if covered:
        joined = metal.interacting(probe)
        nets = sorted({strip_escapes(source.name) for source in sources
                       if source.kind in ("net", "bterm") and source.layout.interacting(joined).count() > 0})
        cells = [source for source in sources if source.master and source.layout.interacting(joined).count() > 0]
        if len(nets) >= 2:
            marker.verdict = "real"
            marker.key = "different nets joined in GDS"
            marker.reason = "one %s polygon %s covers the box and joins nets %s" % (
                layer, region_text(joined, dbu), " ".join(nets))
            return
        if nets and cells:
            marker.key = "wire joins a cell shape"
            marker.reason = "one %s polygon %s covers the box and joins net %s with %s, and the cell's pin " \
                "nets are not read" % (layer, region_text(joined, dbu), nets[0], cells[0].label())
            return
        marker.verdict = "not-in-GDS"
        if kind == "width":
            marker.key = "narrow piece merged into wider metal in GDS"
            marker.reason = "the narrow piece at the box is part of the %s polygon %s in the GDS, which no width " \
                "check of the deck flags (deck %s); shapes at the box: %s" % (
                    layer, region_text(joined, dbu), deck_values(layouts, layer, kind),
                    shapes_at(layouts, layer, probe_box, sources))
        else:
            marker.key = "gap filled in GDS"
            marker.reason = "the box is covered by the %s polygon %s in the GDS, so the gap that the checker saw " \
                "is not there; shapes at the box: %s" % (layer, region_text(joined, dbu),
                                                        shapes_at(layouts, layer, probe_box, sources))
        return
    if kind in families:
        if re.match(r"^v\d$", layer.lower()):
            marker.key = "no LEF check for %s on %s" % (marker.kind, layer)
            marker.reason = "the GDS meets the deck at the box, gap %s nm (deck %s), and the LEF's cut rules are " \
                "not checked here; shapes at the box: %s" % (marker.gap or "n/a", deck_values(layouts, layer, kind),
                                                            shapes_at(layouts, layer, probe_box, sources))
            return
        lef = lef_checks(layouts, layer, metal, window)
        if lef is None:
            marker.key = "layer %s not in the LEF" % layer
            marker.reason = "the technology LEF has no routing layer %s" % layer
            return
        broken = [rule for rule, result in lef if touches(result, probe)]
        if broken:
            marker.verdict = "real"
            marker.key = "GDS meets the deck, not the LEF"
            marker.reason = "no %s check of the deck flags the GDS at the box (deck %s), but the technology " \
                "LEF's %s does, gap %s nm; shapes at the box: %s" % (
                    layer, deck_values(layouts, layer, kind), "; ".join(broken), marker.gap or "n/a",
                    shapes_at(layouts, layer, probe_box, sources))
            marker.rules = " ".join(flagged + ["LEF"])
            return
        differs = [source for source in sources if source.master
                   and not (source.abstract ^ source.layout).interacting(probe.sized(layouts.nm(40))).is_empty()]
        marker.verdict = "meets-rule"
        if differs:
            marker.key = "GDS meets the deck and the LEF, abstract of %s differs" % " ".join(
                sorted({source.master for source in differs}))
        else:
            marker.key = "GDS meets the deck and the LEF"
        marker.reason = "no %s check of the deck or of the technology LEF flags the GDS at the box, gap %s nm " \
            "(deck %s; LEF %s); shapes at the box: %s" % (layer, marker.gap or "n/a",
                                                        deck_values(layouts, layer, kind), lef_values(layouts, layer),
                                                        shapes_at(layouts, layer, probe_box, sources))
        return
    marker.key = "no deck check for %s on %s" % (marker.kind, layer)
    marker.reason = "the deck's translated checks of %s cover %s, not %s" % (
        layer, " ".join(sorted(families)) or "nothing", kind)


def describe_missing(marker, missing, layer, dbu):
    probe = db.Region(marker.box.to_itype(dbu)).sized(4)
    parts = []
    masters = []
    for source in missing:
        what = [(kind, region) for kind, region in source.parts if region.interacting(probe).count()]
        if source.empty:
            layout = "the cell is empty in the GDS, since the kit ships no layout for it"
        else:
            layout = "GDS %s of the %s near the box: %s" % (layer, "cell" if source.master else "net",
                                                            region_text(source.layout, dbu))
        parts.append("%s: %s on %s at the box; %s" % (
            source.label(), " and ".join("%s %s" % (kind, region_text(region, dbu)) for kind, region in what)
            or "abstract shape", layer, layout))
        masters.append(" ".join([source.master or source.kind] + [kind for kind, region in what]
                                + (["(no layout in the kit)"] if source.empty else [])))
    marker.verdict = "not-in-GDS"
    marker.key = "%s not in GDS" % ", ".join(sorted(set(masters)))
    marker.reason = "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Classify the router checker's markers against the GDS")
    parser.add_argument("report")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--deck", default=os.path.join(platform, "drc", "asap7.lydrc"))
    parser.add_argument("--lef", action="append", help="cell LEF, in place of the default list")
    parser.add_argument("--csv", help="per-marker CSV")
    parser.add_argument("--summary", help="summary CSV")
    parser.add_argument("--examples", type=int, default=3)
    parser.add_argument("--margin", type=float, default=0.5, help="window around a marker, um")
    arguments = parser.parse_args()

    # Read the report
    start = time.time()
    markers = read_report(arguments.report)
    print("markers: %d markers read from %s" % (len(markers), arguments.report))
    by_type = collections.Counter(marker.kind for marker in markers)
    by_layer = collections.Counter((marker.kind, marker.layer) for marker in markers)
    print("markers: by type")
    for kind, count in by_type.most_common():
        print("  %-32s %6d" % (kind, count))
    print("markers: by type and layer")
    for (kind, layer), count in sorted(by_layer.items()):
        print("  %-32s %-4s %6d" % (kind, layer, count))

    # Read the layout and the abstracts
    lefs = arguments.lef or [os.path.join(platform, "lef", name) for name in CELL_LEFS]
    lefs = [os.path.join(platform, "lef", TECH_LEF)] + lefs
    print("markers: reading %s and %d LEFs" % (arguments.gds, len(lefs)))
    layouts = Layouts(arguments.gds, arguments.top, lefs, arguments.deck)
    print("markers: layout read in %.0f s" % (time.time() - start))

    # Classify each marker
    for count, marker in enumerate(markers, 1):
        try:
            classify(layouts, marker, arguments.margin)
        except Exception as error:
            marker.verdict = "unclear"
            marker.key = "classifier error"
            marker.reason = "%s: %s" % (type(error).__name__, error)
        if count % 500 == 0:
            print("markers: %d of %d classified" % (count, len(markers)))

    # Write the markers
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["marker", "line", "type", "layer", "x1", "y1", "x2", "y2", "sources", "verdict",
                             "class", "deck rules", "gap nm", "reason"])
            for marker in markers:
                box = marker.box
                writer.writerow([marker.number, marker.line, marker.kind, marker.layer,
                                 "%.4f" % box.left, "%.4f" % box.bottom, "%.4f" % box.right, "%.4f" % box.top,
                                 " ".join("%s:%s" % source for source in marker.sources), marker.verdict,
                                 marker.key, marker.rules, marker.gap, marker.reason])

    # Summarize by class
    groups = collections.OrderedDict()
    for marker in sorted(markers, key=lambda item: (item.verdict, item.kind, item.layer, item.key)):
        groups.setdefault((marker.verdict, marker.kind, marker.layer, marker.key), []).append(marker)
    print("markers: summary")
    print("  %-10s %-26s %-5s %6s  %s" % ("verdict", "type", "layer", "count", "class"))
    for (verdict, kind, layer, key), members in groups.items():
        print("  %-10s %-26s %-5s %6d  %s" % (verdict, kind, layer, len(members), key))
    print("markers: examples")
    for (verdict, kind, layer, key), members in groups.items():
        print("  %s, %s on %s, %s:" % (verdict, kind, layer, key))
        for marker in members[:arguments.examples]:
            print("    #%d %s %s: %s" % (marker.number, box_text(marker.box.to_itype(layouts.dbu), layouts.dbu),
                                        " ".join("%s:%s" % source for source in marker.sources), marker.reason))
    if arguments.summary:
        with open(arguments.summary, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["verdict", "type", "layer", "count", "class", "example"])
            for (verdict, kind, layer, key), members in groups.items():
                writer.writerow([verdict, kind, layer, len(members), key, members[0].reason])

    # Report the outcome
    verdicts = collections.Counter(marker.verdict for marker in markers)
    line = "%d markers: %d real, %d not in GDS, %d meet the deck and the LEF, %d unclear" % (
        len(markers), verdicts["real"], verdicts["not-in-GDS"], verdicts["meets-rule"], verdicts["unclear"])
    print("markers: done in %.0f s" % (time.time() - start))
    if verdicts["real"] or verdicts["unclear"]:
        print("MARKERS FAIL " + line)
        sys.exit(1)
    print("MARKERS PASS " + line)


if __name__ == "__main__":
    main()
