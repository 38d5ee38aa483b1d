# ============================================================================
# cell_count.py : placed cells of a final layout by kind
# ============================================================================
import os
import re
import sys
from collections import Counter

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

# Added cells are told by the names that the tree builder, the resizer and
# the flow's own stages give them, and the rest by their master
ADDED = (
    ("clock tree", r"^(clkbuf|clkload|delaybuf|clock_|clone_clk|leaf_clock)"),
    ("hold", r"^(hold|dly)"),
    ("port buffers", r"^(input|output)\d"),
    ("repair", r"^(place|fanout|wire|rebuffer|split|load_slew|load|max_length|mend|gate|resize)"),
)
MASTERS = (
    ("registers", r"^sg13g2_(s?dfrbp|dfrbp|sdfbbp|dllr|dlh)"),
    ("clock gates", r"^sg13g2_s?lgcp"),
    ("hold", r"^sg13g2_dlygate"),
    ("tie cells", r"^sg13g2_tie"),
    ("antenna diodes", r"^sg13g2_antenna"),
    ("filler and decap", r"^sg13g2_(fill|decap)"),
)

dbu = block.getDbUnitsPerMicron()
spare_prefix = os.environ["SPARE_PREFIX"]

# Spares that a metal-only change has used, listed by its script, are
# counted apart and are the only ones that may drive a net
used_names = set()
if os.environ.get("SPARES_USED"):
    used_names = set(open(os.environ["SPARES_USED"]).read().split())
    if not used_names:
        sys.exit(f"cell_count: {os.environ['SPARES_USED']} lists no spare")
counts = Counter()
areas = Counter()
clusters = {}
registers = []
faults = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        counts[f"macro {master.getName()}"] += 1
        continue
    name = inst.getName()
    box = inst.getBBox()
    centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    # Spares are counted apart from the design's cells. Each must stay fixed,
    # with every input on a net that a tie cell drives and its output open.
    if name in used_names:
        counts["spare cells used"] += 1
        areas["spare cells used"] += master.getWidth() * master.getHeight() / dbu / dbu
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            faults.append(f"{name} is {inst.getPlacementStatus()}")
        if not any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
            faults.append(f"{name} is listed as used but drives no net")
        continue
    if name.startswith(spare_prefix):
        counts["spare cells"] += 1
        areas["spare cells"] += master.getWidth() * master.getHeight() / dbu / dbu
        if "_tie" not in name:
            clusters.setdefault(name[len(spare_prefix):].split("_")[0], []).append(box)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            faults.append(f"{name} is {inst.getPlacementStatus()}")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isOutputSignal():
                if net is not None:
                    faults.append(f"{name}/{iterm.getMTerm().getName()} drives {net.getName()}")
                continue
            drivers = [] if net is None else [term.getInst().getMaster().getName() for term in net.getITerms()
                                              if term.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].startswith("sg13g2_tie"):
                faults.append(f"{name}/{iterm.getMTerm().getName()} is not held by a tie cell")
        continue
    kind = next((label for label, pattern in MASTERS if re.match(pattern, master.getName())), None)
    if kind is None:
        kind = next((label for label, pattern in ADDED if re.match(pattern, name)), None)
    if kind is None:
        kind = "logic"
    counts[kind] += 1
    areas[kind] += master.getWidth() * master.getHeight() / dbu / dbu
    if master.isSequential():
        registers.append((name, centre))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
order = ["logic", "registers", "clock gates", "clock tree", "hold", "repair", "port buffers",
         "tie cells", "antenna diodes"]
placed = sum(counts[kind] for kind in order)
placed_area = sum(areas[kind] for kind in order)
lines = [f"{block.getName()} placed cells on {os.path.basename(os.environ['INPUT'])}",
         f"{'kind':<20s} {'cells':>8s} {'area (um2)':>12s}"]
for kind in order:
    lines.append(f"{kind:<20s} {counts[kind]:>8,d} {areas[kind]:>12,.1f}")
lines.append(f"{'placed cells':<20s} {placed:>8,d} {placed_area:>12,.1f}")
lines.append(f"{'filler and decap':<20s} {counts['filler and decap']:>8,d} {areas['filler and decap']:>12,.1f}")
for kind in sorted(kind for kind in counts if kind.startswith("macro ")):
    lines.append(f"{kind:<20s} {counts[kind]:>8,d}")
if not placed:
    sys.exit(f"cell_count: no placed cells in {os.environ['INPUT']}")

# Spares apart, with the Manhattan distance from every sequential cell but
# the spares to the farthest corner of its nearest cluster, since a
# metal-only change may need any spare of the cluster. A cluster's box is
# that of its fixed cells, since legalization moves its tie cells.
if not clusters:
    sys.exit(f"cell_count: no spare cells ({spare_prefix}*) in {os.environ['INPUT']}")
if not registers:
    sys.exit(f"cell_count: no sequential cells in {os.environ['INPUT']}")
footprints = [(min(box.xMin() for box in boxes) / dbu, min(box.yMin() for box in boxes) / dbu,
               max(box.xMax() for box in boxes) / dbu, max(box.yMax() for box in boxes) / dbu)
              for boxes in clusters.values()]


def farthest(x, y):
    return min(max(abs(x - x0), abs(x - x1)) + max(abs(y - y0), abs(y - y1)) for x0, y0, x1, y1 in footprints)


reach = float(os.environ["SPARE_REACH"])
distances = sorted(((farthest(x, y), name) for name, (x, y) in registers), reverse=True)
worst, worst_name = distances[0]
beyond = [(distance, name) for distance, name in distances if distance > reach]
lines.append(f"{'spare cells':<20s} {counts['spare cells']:>8,d} {areas['spare cells']:>12,.1f}"
             f"  in {len(clusters)} clusters, {100 * areas['spare cells'] / placed_area:.2f}% of the placed cells' area")
if used_names:
    lines.append(f"{'spare cells used':<20s} {counts['spare cells used']:>8,d} {areas['spare cells used']:>12,.1f}"
                 f"  by the metal-only change, apart from the {counts['spare cells']:,d} left")
    if counts["spare cells used"] != len(used_names):
        faults.append(f"{len(used_names)} spares listed as used, {counts['spare cells used']} found")
lines.append(f"worst distance from a register to the farthest cell of its nearest spare cluster {worst:.1f} um, at {worst_name} "
             f"({len(registers):,d} sequential cells, reach {reach:.0f} um)")

# Clearances: every spare input that the router reached on its tie net, the
# spares' distance from the TopMetal1 straps' via stacks and from the clock
# trunks' buffers (trunk nets carry the clock_trunk rule)
spares = [inst for inst in block.getInsts() if inst.getName().startswith(spare_prefix) and inst.getName() not in used_names]
inputs = [iterm for inst in spares for iterm in inst.getITerms()
          if iterm.getSigType() not in ("POWER", "GROUND") and iterm.isInputSignal()]
routed = sum(1 for iterm in inputs if iterm.getNet() is not None and iterm.getNet().getWire() is not None)
straps = [box for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
          for swire in net.getSWires() for box in swire.getWires()
          if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal1"
          and box.getDY() > box.getDX()]
trunk_cells = {iterm.getInst().getName(): iterm.getInst() for net in block.getNets()
               if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == "clock_trunk"
               for iterm in net.getITerms()}


def gap(a, b):
    dx = max(0, max(a.xMin(), b.xMin()) - min(a.xMax(), b.xMax()))
    dy = max(0, max(a.yMin(), b.yMin()) - min(a.yMax(), b.yMax()))
    return (dx + dy) / dbu


strap_gap = min((gap(inst.getBBox(), box) for inst in spares for box in straps), default=None)
trunk_gap = min((gap(inst.getBBox(), cell.getBBox()) for inst in spares for cell in trunk_cells.values()
                 if not cell.getName().startswith(spare_prefix)), default=None)
lines.append(f"spare inputs routed on their tie nets {routed} of {len(inputs)}; "
             f"nearest TopMetal1 strap {strap_gap if strap_gap is None else f'{strap_gap:.2f} um'}, "
             f"nearest clock trunk cell {trunk_gap if trunk_gap is None else f'{trunk_gap:.2f} um'}")
if straps and strap_gap is not None and strap_gap < float(os.environ["SPARE_STRAP_CLEARANCE"]) - 0.001:
    faults.append(f"a spare lies {strap_gap:.2f} um from a strap")
if block.getNets() and any(net.getWire() is not None for net in block.getNets()) and routed != len(inputs):
    faults.append(f"{len(inputs) - routed} spare input(s) not routed")
for fault in faults[:10]:
    lines.append(f"FAIL spare {fault}")
if faults:
    lines.append(f"FAIL {len(faults)} spare pin(s) or place(s) not as built")
for distance, name in beyond[:10]:
    lines.append(f"FAIL reach {name} lies {distance:.1f} um from the farthest cell of its nearest spare cluster")
if beyond:
    lines.append(f"FAIL {len(beyond)} sequential cell(s) beyond the spare reach of {reach:.0f} um, "
                 f"the worst {worst_name} at {worst:.1f} um")

with open(os.environ["REPORT"], "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
if faults or beyond:
    sys.exit(1)
