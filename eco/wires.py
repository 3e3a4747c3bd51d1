# Wire records and copies

import odb

DECODER = odb.dbWireDecoder
OPCODE_MASK = 0x1F
RAW_RECT = 14
OP_NAMES = {getattr(DECODER, name): name for name in (
    "BTERM", "ITERM", "JUNCTION", "PATH", "POINT", "POINT_EXT", "RECT", "RULE", "SHORT", "TECH_VIA", "VIA", "VWIRE")}


def raw_entries(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


# The decoder's getRect needs output arguments that the Python binding does
# not return, so each rectangle's offsets are read from the raw entries,
# which keep the rectangles in decoding order (opcode, then three operands).
def raw_rects(wire):
    entries = raw_entries(wire)
    rects = []
    for index, (opcode, data) in enumerate(entries):
        if opcode & OPCODE_MASK == RAW_RECT:
            rects.append((data, entries[index + 1][1], entries[index + 2][1], entries[index + 3][1]))
    return rects


def decoded_ops(wire):
    rects = iter(raw_rects(wire))
    decoder = DECODER()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != DECODER.END_DECODE:
        if opcode not in OP_NAMES:
            raise RuntimeError(f"unknown wire opcode {opcode} on {wire.getNet().getName()}")
        name = OP_NAMES[opcode]
        if opcode == DECODER.PATH:
            yield name, (decoder.getLayer().getName(), decoder.getWireType())
        elif opcode in (DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            yield name, (decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType())
        elif opcode == DECODER.POINT:
            yield name, (*decoder.getPoint(), decoder.getProperty(), decoder.getJunctionId())
        elif opcode == DECODER.POINT_EXT:
            yield name, (*decoder.getPoint_ext(), decoder.getProperty(), decoder.getJunctionId())
        elif opcode == DECODER.TECH_VIA:
            yield name, (decoder.getTechVia().getName(), decoder.getJunctionId())
        elif opcode == DECODER.VIA:
            yield name, (decoder.getVia().getName(), decoder.getJunctionId())
        elif opcode == DECODER.RECT:
            yield name, next(rects)
        elif opcode == DECODER.RULE:
            yield name, (decoder.getRule().getNonDefaultRule().getName(),)
        elif opcode == DECODER.ITERM:
            yield name, (decoder.getITerm().getName(),)
        elif opcode == DECODER.BTERM:
            yield name, (decoder.getBTerm().getName(),)
        opcode = decoder.next()


# One line for a net: its kind, the decoded wire and every raw entry, then
# its special wires, so that two databases compare line by line
def describe_net(net):
    parts = [net.getName(), "special" if net.isSpecial() else "signal"]
    wire = net.getWire()
    if wire is not None:
        parts.append("wire " + " ".join(f"{name}{list(args)}" for name, args in decoded_ops(wire)))
        parts.append("raw " + " ".join(f"{opcode}:{data}" for opcode, data in raw_entries(wire)))
    for swire in net.getSWires():
        boxes = []
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                boxes.append(f"via {via.getName()} {list(box.getViaXY())}")
            else:
                boxes.append(f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
                             f" {box.getWireShapeType()}")
        parts.append(f"swire {swire.getWireType()} " + " ".join(boxes))
    return "\t".join(parts)


# Copy a wire that the detailed router wrote into a net of another block.
# The router writes plain paths (points, vias and patches), and a junction,
# short or virtual wire would need the junction ids mapped, so those stop
# the copy rather than being guessed.
def copy_wire(source, target):
    if source.getWire() is None:
        raise RuntimeError(f"copy_wire: {source.getName()} has no wire")
    return encode_wire(list(decoded_ops(source.getWire())), target)


# Write decoded wire operations as the wire of a net, replacing its own
def encode_wire(ops, target):
    block = target.getBlock()
    tech = block.getTech()
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    target_wire = odb.dbWire_create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(target_wire)
    index = 0
    while index < len(ops):
        name, args = ops[index]
        if name == "PATH":
            layer = tech.findLayer(args[0])
            if index + 1 < len(ops) and ops[index + 1][0] == "RULE":
                rule = block.findNonDefaultRule(ops[index + 1][1][0]) or tech.findNonDefaultRule(ops[index + 1][1][0])
                encoder.newPath(layer, args[1], rule.getLayerRule(layer))
                index += 1
            else:
                encoder.newPath(layer, args[1])
        elif name == "POINT":
            # With three arguments the binding takes the extension overload
            if args[2]:
                raise RuntimeError(f"encode_wire: a point property on {target.getName()} is not supported")
            encoder.addPoint(args[0], args[1])
        elif name == "POINT_EXT":
            encoder.addPoint(args[0], args[1], args[2], args[3])
        elif name == "TECH_VIA":
            encoder.addTechVia(tech.findVia(args[0]))
        elif name == "VIA":
            via = block.findVia(args[0])
            if via is None:
                raise RuntimeError(f"encode_wire: no block via {args[0]} for {target.getName()}")
            encoder.addVia(via)
        elif name == "RECT":
            encoder.addRect(*args)
        elif name == "ITERM":
            encoder.addITerm(block.findITerm(args[0]))
        elif name == "BTERM":
            encoder.addBTerm(block.findBTerm(args[0]))
        else:
            raise RuntimeError(f"encode_wire: {name} in the wire of {target.getName()} is not supported")
        index += 1
    encoder.end()
    return target_wire


def copy_guides(source, target):
    tech = target.getBlock().getTech()
    target.clearGuides()
    for guide in source.getGuides():
        box = guide.getBox()
        via_layer = guide.getViaLayer()
        copy = odb.dbGuide.create(target, tech.findLayer(guide.getLayer().getName()),
                                  tech.findLayer(via_layer.getName()) if via_layer else None,
                                  odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), guide.isCongested())
        copy.setIsConnectedToTerm(guide.isConnectedToTerm())
        copy.setIsJumper(guide.isJumper())
    return len(source.getGuides())


# Every metal and cut box of a wire as (layer name, box): segments, via
# layers and patches
def wire_boxes(wire):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        shape = odb.dbWirePathShape()
        while iterator.getNextShape(shape):
            geometry = shape.shape
            if geometry.isVia():
                x, y = geometry.getViaXY()
                via = geometry.getTechVia() or geometry.getVia()
                for box in via.getBoxes():
                    yield box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            else:
                yield geometry.getTechLayer().getName(), (geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())
    layer = None
    point = None
    for name, args in decoded_ops(wire):
        if name == "PATH":
            layer = args[0]
        elif name in ("POINT", "POINT_EXT"):
            point = args[:2]
        elif name == "RECT" and point is not None:
            yield layer, (point[0] + args[0], point[1] + args[1], point[0] + args[2], point[1] + args[3])

