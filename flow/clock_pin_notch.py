# ============================================================================
# clock_pin_notch.py : abstract obstruction opened beside the clock pin
# ============================================================================
import os
import re

import odb
from openroad import Design, Tech

CLOCK_PORT = "core_clk"
TRUNK_RULE = "clock_trunk"

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
lef_path = os.environ["LEF"]

# ----------------------------------------------------------------------------
# Clock pin and its clearance
# ----------------------------------------------------------------------------

# write_abstract_lef covers each occupied layer with one rectangle, the clock
# pin included. The top's feed, a 0.40 um trunk, then meets the obstruction
# wherever its access point lies off the pin's centre, and the router narrows
# it to the minimum width there (runs C3 to C9). Inside the partition no other
# net comes within the trunk rule's spacing of the trunk that covers the pin,
# so the obstruction is opened by that spacing on both sides of the pin, for
# the pin's length.
bterm = block.findBTerm(CLOCK_PORT)
if bterm is None:
    raise SystemExit(f"clock_pin_notch: no port {CLOCK_PORT}")
clock_net = bterm.getNet()
rule = None
for candidate in block.getNonDefaultRules():
    if candidate.getName() == TRUNK_RULE:
        rule = candidate
if rule is None:
    raise SystemExit(f"clock_pin_notch: no {TRUNK_RULE} rule in the partition")

die = block.getDieArea()
holes = []
for bpin in bterm.getBPins():
    for box in bpin.getBoxes():
        layer = box.getTechLayer()
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None:
            raise SystemExit(f"clock_pin_notch: the {TRUNK_RULE} rule has no spacing on {layer.getName()}")
        spacing = layer_rule.getSpacing()
        if box.yMin() == die.yMin() or box.yMax() == die.yMax():
            hole = (box.xMin() - spacing, box.yMin(), box.xMax() + spacing, box.yMax())
        elif box.xMin() == die.xMin() or box.xMax() == die.xMax():
            hole = (box.xMin(), box.yMin() - spacing, box.xMax(), box.yMax() + spacing)
        else:
            raise SystemExit(f"clock_pin_notch: {CLOCK_PORT} pin is not on the die edge")
        holes.append((layer, hole))
if not holes:
    raise SystemExit(f"clock_pin_notch: {CLOCK_PORT} has no pin shape")


# ----------------------------------------------------------------------------
# Partition metal inside each opening
# ----------------------------------------------------------------------------
def overlaps(box, hole, margin):
    return (box[0] < hole[2] + margin and box[2] > hole[0] - margin and
            box[1] < hole[3] + margin and box[3] > hole[1] - margin)


def net_boxes(net, layer):
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer() == layer:
                found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            elif box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                outline = via.getBBox()
                dx, dy = box.xMin() - outline.xMin(), box.yMin() - outline.yMin()
                for part in via.getBoxes():
                    if part.getTechLayer() == layer:
                        found.append((part.xMin() + dx, part.yMin() + dy, part.xMax() + dx, part.yMax() + dy))
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            box = item.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                outline = via.getBBox()
                dx, dy = box.xMin() - outline.xMin(), box.yMin() - outline.yMin()
                for part in via.getBoxes():
                    if part.getTechLayer() == layer:
                        found.append((part.xMin() + dx, part.yMin() + dy, part.xMax() + dx, part.yMax() + dy))
            elif item.layer == layer:
                found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return found


# Metal of another net, port or cell inside an opening would be hidden from
# the top's router. Just outside it stays under the obstruction.
intruders = []
for layer, hole in holes:
    margin = 0
    for other in block.getBTerms():
        for bpin in other.getBPins() if other != bterm else []:
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer and overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), hole, margin):
                    intruders.append(f"port {other.getName()} on {layer.getName()}")
    for net in block.getNets():
        if net == clock_net:
            continue
        for box in net_boxes(net, layer):
            if overlaps(box, hole, margin):
                intruders.append(f"net {net.getName()} on {layer.getName()}")
    for inst in block.getInsts():
        bbox = inst.getBBox()
        if not overlaps((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()), hole, margin):
            continue
        transform = inst.getTransform()
        shapes = [(None, obstruction) for obstruction in inst.getMaster().getObstructions()]
        for iterm in inst.getITerms():
            for mpin in iterm.getMTerm().getMPins():
                shapes += [(iterm, geometry) for geometry in mpin.getGeometry()]
        for iterm, shape in shapes:
            if shape.getTechLayer() != layer or (iterm is not None and iterm.getNet() == clock_net):
                continue
            low = odb.Point(shape.xMin(), shape.yMin())
            high = odb.Point(shape.xMax(), shape.yMax())
            transform.apply(low)
            transform.apply(high)
            box = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))
            if overlaps(box, hole, margin):
                intruders.append(f"instance {inst.getName()} on {layer.getName()}")
if intruders:
    raise SystemExit(f"clock_pin_notch: {len(intruders)} shapes beside the clock pin: {', '.join(sorted(set(intruders)))}")

# ----------------------------------------------------------------------------
# Obstruction rewritten around each opening
# ----------------------------------------------------------------------------
with open(lef_path) as handle:
    text = handle.read()


def microns(value):
    return f"{value / dbu:g}"


opened = 0
for layer, hole in holes:
    pattern = re.compile(r"(    LAYER " + re.escape(layer.getName()) +
                         r" ;\n)     RECT  ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;\n")
    found = pattern.search(text, text.index("\n  OBS\n"))
    if found is None:
        raise SystemExit(f"clock_pin_notch: no single {layer.getName()} obstruction in {lef_path}")
    x0, y0, x1, y1 = (round(float(value) * dbu) for value in found.groups()[1:])
    hx0, hy0, hx1, hy1 = hole
    if not (x0 <= hx0 and hx1 <= x1 and y0 <= hy0 and hy1 <= y1):
        raise SystemExit(f"clock_pin_notch: the opening on {layer.getName()} is not inside its obstruction")
    pieces = [(x0, y0, hx0, y1), (hx1, y0, x1, y1), (hx0, y0, hx1, hy0), (hx0, hy1, hx1, y1)]
    pieces = [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]
    rects = "".join(f"     RECT  {' '.join(microns(value) for value in piece)} ;\n" for piece in pieces)
    text = text[:found.start()] + found.group(1) + rects + text[found.end():]
    opened += 1
    print(f"clock_pin_notch: {layer.getName()} opened at {' '.join(microns(value) for value in hole)}")

with open(lef_path + ".tmp", "w") as handle:
    handle.write(text)
os.replace(lef_path + ".tmp", lef_path)
print(f"clock_pin_notch: {opened} openings written to {lef_path}")
