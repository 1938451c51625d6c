#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_sites.py    Signal wiring over each placement site
# ----------------------------------------------------------------------------
"""spare_sites.py DEF TECHLEF OUTPUT M2_OUTPUT

Counts, for every site of every row of the routed DEF, the signal wires on
M2 and M3 that pass over it: M2 wires running inside the row, M3 wires
crossing it. A site under a signal wire or via on M1 gets BLOCKED instead,
since a cell there would short its own M1 to it. OUTPUT holds one line a
row, its y, then the count at each site. M2_OUTPUT holds, in the same
form, a mask of the M2 tracks that start wires take at each site, bit k for
the track whose centre lies k to k + 1 track pitches above the row's base.
spare_edit.tcl reads both, to keep the spare cells' pins clear of start
wires, and a cell's own M2 clear of start M2.
"""

import os
import re
import sys

import numpy

BLOCKED = 10000

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow", "scripts"))
from eco_hold_def import layer_widths, read_sections, rule_widths, wire_shapes  # noqa: E402


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    order, sections = read_sections(sys.argv[1])
    widths = layer_widths(sys.argv[2])
    rules = rule_widths(text)

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0",
                             text, re.M):
        rows.append((int(match.group(3)), int(match.group(2)), int(match.group(4)), int(match.group(5))))
    if not rows:
        raise SystemExit(f"{sys.argv[1]}: no rows read")
    site = rows[0][3]
    height = sorted({y for y, _, _, _ in rows})
    row_height = height[1] - height[0]
    x0 = min(x for _, x, _, _ in rows)
    x1 = max(x + count * site for _, x, count, _ in rows)
    y0 = height[0]
    columns = (x1 - x0) // site
    count = numpy.zeros((len(height), columns), dtype=numpy.int32)

    shapes = 0
    blocked = numpy.zeros((len(height), columns), dtype=bool)
    tracks = numpy.zeros((len(height), columns), dtype=numpy.int32)
    pitch = 36
    for entry in sections["NETS"][1]:
        if "ROUTED" not in entry:
            continue
        name = entry.split()[1]
        for shape in wire_shapes(name, entry, widths, rules):
            if shape[0] == "via":
                if not shape[1].startswith("VIA12"):
                    continue
                x, y = shape[3], shape[4]
                box = (x - site, y - site, x + site, y + site)
            elif shape[1] in ("M1", "M2", "M3"):
                box = shape[2:]
            else:
                continue
            sx0, sy0, sx1, sy1 = box
            first_row = max(0, (sy0 - y0) // row_height)
            last_row = min(len(height) - 1, (sy1 - 1 - y0) // row_height)
            first_column = max(0, (sx0 - x0) // site)
            last_column = min(columns - 1, (sx1 - 1 - x0) // site)
            if last_row < first_row or last_column < first_column:
                continue
            if shape[0] == "via" or shape[1] == "M1":
                blocked[first_row:last_row + 1, first_column:last_column + 1] = True
            else:
                count[first_row:last_row + 1, first_column:last_column + 1] += 1
                if shape[1] == "M2" and first_row == last_row:
                    track = ((sy0 + sy1) // 2 - (y0 + first_row * row_height)) // pitch
                    tracks[first_row, first_column:last_column + 1] |= 1 << track
            shapes += 1
    count[blocked] = BLOCKED

    for path, values, header in ((sys.argv[3], count, f"blocked {BLOCKED}"), (sys.argv[4], tracks, f"pitch {pitch}")):
        with open(path, "w") as output:
            output.write(f"# x0 {x0} site {site} {header}\n")
            for index, y in enumerate(height):
                output.write(f"{y} " + " ".join(str(value) for value in values[index]) + "\n")
    print(f"spare_sites: {shapes} shapes over {len(height)} rows of {columns} sites, "
          f"{int(blocked.sum())} sites blocked by M1")


if __name__ == "__main__":
    main()
