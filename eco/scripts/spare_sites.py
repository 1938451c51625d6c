#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_sites.py    Signal wiring over each placement site
# ----------------------------------------------------------------------------
"""spare_sites.py DEF TECHLEF OUTPUT

Counts, for every site of every row of the routed DEF, the signal wires on
M2 and M3 that pass over it: M2 wires running inside the row, M3 wires
crossing it. A site under a signal wire or via on M1 gets BLOCKED instead,
since a cell there would short its own M1 to it. OUTPUT holds one line a
row, its y, then the count at each site. spare_edit.tcl reads it to keep
the spare cells' pins clear of wires that the held route cannot move.
"""

import os
import re
import sys

import numpy

BLOCKED = 10000

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow", "scripts"))
from eco_hold_def import layer_widths, read_sections, rule_widths, wire_shapes  # noqa: E402


def main():
    if len(sys.argv) != 4:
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
            shapes += 1
    count[blocked] = BLOCKED

    with open(sys.argv[3], "w") as output:
        output.write(f"# x0 {x0} site {site} blocked {BLOCKED}\n")
        for index, y in enumerate(height):
            output.write(f"{y} " + " ".join(str(value) for value in count[index]) + "\n")
    print(f"spare_sites: {shapes} shapes over {len(height)} rows of {columns} sites, "
          f"{int(blocked.sum())} sites blocked by M1")


if __name__ == "__main__":
    main()
