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
counts = Counter()
areas = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        counts[f"macro {master.getName()}"] += 1
        continue
    name = inst.getName()
    kind = next((label for label, pattern in MASTERS if re.match(pattern, master.getName())), None)
    if kind is None:
        kind = next((label for label, pattern in ADDED if re.match(pattern, name)), None)
    if kind is None:
        kind = "logic"
    counts[kind] += 1
    areas[kind] += master.getWidth() * master.getHeight() / dbu / dbu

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

with open(os.environ["REPORT"], "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
