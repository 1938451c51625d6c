#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_avoid.py    Router markers on tie nets, as boxes to avoid
# ----------------------------------------------------------------------------
"""spare_avoid.py MARKERS PREFIX AVOID

Appends to AVOID the box, in database units, of every marker in the router's
report MARKERS that names a net starting with PREFIX, and prints how many it
found. Exits 1 when there were none, so the caller knows the route is clean
of them. A marker that does not read stops the script with exit 2.
"""

import re
import sys

MARKER = re.compile(r"^violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) "
                    r"on Layer (\w+)\s*$", re.M)


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    markers = MARKER.findall(text)
    if len(markers) != text.count("violation type:"):
        print(f"spare_avoid: {text.count('violation type:')} markers, {len(markers)} read")
        sys.exit(2)
    boxes = []
    for _, sources, x0, y0, x1, y1, _ in markers:
        if any(source.startswith("net:" + sys.argv[2]) for source in sources.split()):
            boxes.append(" ".join(str(round(float(value) * 1000)) for value in (x0, y0, x1, y1)))
    with open(sys.argv[3], "a") as output:
        for box in boxes:
            output.write(box + "\n")
    print(f"spare_avoid: {len(boxes)} of {len(markers)} markers on nets {sys.argv[2]}*")
    sys.exit(0 if boxes else 1)


if __name__ == "__main__":
    main()
