# ============================================================================
# trunk_wiring.py : clock trunk wiring rewritten as FIXED
# ============================================================================
import os

import odb
from openroad import Design, Tech

TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
Decoder = odb.dbWireDecoder


def shapes_of(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            found.append((shape.isVia(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                          item.layer.getName() if item.layer else ""))
    return sorted(found)


# ----------------------------------------------------------------------------
# Wiring of each trunk net, decoded
# ----------------------------------------------------------------------------

# The binding returns no patch from the decoder, so a patch is read from the
# raw wire data, where its four offsets follow the opcode
def decode(wire):
    steps = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return steps
        index = decoder.getJunctionId()
        if opcode == Decoder.PATH:
            steps.append(["path", decoder.getLayer(), None])
        elif opcode == Decoder.JUNCTION:
            steps.append(["junction", decoder.getJunctionValue(), None])
        elif opcode == Decoder.RULE:
            steps[-1][2] = decoder.getRule()
        elif opcode == Decoder.POINT:
            steps.append(["point", index, tuple(decoder.getPoint())])
        elif opcode == Decoder.POINT_EXT:
            steps.append(["point", index, tuple(decoder.getPoint_ext())])
        elif opcode == Decoder.TECH_VIA:
            steps.append(["tech_via", index, decoder.getTechVia()])
        elif opcode == Decoder.VIA:
            steps.append(["via", index, decoder.getVia()])
        elif opcode == Decoder.RECT:
            steps.append(["rect", index, tuple(wire.getData(index + offset) for offset in range(4))])
        elif opcode == Decoder.ITERM:
            steps.append(["iterm", index, decoder.getITerm()])
        elif opcode == Decoder.BTERM:
            steps.append(["bterm", index, decoder.getBTerm()])
        else:
            raise SystemExit(f"trunk_wiring: opcode {opcode} on {wire.getNet().getName()} is not handled")


# ----------------------------------------------------------------------------
# Wiring encoded again, every path FIXED
# ----------------------------------------------------------------------------
def encode(wire, steps):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for kind, first, second in steps:
        if kind in ("path", "junction"):
            start = first if kind == "path" else junctions[first]
            if second is None:
                encoder.newPath(start, "FIXED")
            else:
                encoder.newPath(start, "FIXED", second)
        elif kind == "point":
            junctions[first] = encoder.addPoint(*second)
        elif kind == "tech_via":
            junctions[first] = encoder.addTechVia(second)
        elif kind == "via":
            junctions[first] = encoder.addVia(second)
        elif kind == "rect":
            encoder.addRect(*second)
        elif kind == "iterm":
            encoder.addITerm(second)
        elif kind == "bterm":
            encoder.addBTerm(second)
    encoder.end()


# ----------------------------------------------------------------------------
# Tapered pieces widened
# ----------------------------------------------------------------------------

# The router narrows a rule's wire to the minimum width within three pitches
# of a cell's pin, and writes each such piece as a path of its own without
# the rule. On the trunk layers that left four pieces 0.20 um wide where the
# top's partition feeds enter the partitions' clock pins (run C3). A path on
# a trunk layer that holds only a straight piece gets the trunk rule again.
# A piece is left narrow where its widened metal would overlap a hardened
# block's obstruction or another net's pin there, or come closer to one than
# the layer's spacing table asks for that run length: in run C5 the router's
# access point lay 0.095 um off the centre of the partition's double-width
# clock pin, and the widened piece there overlapped the partition's
# obstruction beside the pin (five shorts at sign-off); in run C8 a widened
# piece ran 1.26 um along a partition's edge at 0.22 um, where the table asks
# 0.24 um. The partition's abstract now leaves the trunk rule's spacing open
# beside its clock pin.
def block_shapes(layer_name):
    found = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        transform = inst.getTransform()
        shapes = [(None, obstruction) for obstruction in inst.getMaster().getObstructions()]
        for iterm in inst.getITerms():
            for mpin in iterm.getMTerm().getMPins():
                shapes += [(iterm.getNet(), geometry) for geometry in mpin.getGeometry()]
        for net, shape in shapes:
            if shape.getTechLayer() is None or shape.getTechLayer().getName() != layer_name:
                continue
            low = odb.Point(shape.xMin(), shape.yMin())
            high = odb.Point(shape.xMax(), shape.yMax())
            transform.apply(low)
            transform.apply(high)
            found.append((net, odb.Rect(low, high)))
    return found


blocks = {name: block_shapes(name) for name in TRUNK_LAYERS}


def clear_of_blocks(points, half_width, layer, net):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    x0, y0 = min(xs) - half_width, min(ys) - half_width
    x1, y1 = max(xs) + half_width, max(ys) + half_width
    for owner, box in blocks[layer.getName()]:
        if owner is not None and owner.getName() == net.getName():
            continue
        dx = max(box.xMin() - x1, x0 - box.xMax())
        dy = max(box.yMin() - y1, y0 - box.yMax())
        if dx < 0 and dy < 0:
            return False
        width = max(2 * half_width, min(box.dx(), box.dy()))
        if dx >= 0 and dy >= 0:
            distance, run = (dx * dx + dy * dy) ** 0.5, 0
        elif dx >= 0:
            distance, run = dx, min(y1, box.yMax()) - max(y0, box.yMin())
        else:
            distance, run = dy, min(x1, box.xMax()) - max(x0, box.xMin())
        if distance < layer.findV55Spacing(width, run):
            return False
    return True


def widen(steps, rule, net):
    widened = 0
    kept = 0
    for index, step in enumerate(steps):
        if step[0] != "path" or step[2] is not None or step[1].getName() not in TRUNK_LAYERS:
            continue
        following = []
        for later in steps[index + 1:]:
            if later[0] in ("path", "junction"):
                break
            following.append(later)
        if len(following) >= 2 and {later[0] for later in following} == {"point"}:
            layer_rule = rule.getLayerRule(step[1])
            if layer_rule is None:
                raise SystemExit(f"trunk_wiring: the {TRUNK_RULE} rule has no width on {step[1].getName()}")
            if clear_of_blocks([later[2][:2] for later in following], layer_rule.getWidth() // 2, step[1], net):
                step[2] = layer_rule
                widened += 1
            else:
                kept += 1
    return widened, kept


# The opcodes, layers, points and vias of a wire, without its rules
def outline(steps):
    found = []
    for kind, first, second in steps:
        if kind == "path":
            found.append((kind, first.getName()))
        elif kind in ("point", "rect"):
            found.append((kind, second))
        elif kind in ("tech_via", "via"):
            found.append((kind, second.getName()))
        else:
            found.append((kind, first))
    return found


count = 0
widened = 0
kept_narrow = 0
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None or rule.getName() != TRUNK_RULE or net.getWire() is None:
        continue
    old = net.getWire()
    steps = decode(old)
    before = shapes_of(old)
    pieces, narrow = widen(steps, rule, net)
    kept_narrow += narrow
    odb.dbWire.destroy(old)
    wire = odb.dbWire.create(net)
    encode(wire, steps)
    if not pieces and shapes_of(wire) != before:
        raise SystemExit(f"trunk_wiring: {net.getName()} changed in the rewrite")
    if pieces and (outline(decode(wire)) != outline(steps) or len(shapes_of(wire)) != len(before)):
        raise SystemExit(f"trunk_wiring: {net.getName()} changed beyond its widened pieces")
    if pieces:
        print(f"trunk_wiring: {net.getName()}: {pieces} narrowed pieces widened")
    widened += pieces
    count += 1

if not count:
    raise SystemExit(f"trunk_wiring: no routed net carries the {TRUNK_RULE} rule")
print(f"trunk_wiring: {count} trunk nets rewritten as FIXED, {widened} narrowed pieces widened, "
      f"{kept_narrow} left narrow at a hardened block")
design.writeDb(os.environ["OUTPUT"])
