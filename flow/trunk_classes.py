# ============================================================================
# trunk_classes.py : causes of clock trunk wiring off Metal4/Metal5
# ============================================================================
import collections
import os

import odb
from openroad import Design, Tech

TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")
PARALLEL_LAYER = {"Metal1": "Metal5", "Metal2": "Metal4", "Metal3": "Metal5"}
BUCKET = 5.0
SEARCH = 2.0

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
technology = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
gcell_grid = block.getGCellGrid()


def microns(value):
    return value / dbu


def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def placed(transform, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def gcell_of(x, y):
    columns = gcell_grid.getGridX()
    rows = gcell_grid.getGridY()
    column = max(index for index, value in enumerate(columns) if value <= x)
    row = max(index for index, value in enumerate(rows) if value <= y)
    return column, row


# ----------------------------------------------------------------------------
# Trunk-layer occupancy of every other net, the grid and the macros
# ----------------------------------------------------------------------------
occupancy = collections.defaultdict(list)


def occupy(layer, box, owner):
    step = BUCKET * dbu
    for bx in range(int(box[0] // step), int(box[2] // step) + 1):
        for by in range(int(box[1] // step), int(box[3] // step) + 1):
            occupancy[(layer, bx, by)].append((box, owner))


def via_layers(shape):
    via = shape.getTechVia() or shape.getVia()
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            yield item.shape


for net in block.getNets():
    owner = net.getName()
    if net.isSpecial():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {sbox.getTechLayer().getName()}
                for layer in layers & set(TRUNK_LAYERS):
                    occupy(layer, box, owner)
        continue
    for shape in wire_shapes(net):
        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        layers = set(via_layers(shape)) if shape.isVia() else {shape.getTechLayer().getName()}
        for layer in layers & set(TRUNK_LAYERS):
            occupy(layer, box, owner)

for inst in block.getInsts():
    transform = inst.getTransform()
    master = inst.getMaster()
    shapes = [(box, "obstruction") for box in master.getObstructions()]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            shapes += [(box, inst.getName()) for box in mpin.getGeometry()]
    for box, owner in shapes:
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in TRUNK_LAYERS:
            continue
        occupy(layer.getName(), placed(transform, box), owner)


def blockers(layer, box, own):
    step = BUCKET * dbu
    found = []
    for bx in range(int(box[0] // step), int(box[2] // step) + 1):
        for by in range(int(box[1] // step), int(box[3] // step) + 1):
            for other, owner in occupancy.get((layer, bx, by), ()):
                if owner != own and touches(box, other) and (other, owner) not in found:
                    found.append((other, owner))
    return found


# A trunk wire is double width and keeps double spacing, so a track is free
# only if nothing else lies within half the width plus the spacing of it
trunk_width = {name: 2 * technology.findLayer(name).getWidth() for name in TRUNK_LAYERS}
trunk_clearance = {name: trunk_width[name] // 2 + 2 * technology.findLayer(name).getSpacing()
                   for name in TRUNK_LAYERS}


def free_track(layer, start, end, centre, own):
    grid = block.findTrackGrid(technology.findLayer(layer))
    horizontal = technology.findLayer(layer).getDirection() == "HORIZONTAL"
    origin, count, step = grid.getGridPatternY(0) if horizontal else grid.getGridPatternX(0)
    clearance = trunk_clearance[layer]
    search = int(SEARCH * dbu)
    first = max(0, (centre - search - origin) // step)
    last = min(count - 1, (centre + search - origin) // step + 1)
    for index in range(first, last + 1):
        track = origin + index * step
        if horizontal:
            box = (start - clearance, track - clearance, end + clearance, track + clearance)
        else:
            box = (track - clearance, start - clearance, track + clearance, end + clearance)
        if not blockers(layer, box, own):
            return True
    return False


# ----------------------------------------------------------------------------
# Off-layer wiring of each trunk net, split into connected pieces
# ----------------------------------------------------------------------------
class Piece:
    def __init__(self):
        self.segments = []
        self.vias = []


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            boxes.append(("iterm", iterm, layer.getName(),
                          (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append(("bterm", bterm, box.getTechLayer().getName(),
                              (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes


def pieces_of(net):
    items = []
    for shape in wire_shapes(net):
        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        if shape.isVia():
            bottom, top = via_layers(shape)
            if bottom in TRUNK_LAYERS:
                continue
            items.append(("via", (bottom, top), box))
        elif shape.getTechLayer().getName() not in TRUNK_LAYERS:
            items.append(("segment", (shape.getTechLayer().getName(),), box))

    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if set(items[first][1]) & set(items[second][1]) and touches(items[first][2], items[second][2]):
                parent[root(first)] = root(second)

    groups = collections.defaultdict(Piece)
    for index, (kind, layers, box) in enumerate(items):
        piece = groups[root(index)]
        if kind == "via":
            piece.vias.append((layers, box))
        else:
            piece.segments.append((layers[0], box))
    return [piece for piece in groups.values() if piece.segments]


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
CLASSES = (
    ("port",      "leg at a partition's clock pin"),
    ("pin_leg",   "leg at a tree cell's Metal1 pin"),
    ("pin_pin",   "pin to pin below Metal4"),
    ("detour",    "router detour, trunk layers free"),
    ("congested", "detour where the trunk layers are full"),
    ("stub",      "stub on a trunk via"),
)
table = {name: [0, 0.0, 0.0] for name, _ in CLASSES}
by_layer = collections.defaultdict(lambda: [0, 0.0])
details = []
leg_facts = collections.Counter()
segment_total = 0
length_total = 0.0
trunk_nets = 0

for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None or rule.getName() != TRUNK_RULE:
        continue
    trunk_nets += 1
    pins = pin_boxes(net)
    for shape in wire_shapes(net):
        if not shape.isVia():
            segment_total += 1
            length_total += microns(max(shape.getDX(), shape.getDY()))

    for piece in pieces_of(net):
        touched = []
        for kind, term, layer, pin_box in pins:
            shapes = [(segment_layer, box) for segment_layer, box in piece.segments]
            shapes += [(layers[0], box) for layers, box in piece.vias]
            if any(shape_layer == layer and touches(box, pin_box) for shape_layer, box in shapes):
                touched.append((kind, term, pin_box))
        rises = [box for layers, box in piece.vias if layers[1] in TRUNK_LAYERS]

        if any(kind == "bterm" or term.getInst().getMaster().isBlock() for kind, term, _ in touched):
            name = "port"
        elif touched and rises:
            name = "pin_leg"
        elif touched:
            name = "pin_pin"
        elif len(rises) >= 2:
            name = "detour"
            for layer, box in piece.segments:
                horizontal = box[2] - box[0] >= box[3] - box[1]
                start, end = (box[0], box[2]) if horizontal else (box[1], box[3])
                centre = (box[1] + box[3]) // 2 if horizontal else (box[0] + box[2]) // 2
                if not free_track(PARALLEL_LAYER[layer], start, end, centre, net.getName()):
                    name = "congested"
        else:
            name = "stub"

        lengths = [microns(max(box[2] - box[0], box[3] - box[1])) for _, box in piece.segments]
        table[name][0] += len(lengths)
        table[name][1] += sum(lengths)
        table[name][2] = max(table[name][2], max(lengths))
        for (layer, _), length in zip(piece.segments, lengths):
            by_layer[(name, layer)][0] += 1
            by_layer[(name, layer)][1] += length

        # Facts at the pin: reach of the leg, own gcell, Metal4 over the pin
        if name == "pin_leg":
            for kind, term, pin_box in touched:
                centre_x = (pin_box[0] + pin_box[2]) // 2
                centre_y = (pin_box[1] + pin_box[3]) // 2
                reach = max(abs((box[0] + box[2]) // 2 - centre_x) + abs((box[1] + box[3]) // 2 - centre_y)
                            for box in rises)
                pin_gcell = gcell_of(centre_x, centre_y)
                same_gcell = all(gcell_of((box[0] + box[2]) // 2, (box[1] + box[3]) // 2) == pin_gcell
                                 for _, box in piece.segments)
                over_pin = free_track("Metal4", pin_box[1], pin_box[3], centre_x, net.getName())
                leg_facts["legs"] += 1
                leg_facts["legs within the pin's gcell"] += same_gcell
                leg_facts["legs with a free Metal4 track over the pin"] += over_pin
                leg_facts["legs reaching over 1 um"] += microns(reach) > 1.0
                details.append(f"{name:9s} {net.getName()} {term.getInst().getName()}/"
                               f"{term.getMTerm().getName()} reach {microns(reach):.2f} um "
                               f"segments {' '.join(f'{layer}:{length:.2f}' for (layer, _), length in zip(piece.segments, lengths))} "
                               f"gcell {'own' if same_gcell else 'next'} metal4 {'free' if over_pin else 'full'}")
        else:
            first_box = piece.segments[0][1]
            details.append(f"{name:9s} {net.getName()} at ({microns(first_box[0]):.2f} {microns(first_box[1]):.2f}) "
                           f"segments {' '.join(f'{layer}:{length:.2f}' for (layer, _), length in zip(piece.segments, lengths))}")

# ----------------------------------------------------------------------------
# Landing patches of the stacked vias
# ----------------------------------------------------------------------------

# The router meets the minimum area of a via landing on Metal2 and Metal3
# with a patch (RECT), which is no segment of the wire. The Python binding
# cannot decode a patch, so the patches are read from a DEF of the block.
trunk_names = {net.getName() for net in block.getNets()
               if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE}
patches = collections.defaultdict(list)
def_file = os.environ["REPORT"] + ".def"
odb.write_def(block, def_file)
with open(def_file) as stream:
    in_nets = False
    current = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            in_nets = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            break
        elif in_nets and words[0] == "-":
            current = words[1] if words[1] in trunk_names else None
        elif in_nets and current and "RECT" in words and words[0] in ("NEW", "+"):
            layer = words[words.index("NEW") + 1] if "NEW" in words else words[words.index("ROUTED") + 1]
            at = words.index("RECT")
            corners = [int(value) for value in words[at + 2:at + 6]]
            patches[layer].append((microns(corners[2] - corners[0]), microns(corners[3] - corners[1])))
os.remove(def_file)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
off_count = sum(row[0] for row in table.values())
off_length = sum(row[1] for row in table.values())
lines = [f"trunk classes of {os.environ['INPUT']}",
         f"{trunk_nets} trunk nets, {segment_total} segments, {length_total:.0f} um; "
         f"off {'/'.join(TRUNK_LAYERS)}: {off_count} segments, {off_length:.0f} um",
         "",
         f"{'class':10s} {'cause':40s} {'segments':>8s} {'um':>8s} {'longest':>8s}"]
for name, cause in CLASSES:
    count, length, longest = table[name]
    lines.append(f"{name:10s} {cause:40s} {count:8d} {length:8.1f} {longest:8.2f}")
lines.append("")
lines.append(f"{'class':10s} {'layer':8s} {'segments':>8s} {'um':>8s}")
for (name, layer), (count, length) in sorted(by_layer.items()):
    lines.append(f"{name:10s} {layer:8s} {count:8d} {length:8.1f}")
lines.append("")
for fact, count in leg_facts.items():
    lines.append(f"{fact:45s} {count:6d}")
lines.append("")
lines.append(f"{'patch layer':12s} {'patches':>8s} {'largest um':>11s} {'area um2':>9s}")
for layer in sorted(patches):
    sizes = patches[layer]
    largest = max(sizes, key=lambda size: size[0] * size[1])
    lines.append(f"{layer:12s} {len(sizes):8d} {largest[0]:5.2f}x{largest[1]:<5.2f} {largest[0] * largest[1]:9.3f}")
if not trunk_nets:
    lines.append(f"FAIL no net carries the {TRUNK_RULE} rule")

with open(os.environ["REPORT"], "w") as report:
    report.write("\n".join(lines) + "\n\n" + "\n".join(details) + "\n")
print("\n".join(lines))
if not trunk_nets:
    raise SystemExit(1)
