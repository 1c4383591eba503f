#!/usr/bin/env python3
# Loupe-AWB abstract check
#
# Usage: check_abstract.py DEF LEF
# Fails if any M7 obstruction or pin shape of the abstract covers a reserved M7 track, which the top level owns.

import re
import sys

LAYER = "M7"
PERIOD = 3
WIDTH = 0.024


def fail(message):
    print("ABSTRACT FAIL " + message)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: check_abstract.py DEF LEF")
def_file, lef_file = sys.argv[1:]

# Read the track grid from the DEF
try:
    def_text = open(def_file).read()
    lef_text = open(lef_file).read()
except OSError as error:
    fail(str(error))
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % LAYER, def_text, re.M)
if not units or not tracks:
    fail("no units or %s tracks in %s" % (LAYER, def_file))
dbu = int(units.group(1))
start, count, step = (int(value) for value in tracks.groups())
reserved = [(start + index * step) / dbu for index in range(0, count, PERIOD)]
print("abstract: %d %s tracks, %d reserved" % (count, LAYER, len(reserved)))

# Collect the abstract's shapes on the layer
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", lef_text, re.M | re.S)
if not macro:
    fail("no MACRO in " + lef_file)
shapes = []
layer = None
for line in macro.group(2).splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and layer == LAYER:
        try:
            shapes.append([float(value) for value in words[1:5]])
        except ValueError:
            fail("unreadable line: " + line.strip())
    elif words[0] in ("PIN", "OBS", "END"):
        layer = None
print("abstract: %d %s shapes in %s" % (len(shapes), LAYER, macro.group(1)))

# Check each shape against each reserved track
hits = []
for x1, y1, x2, y2 in shapes:
    for center in reserved:
        if min(x1, x2) < center + WIDTH / 2 and max(x1, x2) > center - WIDTH / 2:
            hits.append((center, x1, y1, x2, y2))
for hit in hits[:10]:
    print("abstract: track at %.3f um covered by RECT %.3f %.3f %.3f %.3f" % hit)
if hits:
    fail("%d %s shapes cover reserved tracks" % (len(hits), LAYER))
print("ABSTRACT PASS no %s shape of the abstract covers any of the %d reserved tracks" % (LAYER, len(reserved)))
