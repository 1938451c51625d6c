# ----------------------------------------------------------------------------
# eco_keep_wires.py    Routed wires kept through the ECO as FIXED
# ----------------------------------------------------------------------------
# Run with openroad -python -exit eco_keep_wires.py COMMAND ARGS.
#
# keep ROUTED REPAIRED MARKERS OUT LIST
#     Copies into the repaired block, which has no signal wires, the routed
#     block's wires of every net that the repair left alone, as FIXED, so
#     that the detailed router routes only the others and checks its new
#     wires against the kept ones. LIST gets the kept nets' names.
# release IN ROUTED LIST OUT
#     Makes the kept wires ROUTED again and stops unless each kept net's
#     wire equals its wire in the routed block, shape for shape.

import sys

import odb

DECODER = odb.dbWireDecoder
LOW_LAYERS = ("M1", "M2")
FIRST_OPERAND_RECT = 14


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def rule_key(rule):
    return (rule.getNonDefaultRule().getName(), rule.getLayer().getName())


# ----------------------------------------------------------------------------
# Wire decoding
# ----------------------------------------------------------------------------
# A wire becomes a list of steps that name layers, vias, rules and pins, so
# that it can be written into another database and compared with one there.
# Junctions are numbered by the order of the points and vias they refer to.
def decode(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    ordinal = {}
    junction = 0
    rect_index = -1
    operation = decoder.next()
    while operation != DECODER.END_DECODE:
        rule = None
        layer_name = None
        reference = None
        if operation in (DECODER.PATH, DECODER.SHORT, DECODER.VWIRE):
            layer_name = decoder.getLayer().getName()
        if operation in (DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            reference = ordinal[decoder.getJunctionValue()]
        if operation in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT) and decoder.peek() == DECODER.RULE:
            decoder.next()
            rule = rule_key(decoder.getRule())
        if operation == DECODER.PATH:
            steps.append(("path", layer_name, rule))
        elif operation == DECODER.JUNCTION:
            steps.append(("junction", reference, rule))
        elif operation == DECODER.SHORT:
            steps.append(("short", reference, layer_name, rule))
        elif operation == DECODER.VWIRE:
            steps.append(("vwire", reference, layer_name))
        elif operation == DECODER.POINT:
            junction = decoder.getJunctionId()
            ordinal[junction] = len(ordinal)
            steps.append(("point",) + tuple(decoder.getPoint()))
        elif operation == DECODER.POINT_EXT:
            junction = decoder.getJunctionId()
            ordinal[junction] = len(ordinal)
            steps.append(("point_ext",) + tuple(decoder.getPoint_ext()))
        elif operation == DECODER.VIA:
            junction = decoder.getJunctionId()
            ordinal[junction] = len(ordinal)
            steps.append(("via", decoder.getVia().getName()))
        elif operation == DECODER.TECH_VIA:
            junction = decoder.getJunctionId()
            ordinal[junction] = len(ordinal)
            steps.append(("tech_via", decoder.getTechVia().getName()))
        elif operation == DECODER.RECT:
            # The binding gives no rectangle, so its four offsets are read
            # from the wire's own opcodes, after the last junction.
            rect_index = max(rect_index, junction) + 1
            while wire.getOpcode(rect_index) & 0x1F != FIRST_OPERAND_RECT:
                rect_index += 1
            steps.append(("rect",) + tuple(wire.getData(rect_index + k) for k in range(4)))
        elif operation == DECODER.ITERM:
            iterm = decoder.getITerm()
            steps.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif operation == DECODER.BTERM:
            steps.append(("bterm", decoder.getBTerm().getName()))
        elif operation == DECODER.RULE:
            raise SystemExit(f"eco_keep_wires: {wire.getNet().getName()}: rule without a path")
        else:
            raise SystemExit(f"eco_keep_wires: {wire.getNet().getName()}: unknown wire step {operation}")
        operation = decoder.next()
    return steps


def encode(block, net, steps, wire_type):
    tech = block.getDb().getTech()
    rules = {}

    def layer_rule(key):
        if key is None:
            return None
        if key not in rules:
            ndr = block.findNonDefaultRule(key[0])
            if ndr is None:
                raise SystemExit(f"eco_keep_wires: {net.getName()}: no rule {key[0]}")
            rules[key] = ndr.getLayerRule(tech.findLayer(key[1]))
        return rules[key]

    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = []
    for step in steps:
        kind = step[0]
        if kind == "path":
            layer = tech.findLayer(step[1])
            if step[2] is None:
                encoder.newPath(layer, wire_type)
            else:
                encoder.newPath(layer, wire_type, layer_rule(step[2]))
        elif kind == "junction":
            if step[2] is None:
                encoder.newPath(junctions[step[1]], wire_type)
            else:
                encoder.newPath(junctions[step[1]], wire_type, layer_rule(step[2]))
        elif kind == "short":
            layer = tech.findLayer(step[2])
            if step[3] is None:
                encoder.newPathShort(junctions[step[1]], layer, wire_type)
            else:
                encoder.newPathShort(junctions[step[1]], layer, wire_type, layer_rule(step[3]))
        elif kind == "vwire":
            encoder.newPathVirtualWire(junctions[step[1]], tech.findLayer(step[2]), wire_type)
        elif kind == "point":
            junctions.append(encoder.addPoint(step[1], step[2]))
        elif kind == "point_ext":
            junctions.append(encoder.addPoint(step[1], step[2], step[3]))
        elif kind == "via":
            via = block.findVia(step[1])
            if via is None:
                raise SystemExit(f"eco_keep_wires: {net.getName()}: no via {step[1]}")
            junctions.append(encoder.addVia(via))
        elif kind == "tech_via":
            via = tech.findVia(step[1])
            if via is None:
                raise SystemExit(f"eco_keep_wires: {net.getName()}: no technology via {step[1]}")
            junctions.append(encoder.addTechVia(via))
        elif kind == "rect":
            encoder.addRect(*step[1:])
        elif kind == "iterm":
            encoder.addITerm(block.findInst(step[1]).findITerm(step[2]))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(step[1]))
    encoder.end()


# ----------------------------------------------------------------------------
# Nets left alone by the repair
# ----------------------------------------------------------------------------
def marker_nets(path):
    nets = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "srcs:":
                continue
            for word in words[1:]:
                if word.startswith("net:"):
                    nets.add(word[4:])
                elif not word.startswith(("inst:", "bterm:", "iterm:", "obs:", "blockage:")):
                    raise SystemExit(f"eco_keep_wires: {path}: unparsed source {word}")
    return nets


def placement(inst):
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())


def connections(net):
    pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    pins |= {("PIN", bterm.getName()) for bterm in net.getBTerms()}
    return pins


def low_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    boxes = []
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.layer is not None and shape.layer.getName() in LOW_LAYERS:
                box = shape.shape
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def overlaps(box, others):
    return any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
               for other in others)


def keep(routed_path, repaired_path, markers_path, out_path, list_path):
    _, routed = load(routed_path)
    repaired_db, repaired = load(repaired_path)
    rerouted = marker_nets(markers_path)

    before = {inst.getName(): placement(inst) for inst in routed.getInsts()}
    changed_boxes = []
    for inst in repaired.getInsts():
        if before.get(inst.getName()) != placement(inst):
            box = inst.getBBox()
            changed_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # A net keeps its wires when its pins and their cells are as routed, no
    # marker names it, and it has no M1 or M2 shape over a new or moved
    # cell, where it could block that cell's pin access.
    kept = []
    counts = {"signal nets": 0, "changed pins": 0, "markers": 0, "over changed cells": 0, "no wire": 0}
    for net in repaired.getNets():
        if net.isSpecial():
            continue
        counts["signal nets"] += 1
        if net.getWire() is not None:
            raise SystemExit(f"eco_keep_wires: {net.getName()} has wires in the repaired block")
        source = routed.findNet(net.getName())
        if source is None or source.getWire() is None:
            counts["no wire"] += 1
            continue
        if connections(source) != connections(net) or any(
                before.get(iterm.getInst().getName()) != placement(iterm.getInst()) for iterm in net.getITerms()):
            counts["changed pins"] += 1
            continue
        if net.getName() in rerouted:
            counts["markers"] += 1
            continue
        if any(overlaps(box, changed_boxes) for box in low_shapes(source.getWire())):
            counts["over changed cells"] += 1
            continue
        encode(repaired, net, decode(source.getWire()), "FIXED")
        kept.append(net.getName())

    odb.write_db(repaired_db, out_path)
    with open(list_path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"eco_keep_wires: {len(changed_boxes)} cells new or moved, {len(kept)} nets kept")
    for name, count in counts.items():
        print(f"eco_keep_wires: {name:<20} {count}")


def release(in_path, routed_path, list_path, out_path):
    database, block = load(in_path)
    _, routed = load(routed_path)
    with open(list_path) as handle:
        names = handle.read().split()
    mismatched = []
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            mismatched.append(name)
            continue
        steps = decode(net.getWire())
        if steps != decode(routed.findNet(name).getWire()):
            mismatched.append(name)
        odb.dbWire_destroy(net.getWire())
        encode(block, net, steps, "ROUTED")
    if mismatched:
        raise SystemExit(f"eco_keep_wires: {len(mismatched)} kept nets differ from the routed block, "
                         f"first {mismatched[:5]}")
    odb.write_db(database, out_path)
    print(f"eco_keep_wires: {len(names)} kept nets equal to the routed block and made ROUTED")


if __name__ == "__main__":
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "keep" and len(arguments) == 5:
        keep(*arguments)
    elif command == "release" and len(arguments) == 4:
        release(*arguments)
    else:
        raise SystemExit("usage: eco_keep_wires.py keep ROUTED REPAIRED MARKERS OUT LIST | "
                         "release IN ROUTED LIST OUT")
