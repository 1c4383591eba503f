#!/usr/bin/env python3
# Loupe-AWB router-marker case: a corner-spacing gap that meets the deck and may break the LEF
#
# Writes a GDS whose top cell holds two M4 wires of two nets on adjacent tracks, 24 nm apart across the tracks, the
# second starting a given distance along the track after the first ends, and the router checker's report of one
# Corner Spacing marker on the box between their facing corners. The deck's M4 checks, which measure across and
# along the tracks, pass any such pair, while the technology LEF asks 40 nm from corner to corner. Arguments: the
# distance along the track in nm, the GDS and the report to write.

import sys

import klayout.db as db

TOP = "loupe_awb"
M4 = (40, 0)
DBU = 0.00025
ORIGIN_NM = (10000, 10000)


def nm(value):
    return int(round(value / 1000.0 / DBU))


along, gds, report = float(sys.argv[1]), sys.argv[2], sys.argv[3]
layout = db.Layout()
layout.dbu = DBU
top = layout.create_cell(TOP)
index = layout.layer(*M4)
x0, y0 = ORIGIN_NM
wires = {"net_a": (x0, y0, x0 + 400, y0 + 24),
         "net_b": (x0 + 400 + along, y0 + 48, x0 + 800 + along, y0 + 72)}
for name, (x1, y1, x2, y2) in wires.items():
    properties = layout.properties_id([[1, name]])
    top.shapes(index).insert(db.Box(nm(x1), nm(y1), nm(x2), nm(y2)), properties)
layout.write(gds)
with open(report, "w") as handle:
    handle.write("violation type: Corner Spacing\n")
    handle.write("\tsrcs: net:net_a net:net_b\n")
    handle.write("\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer M4\n" % (
        (x0 + 400) / 1000.0, (y0 + 24) / 1000.0, (x0 + 400 + along) / 1000.0, (y0 + 48) / 1000.0))
print("markers_lef_case: M4 wires of net_a and net_b 24 nm apart across the tracks and %g nm along them, "
      "%.1f nm corner to corner" % (along, (along ** 2 + 24 ** 2) ** 0.5))
