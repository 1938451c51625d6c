#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_wires.py    Routed wiring of named nets, from DEF to Tcl
# ----------------------------------------------------------------------------
"""spare_wires.py DEF NETS OUTPUT

Writes the ROUTED wiring of each net listed in NETS, as the detailed router
left it in DEF, as lines that spare_import.tcl turns into database wires:
    net NAME
    path LAYER
    point X Y [EXTENSION]
    via NAME
    rect DX0 DY0 DX1 DY1
A net in NETS without routed wiring, or a statement that is not read, stops
the script.
"""

import re
import sys


def nets_section(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise SystemExit(f"{path}: no NETS section")
    return text[start.end():end.start()]


def entries(section):
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.S | re.M):
        yield match.group(1), match.group(2)


def wiring(name, body):
    tokens = re.findall(r"\(|\)|[^\s()]+", body)
    if "ROUTED" not in tokens:
        raise SystemExit(f"net {name}: no routed wiring")
    index = tokens.index("ROUTED") + 1
    lines = []
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            break
        if token == "NEW":
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise SystemExit(f"net {name}: point ( {' '.join(values)} ) not read")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            lines.append(f"point {x} {y}" + (f" {int(values[2])}" if len(values) == 3 else ""))
            index = close + 1
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise SystemExit(f"net {name}: RECT not read")
            lines.append("rect " + " ".join(tokens[index + 2:index + 6]))
            index += 7
            continue
        if token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "SHAPE"):
            raise SystemExit(f"net {name}: {token} in the wiring is not handled")
        if re.match(r"^M\d+$", token) and (index + 1 < len(tokens) and tokens[index + 1] == "("):
            lines.append(f"path {token}")
            index += 1
            continue
        lines.append(f"via {token}")
        index += 1
    return lines


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    wanted = set(open(sys.argv[2]).read().split())
    found = {}
    for name, body in entries(nets_section(sys.argv[1])):
        if name in wanted:
            found[name] = wiring(name, body)
    missing = sorted(wanted - set(found))
    if missing:
        raise SystemExit(f"{len(missing)} nets not in the DEF, first {missing[0]}")
    with open(sys.argv[3], "w") as output:
        for name in sorted(found):
            output.write(f"net {name}\n")
            output.write("\n".join(found[name]) + "\n")
    paths = sum(1 for lines in found.values() for line in lines if line.startswith("path"))
    vias = sum(1 for lines in found.values() for line in lines if line.startswith("via"))
    print(f"spare_wires: {len(found)} nets, {paths} paths, {vias} vias")


if __name__ == "__main__":
    main()
