# ============================================================================
# spare_cluster_removed.py : layout copy with one spare cluster taken out
# ============================================================================
#
# openroad -python -no_init -no_splash -exit tests/cases/spare_cluster_removed.py INPUT OUTPUT
#
# The cluster nearest to the most sequential cells goes, with its tie cells
# and tie nets. On a copy of a placed layout, tests/cases/spare_reach_place.tcl
# must end with a FAIL line for each register left beyond the reach, and on
# a copy of a final layout flow/cell_count.py must exit with FAIL reach lines.

import os
import sys
from collections import Counter

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
prefix = os.environ.get("SPARE_PREFIX", "spare_")

# Clusters and their fixed cells' centres
boxes = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith(prefix) and "_tie" not in name:
        boxes.setdefault(name[len(prefix):].split("_")[0], []).append(inst.getBBox())
if len(boxes) < 2:
    sys.exit(f"spare_cluster_removed: {source} holds {len(boxes)} spare clusters")
centres = {index: ((min(box.xMin() for box in group) + max(box.xMax() for box in group)) / 2,
                   (min(box.yMin() for box in group) + max(box.yMax() for box in group)) / 2)
           for index, group in boxes.items()}

# Cluster that serves the most sequential cells
served = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isSequential() or master.isBlock() or inst.getName().startswith(prefix):
        continue
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    served[min(centres, key=lambda index: abs(x - centres[index][0]) + abs(y - centres[index][1]))] += 1
removed, count = served.most_common(1)[0]

cells = [inst for inst in block.getInsts() if inst.getName().startswith(f"{prefix}{removed}_")]
nets = [net for net in block.getNets() if net.getName().startswith(f"{prefix}{removed}_tie")]
# The place stage holds the spare gates, and a held cell cannot be destroyed
for inst in cells:
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
for net in nets:
    net.setDoNotTouch(False)
    odb.dbNet.destroy(net)
print(f"spare_cluster_removed: cluster {removed} ({len(cells)} cells, {len(nets)} tie nets), "
      f"nearest to {count} sequential cells")
design.writeDb(target)
