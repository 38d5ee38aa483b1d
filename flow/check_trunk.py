# ============================================================================
# check_trunk.py : clock trunk layers and widths on the layout
# ============================================================================
import os
import sys

import odb
from openroad import Design, Tech

TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Segments of the trunk nets
# ----------------------------------------------------------------------------

# A segment's width is the short side of its rectangle, since each segment is
# stored with its width and end extensions
nets = []
segments = []
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None or rule.getName() != TRUNK_RULE:
        continue
    nets.append(net)
    wire = net.getWire()
    if wire is None:
        segments.append((net.getName(), "unrouted", 0.0, 0.0, 0.0))
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if not box.isSegment():
                continue
            layer = shape.layer
            width = min(box.getDX(), box.getDY()) / dbu
            length = max(box.getDX(), box.getDY()) / dbu
            segments.append((net.getName(), layer.getName(), width, length, layer.getWidth() / dbu))

# ----------------------------------------------------------------------------
# Spacing of the trunk segments
# ----------------------------------------------------------------------------

# Every trunk segment on a trunk layer keeps the rule's spacing (twice the
# layer's minimum) from the wires, vias and supply wiring of every other net
# on that layer, other trunk nets included. The router narrows a trunk at its pin's via stack, so the
# trunk's own via pads are held to the technology LEF, which the sign-off
# routing check judges, and not to the rule.
def boxes_of(net):
    found = []
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    outline = via.getBBox()
                    dx, dy = box.xMin() - outline.xMin(), box.yMin() - outline.yMin()
                    for part in via.getBoxes():
                        if part.getTechLayer() is not None:
                            found.append((part.getTechLayer().getName(), part.xMin() + dx, part.yMin() + dy,
                                          part.xMax() + dx, part.yMax() + dy, False))
                else:
                    found.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), False))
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
                    if part.getTechLayer() is not None:
                        found.append((part.getTechLayer().getName(), part.xMin() + dx, part.yMin() + dy,
                                      part.xMax() + dx, part.yMax() + dy, False))
            else:
                found.append((item.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), True))
    return found


trunk_names = {net.getName() for net in nets}
rule_spacing = {}
if nets:
    rule = nets[0].getNonDefaultRule()
    for name in TRUNK_LAYERS:
        layer_rule = rule.getLayerRule(block.getDataBase().getTech().findLayer(name))
        if layer_rule is None:
            raise SystemExit(f"check_trunk: the {TRUNK_RULE} rule has no spacing on {name}")
        rule_spacing[name] = layer_rule.getSpacing()

GRID = 5 * dbu
buckets = {name: {} for name in TRUNK_LAYERS}
others = []
for net in block.getNets():
    for layer, x0, y0, x1, y1, segment in boxes_of(net):
        if layer not in buckets:
            continue
        entry = (layer, x0, y0, x1, y1, net.getName(), segment)
        if net.getName() in trunk_names and segment:
            for gx in range(x0 // GRID, x1 // GRID + 1):
                for gy in range(y0 // GRID, y1 // GRID + 1):
                    buckets[layer].setdefault((gx, gy), []).append(entry)
        # every shape, trunk segments of other trunk nets included
        others.append(entry)

close_pairs = set()
closest = None
for layer, x0, y0, x1, y1, name, _ in others:
    spacing = rule_spacing[layer]
    seen = set()
    for gx in range((x0 - spacing) // GRID, (x1 + spacing) // GRID + 1):
        for gy in range((y0 - spacing) // GRID, (y1 + spacing) // GRID + 1):
            for trunk in buckets[layer].get((gx, gy), []):
                if trunk[5] == name or trunk in seen:
                    continue
                seen.add(trunk)
                dx = max(0, trunk[1] - x1, x0 - trunk[3])
                dy = max(0, trunk[2] - y1, y0 - trunk[4])
                distance = (dx * dx + dy * dy) ** 0.5
                if distance < spacing:
                    close_pairs.add((layer, trunk[5], name, round(distance / dbu, 3),
                                     round(trunk[1] / dbu, 2), round(trunk[2] / dbu, 2)))
                    closest = distance if closest is None else min(closest, distance)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
faults = []
for name, layer, width, length, minimum in segments:
    if layer not in TRUNK_LAYERS:
        faults.append(f"{name}: {length:.2f} um on {layer}")
    elif width < 2 * minimum - 1e-6:
        faults.append(f"{name}: {width:.2f} um wide on {layer}, at least {2 * minimum:.2f}")

lines = []
if not nets:
    lines.append(f"FAIL trunk   no net carries the {TRUNK_RULE} rule")
elif faults:
    off_layer = [segment for segment in segments if segment[1] not in TRUNK_LAYERS]
    total = sum(segment[3] for segment in segments)
    stray = sum(segment[3] for segment in off_layer)
    longest = max((segment[3] for segment in off_layer), default=0.0)
    lines.append(f"FAIL trunk   {len(faults)} of {len(segments)} segments of {len(nets)} trunk nets off {'/'.join(TRUNK_LAYERS)} or under double width")
    lines.append(f"     {stray:.0f} of {total:.0f} um off the trunk layers, longest segment {longest:.2f} um")
    lines += [f"     {fault}" for fault in faults[:20]]
else:
    length = sum(segment[3] for segment in segments)
    lines.append(f"PASS trunk   {len(segments)} segments of {len(nets)} trunk nets, {length:.0f} um, all on {'/'.join(TRUNK_LAYERS)} at double width")

if not nets:
    pass
elif close_pairs:
    lines.append(f"FAIL trunk   {len(close_pairs)} places where another net comes within the {TRUNK_RULE} rule's spacing "
                 f"({', '.join(f'{name} {rule_spacing[name] / dbu:.2f} um' for name in TRUNK_LAYERS)}) of a trunk segment, "
                 f"closest {closest / dbu:.3f} um")
    lines += [f"     {layer}: {trunk} and {other} {distance:.3f} um apart near ({x:.2f} {y:.2f})"
              for layer, trunk, other, distance, x, y in sorted(close_pairs)[:20]]
else:
    lines.append(f"PASS trunk   every trunk segment on {'/'.join(TRUNK_LAYERS)} keeps the {TRUNK_RULE} rule's spacing "
                 f"from other nets")

with open(os.environ["REPORT"], "a") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
