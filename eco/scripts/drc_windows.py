#!/usr/bin/env python3
# ------------------------------------------------------------------------
# drc_windows.py    Report which DRC windows of a sign-off run lie over a box
# ------------------------------------------------------------------------
# The sign-off command's DRC deck runs on window GDS files that it cuts from
# the die (window<N>.gds in the run's drc folder). A window file keeps the
# wires that cross it whole, so its extent is read from the cell layers alone
# (well, fin, gate, active, the selects, LIG, LISD and the boundary layers),
# which the cut clips to the window.
#
# Usage: drc_windows.py DRC_FOLDER X0 Y0 X1 Y1   (um)
# Prints one line per window whose extent overlaps the box, and exits 1 when
# the folder holds no window or a window has no shape on the cell layers.
import glob
import os
import sys

import klayout.db as db

CELL_LAYERS = {(1, 0), (2, 0), (7, 0), (10, 0), (11, 0), (12, 0), (13, 0),
               (16, 0), (17, 0), (18, 0), (98, 0), (100, 0)}


def window_extent(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in CELL_LAYERS:
            box += top.dbbox_per_layer(index)
    return box


def main(argv):
    if len(argv) != 6:
        print("usage: drc_windows.py DRC_FOLDER X0 Y0 X1 Y1")
        return 2
    folder = argv[1]
    x0, y0, x1, y1 = (float(value) for value in argv[2:6])
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                   key=lambda name: int(os.path.basename(name)[6:-4]))
    if not files:
        print(f"drc_windows: no window*.gds in {folder}")
        return 1
    failed = False
    overlapping = 0
    for path in files:
        box = window_extent(path)
        name = os.path.basename(path)
        if box.empty():
            print(f"drc_windows: {name} has no shape on the cell layers")
            failed = True
            continue
        if box.right > x0 and box.left < x1 and box.top > y0 and box.bottom < y1:
            overlapping += 1
            print(f"{name}  {box.left:.1f}-{box.right:.1f} by "
                  f"{box.bottom:.1f}-{box.top:.1f} um")
    print(f"drc_windows: {overlapping} of {len(files)} windows overlap "
          f"{x0}-{x1} by {y0}-{y1} um")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
