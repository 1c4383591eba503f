#!/usr/bin/env python3
# Loupe-AWB count of the DRC windows that sign-off runs have checked
#
# Sign-off's drc check runs the deck on clipped GDS windows (drc/windowN.gds in each run's folder), one cell of a grid
# that divides the die into windows of at most 10 um: 18 x 12 on this die of 178.518 x 119.012 um. Each window is
# placed on that grid by the centre of its smallest layer extent, since layers that cross the window reach a little
# beyond it in the clip. Prints the windows of each folder and the distinct ones of all; exits 1 on a folder without
# windows, a window without shapes, or a folder whose windows do not fall in distinct cells.
import glob
import os
import sys

import math

import klayout.db as db

DIE_UM = (178.518, 119.012)
COLUMNS, ROWS = (math.ceil(size / 10.0) for size in DIE_UM)
STEP_X, STEP_Y = DIE_UM[0] / COLUMNS, DIE_UM[1] / ROWS


def window_cell(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    best = None
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if best is None or box.area() < best.area():
            best = box
    if best is None:
        sys.exit("drc_windows: %s has no shapes" % path)
    centre = best.center()
    return int(centre.x // STEP_X), int(centre.y // STEP_Y)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py DRC_FOLDER...")
    seen = set()
    for folder in sys.argv[1:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit("drc_windows: no windows in %s" % folder)
        cells = {window_cell(path) for path in paths}
        if len(cells) != len(paths):
            sys.exit("drc_windows: %s: %d windows fall in %d cells" % (folder, len(paths), len(cells)))
        new = len(cells - seen)
        seen |= cells
        print("drc_windows: %s: %d windows, %d cells, %d not in the folders before, %d distinct so far"
              % (folder, len(paths), len(cells), new, len(seen)))
    print("drc_windows: %d distinct windows of %d in %d folders" % (len(seen), COLUMNS * ROWS, len(sys.argv) - 1))


if __name__ == "__main__":
    main()
