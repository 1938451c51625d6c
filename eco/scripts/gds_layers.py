#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layers.py    Layer-by-layer comparison of two GDS files
# ----------------------------------------------------------------------------
"""gds_layers.py BEFORE.gds AFTER.gds LAYERS.lyp REPORT [--allowed NAME,... | --held NAME,...]
gds_layers.py --plant LAYER/DATATYPE IN.gds OUT.gds

Compares two layouts layer by layer. A layer has changed when the shapes
that a cell holds itself on it differ between the two files (each cell by
name, merged and XORed), or when an instance differs (a cell placed,
removed or moved) whose cell or any cell below it has shapes on the layer.
Every cell under the top cell of either file is compared, so the result is
that of a flat comparison without flattening the die. The report lists each
layer with its name from the kit's layer properties, the XOR area of the
cells' own shapes and the instances that differ over it, then the masks
(datatype 0) that changed. With --allowed, a changed mask outside the named
ones fails the check (exit 1); with --held, a change of a named mask does. A file that cannot be read, or one with
other than one top cell, fails too. --plant writes a copy of IN.gds with
one 1 x 1 um box added to its top cell on the layer, as the check's bad
input.
"""

import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"missing: {message}")
    print("CHECK FAIL gds_layers")
    sys.exit(1)


def layer_names(path):
    """(layer, datatype) -> name, e.g. (19, 0) -> 'M1 drawing'."""
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"^(\d+)/(\d+)@\d+$", source.strip())
        words = re.match(r"^\s*\d+\s*/\s*\d+\s+(.*\S)\s*$", name)
        if match and words:
            names[(int(match.group(1)), int(match.group(2)))] = words.group(1)
    if not names:
        fail(f"no layer names in {path}")
    return names


def layer_label(names, key):
    return names.get(key, f"{key[0]}/{key[1]} (not named by the kit)")


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # the reader's own message names the fault
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def cells_under(layout, top):
    """Names of the top cell and every cell below it."""
    indexes = [top.cell_index()] + list(top.called_cells())
    return {layout.cell(index).name: layout.cell(index) for index in indexes}


def own_layers(layout, cell):
    keys = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def subtree_layers(layout, cell, cache):
    name = cell.name
    if name not in cache:
        keys = set(own_layers(layout, cell))
        for index in cell.called_cells():
            keys |= own_layers(layout, layout.cell(index))
        cache[name] = keys
    return cache[name]


def instance_texts(cell):
    texts = {}
    for inst in cell.each_inst():
        text = (f"{inst.cell.name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
                if inst.is_regular_array() else f"{inst.cell.name} {inst.cplx_trans}")
        texts[text] = texts.get(text, 0) + 1
    return texts


def plant(key_text, in_path, out_path):
    match = re.match(r"^(\d+)/(\d+)$", key_text)
    if not match:
        raise SystemExit(__doc__)
    layout, top = read(in_path)
    index = layout.layer(int(match.group(1)), int(match.group(2)))
    box = top.bbox()
    centre = box.center()
    size = int(round(1.0 / layout.dbu))
    top.shapes(index).insert(kdb.Box(centre.x, centre.y, centre.x + size, centre.y + size))
    layout.write(out_path)
    print(f"gds_layers: {out_path} has a box on {key_text} at the die's centre")


def main():
    args = sys.argv[1:]
    if args and args[0] == "--plant":
        if len(args) != 4:
            raise SystemExit(__doc__)
        plant(*args[1:])
        return
    allowed = None
    held = None
    for option in ("--allowed", "--held"):
        if option in args:
            index = args.index(option)
            if index + 1 >= len(args) or allowed is not None:
                raise SystemExit(__doc__)
            names_given = [name for name in args[index + 1].split(",") if name]
            if option == "--allowed":
                allowed = names_given
            else:
                held = names_given
            del args[index:index + 2]
    if allowed is not None and held is not None:
        raise SystemExit(__doc__)
    if len(args) != 4:
        raise SystemExit(__doc__)
    before_path, after_path, lyp_path, report_path = args
    names = layer_names(lyp_path)
    before, before_top = read(before_path)
    after, after_top = read(after_path)
    if before.dbu != after.dbu:
        fail(f"database units differ: {before.dbu} and {after.dbu}")
    if before_top.name != after_top.name:
        fail(f"top cells differ: {before_top.name} and {after_top.name}")
    layouts = ((before, cells_under(before, before_top)), (after, cells_under(after, after_top)))

    # Own shapes of each cell, by name and layer
    areas = {}
    keys = set()
    for layout, cells in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for name in sorted(set(layouts[0][1]) | set(layouts[1][1])):
        for key in keys:
            regions = []
            for layout, cells in layouts:
                index = layout.find_layer(key[0], key[1])
                if name not in cells or index is None:
                    regions.append(kdb.Region())
                else:
                    regions.append(kdb.Region(cells[name].shapes(index)))
            difference = regions[0] ^ regions[1]
            if not difference.is_empty():
                areas[key] = areas.get(key, 0.0) + difference.area() * before.dbu * before.dbu

    # Instances that differ, and the layers under them
    moved = {}
    caches = ({}, {})
    for name in sorted(set(layouts[0][1]) | set(layouts[1][1])):
        texts = [instance_texts(cells[name]) if name in cells else {} for layout, cells in layouts]
        for side in (0, 1):
            layout, cells = layouts[side]
            for text, count in texts[side].items():
                extra = count - texts[1 - side].get(text, 0)
                if extra <= 0:
                    continue
                child = layout.cell(layout.cell_by_name(text.split()[0]))
                for key in subtree_layers(layout, child, caches[side]):
                    moved[key] = moved.get(key, 0) + extra
                    keys.add(key)

    rows = []
    changed_masks = []
    for key in sorted(keys):
        area = areas.get(key, 0.0)
        instances = moved.get(key, 0)
        state = "changed" if area > 0 or instances > 0 or key in areas else "equal"
        rows.append((key, layer_label(names, key), area, instances, state))
        if state == "changed" and key[1] == 0:
            changed_masks.append(layer_label(names, key).split()[0])

    failed = []
    if allowed is not None:
        failed = [mask for mask in changed_masks if mask not in allowed]
    if held is not None:
        failed = [mask for mask in changed_masks if mask in held]
    with open(report_path, "w") as report:
        report.write(f"before {before_path}\nafter  {after_path}\n\n")
        report.write(f"{'layer':<9} {'name':<34} {'own-shape XOR (um2)':>20} {'instances differ':>17}  result\n")
        for key, name, area, instances, state in rows:
            report.write(f"{key[0]:>3}/{key[1]:<5} {name:<34} {area:>20.6f} {instances:>17}  {state}\n")
        report.write(f"\nchanged masks: {', '.join(changed_masks) if changed_masks else 'none'}\n")
        if allowed is not None:
            report.write(f"allowed masks: {', '.join(allowed) if allowed else 'none'}\n")
            report.write(f"changed outside them: {', '.join(failed) if failed else 'none'}\n")
        if held is not None:
            report.write(f"held masks: {', '.join(held) if held else 'none'}\n")
            report.write(f"held masks changed: {', '.join(failed) if failed else 'none'}\n")
    print(open(report_path).read(), end="")
    if failed:
        print(f"CHECK FAIL gds_layers: {', '.join(failed)} changed, against the masks given")
        sys.exit(1)
    print("CHECK PASS gds_layers")


if __name__ == "__main__":
    main()
