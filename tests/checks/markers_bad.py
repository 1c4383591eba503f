#!/usr/bin/env python3
# Loupe-AWB bad layout for the router-marker classification's self-test
#
# Takes the first marker that the classification found to meet the rules between two nets, and moves the first net's
# shape at the marker 6 nm towards the second net's shape, so that the gap falls below the layer's least spacing.
# Writes the GDS with that one shape moved and prints the marker's number.

import csv
import re
import sys

import klayout.db as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
SHIFT_NM = 6


def fail(message):
    sys.exit("markers_bad: " + message)


source, table, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu

for row in csv.DictReader(open(table)):
    nets = re.findall(r"net:(\S+)", row["sources"])
    if row["verdict"] != "meets-rule" or len(nets) != 2 or nets[0] == nets[1] or row["layer"] not in LAYERS:
        continue
    index = layout.find_layer(*LAYERS[row["layer"]])
    box = db.DBox(float(row["x1"]), float(row["y1"]), float(row["x2"]), float(row["y2"])).to_itype(dbu)
    box = box.enlarged(db.Vector(2, 2))
    shapes = {net: [] for net in nets}
    for shape in top.shapes(index).each_touching(box):
        name = shape.property(1) if shape.has_prop_id() else None
        name = name.replace("\\", "") if isinstance(name, str) else name
        for net in nets:
            if name == net.replace("\\", ""):
                shapes[net].append(shape)
    if len(shapes[nets[0]]) != 1 or len(shapes[nets[1]]) < 1:
        continue
    moved, other = shapes[nets[0]][0], shapes[nets[1]][0].bbox()
    first = moved.bbox()
    step = int(round(SHIFT_NM / 1000.0 / dbu))
    if first.right <= other.left:
        vector = db.Vector(step, 0)
    elif first.left >= other.right:
        vector = db.Vector(-step, 0)
    elif first.top <= other.bottom:
        vector = db.Vector(0, step)
    elif first.bottom >= other.top:
        vector = db.Vector(0, -step)
    else:
        continue
    moved.transform(db.Trans(vector))
    layout.write(target)
    print("markers_bad: marker %s, %s shape %s of net %s moved by %s towards net %s" % (
        row["marker"], row["layer"], first.to_dtype(dbu), nets[0], vector.to_dtype(dbu), nets[1]))
    sys.exit(0)
fail("no marker between two nets meets the rules with one shape of the first net at it")
