# ============================================================================
# spares.py : spare-cell clusters on a lattice, fixed before global placement
# ============================================================================

import math
import os
import re

import numpy

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
env = os.environ


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} flow_result")
    result = design.evalTclString("set flow_result")
    if status != "0":
        raise SystemExit(f"spares: {command.split()[0]} failed: {result}")
    return result


tcl("source flow/common.tcl")
tcl(f"read_db {env['INPUT']}")

block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
prefix = env["SPARE_PREFIX"]
report_lines = []


def report(text):
    print(text)
    report_lines.append(text)


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"spares: no master {name}")
    return found


rows_of_cluster = [[master(name) for name in env[key].split()] for key in ("SPARE_ROW_A", "SPARE_ROW_B")]
cluster_width = max(sum(m.getWidth() for m in row) for row in rows_of_cluster)
cluster_area = sum(m.getWidth() * m.getHeight() for row in rows_of_cluster for m in row) / dbu ** 2

if any(inst.getName().startswith(prefix) for inst in block.getInsts()):
    raise SystemExit(f"spares: the netlist already holds cells named {prefix}*")

# The floorplan stage derives the count from its estimate of the final cell
# area, so that the outline already holds the spares
prop = odb.dbIntProperty.find(block, "spare_clusters")
if prop is None:
    raise SystemExit("spares: the floorplan states no spare_clusters count")
count = prop.getValue()
if count < 1:
    raise SystemExit(f"spares: the floorplan asks for {count} clusters")

# ----------------------------------------------------------------------------
# Free sites: rows, less strap via stacks, edges and the clock pins
# ----------------------------------------------------------------------------
rows = {}
row_area = 0
for row in block.getRows():
    box = row.getBBox()
    rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row))
    row_area += box.dx() * box.dy()
row_height = next(iter(block.getRows())).getSite().getHeight()
site_width = next(iter(block.getRows())).getSite().getWidth()
row_ys = sorted(rows)

strap_clearance = int(round(float(env["SPARE_STRAP_CLEARANCE"]) * dbu))
blocked_x = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is None or layer.getName() != "TopMetal1" or box.getDY() < box.getDX():
                continue
            blocked_x.append((box.xMin() - strap_clearance, box.xMax() + strap_clearance))
if not blocked_x:
    raise SystemExit("spares: no upright TopMetal1 strap found")

die = block.getDieArea()
edge = int(round(float(env["SPARE_EDGE_CLEARANCE"]) * dbu))
clock_clearance = int(round(float(env["SPARE_CLOCK_CLEARANCE"]) * dbu))
clock_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() == "CLOCK" or bterm.getName() in env["CLOCK_PORTS"].split():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            clock_pins.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
if not clock_pins:
    raise SystemExit(f"spares: no clock port of {env['CLOCK_PORTS']} has a pin")


def row_covers(y, x0, x1):
    for xmin, xmax, row in rows.get(y, []):
        if xmin <= x0 and x1 <= xmax:
            return row
    return None


def slot_free(x, y):
    """The rows at y and the next hold the cluster at x, clear of every keep-out."""
    x1 = x + cluster_width
    if any(a < x1 and x < b for a, b in blocked_x):
        return None
    if x - edge < die.xMin() or x1 + edge > die.xMax() or y - edge < die.yMin() or y + 2 * row_height + edge > die.yMax():
        return None
    for cx, cy in clock_pins:
        if abs((x + x1) // 2 - cx) + abs(y + row_height - cy) < clock_clearance:
            return None
    first = row_covers(y, x, x1)
    second = row_covers(y + row_height, x, x1)
    if first is None or second is None:
        return None
    return first, second


def snap(value, origin, pitch):
    return origin + int(round((value - origin) / pitch)) * pitch


site_origin = min(xmin for spans in rows.values() for xmin, _, _ in spans)


# Sample points of the rows that can hold a cluster, every 10 um along every
# third row, each standing for an equal piece of row area
samples = []
for y in row_ys[::3]:
    for xmin, xmax, _ in rows[y]:
        if xmax - xmin < cluster_width:
            continue
        x = xmin + 5 * dbu
        while x <= xmax:
            samples.append((x, y + row_height / 2))
            x += 10 * dbu
samples = numpy.array(samples, dtype=float)
if len(samples) < count:
    raise SystemExit("spares: the rows hold fewer sample points than clusters")


def nearest(points, centres):
    distance = numpy.abs(points[:, None, 0] - centres[None, :, 0]) + numpy.abs(points[:, None, 1] - centres[None, :, 1])
    return distance.argmin(axis=1), distance.min(axis=1)


def spread(n):
    """n clusters spread evenly over the row area, each on its nearest free slot."""
    # Farthest-first from the sample nearest the rows' centroid, then Lloyd's
    # iterations, in which each centre moves to the mean of the samples
    # nearest to it (a centroidal tessellation of the rows)
    centroid = samples.mean(axis=0)
    first = numpy.abs(samples - centroid).sum(axis=1).argmin()
    centres = [samples[first]]
    distance = numpy.abs(samples - samples[first]).sum(axis=1)
    while len(centres) < n:
        index = distance.argmax()
        centres.append(samples[index])
        distance = numpy.minimum(distance, numpy.abs(samples - samples[index]).sum(axis=1))
    centres = numpy.array(centres)
    for _ in range(60):
        owner, _ = nearest(samples, centres)
        moved = numpy.array([samples[owner == k].mean(axis=0) if (owner == k).any() else centres[k]
                             for k in range(n)])
        done = numpy.abs(moved - centres).max() < site_width
        centres = moved
        if done:
            break

    slots = []
    for cx, cy in centres:
        slots.append(free_slot(cx, cy, slots))
    return slots, farthest(samples, slots).max() / dbu


def free_slot(cx, cy, slots):
    """The free slot nearest to a cluster centre, clear of the clusters in slots by their own footprint."""
    base_row = min(range(len(row_ys)), key=lambda k: abs(row_ys[k] + row_height - cy))
    base_x = snap(cx - cluster_width / 2, site_origin, site_width)
    for dx, dy in offsets:
        k = base_row + dy
        if k < 0 or k + 1 >= len(row_ys) or row_ys[k + 1] != row_ys[k] + row_height:
            continue
        x, y = int(base_x + dx), row_ys[k]
        if any(abs(x - tx) < 2 * cluster_width and abs(y - ty) < 4 * row_height for tx, ty, _ in slots):
            continue
        found = slot_free(x, y)
        if found:
            return x, y, found
    raise SystemExit(f"spares: no free slot within {search / dbu:.0f} um of ({cx / dbu:.1f}, {cy / dbu:.1f})")


def centres_of(slots):
    return numpy.array([(x + cluster_width / 2, y + row_height) for x, y, _ in slots], dtype=float)


# A metal-only change may need any spare of its cluster, so the reach is
# measured to the farthest corner of the nearest cluster's footprint, which
# lies half the footprint's width and height beyond its centre
def farthest(points, slots):
    distance = numpy.full(len(points), numpy.inf)
    for x, y, _ in slots:
        across = numpy.maximum(numpy.abs(points[:, 0] - x), numpy.abs(points[:, 0] - x - cluster_width))
        up = numpy.maximum(numpy.abs(points[:, 1] - y), numpy.abs(points[:, 1] - y - 2 * row_height))
        distance = numpy.minimum(distance, across + up)
    return distance


search = 150 * dbu
offsets = sorted(((dx * 4 * site_width, dy)
                  for dy in range(-int(search // row_height), int(search // row_height) + 1)
                  for dx in range(-int(search // (4 * site_width)), int(search // (4 * site_width)) + 1)),
                 key=lambda offset: abs(offset[0]) + abs(offset[1]) * row_height)

# The floorplan's count, and more clusters only where the rows' shape leaves
# a sample beyond the reach, up to twice the count (2% of the cell area)
reach = float(env["SPARE_REACH"])
for clusters in range(count, 2 * count + 1):
    slots, worst = spread(clusters)
    if worst <= reach:
        break
spread_count = len(slots)


# ----------------------------------------------------------------------------
# Reach over every row
# ----------------------------------------------------------------------------

# The samples can miss a register between them, so the reach is bounded
# again at every site of every row that can hold a register. A register's
# centre lies on its row's centre line, and between two neighbouring sites
# its distance rises at most half a site above the larger of theirs, so the
# worst site plus half a site bounds every register. Row pieces narrower than the netlist's narrowest register
# are left out (the top's 10 um pieces beside the partitions, which hold
# port buffers). A clock gate there is caught on its place after placement.
register_width = min((inst.getMaster().getWidth() for inst in block.getInsts()
                      if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                      and not re.match(r"^sg13g2_s?lgcp", inst.getMaster().getName())), default=None)
if register_width is None:
    raise SystemExit("spares: the netlist holds no register")
sites = []
for row in block.getRows():
    box = row.getBBox()
    if box.dx() < register_width:
        continue
    xs = numpy.append(numpy.arange(box.xMin(), box.xMax(), site_width), box.xMax())
    sites.append(numpy.column_stack([xs, numpy.full(len(xs), box.yMin() + row_height / 2)]))
sites = numpy.concatenate(sites).astype(float)


# The spread clusters stay, and clusters are added while a site lies beyond
# the reach. Each goes to the sample within the reach of the worst site that
# covers the most sites beyond the reach, and of those to the one whose
# farthest covered site is nearest, so that one cluster can close two
# pockets. The worst site itself mostly lies at the die's edge or at the end
# of a channel between macros, where a cluster would waste half its reach.
# A cluster centred on a sample covers the sites that lie within the reach
# less half its footprint's width and height of that sample.
limit = reach * dbu - site_width / 2
centre_limit = limit - (cluster_width + 2 * row_height) / 2
spread_bound = None
while True:
    distance = farthest(sites, slots)
    worst_site = sites[distance.argmax()]
    bound = (distance.max() + site_width / 2) / dbu
    if spread_bound is None:
        spread_bound = bound
    if bound <= reach or len(slots) >= 2 * count:
        break
    beyond = sites[distance > limit]
    beyond = beyond[numpy.abs(beyond - worst_site).sum(axis=1) <= 2 * centre_limit]
    beyond = beyond[::max(1, len(beyond) // 4000)]
    candidates = samples[numpy.abs(samples - worst_site).sum(axis=1) <= centre_limit]
    target = worst_site
    best = None
    for start in range(0, len(candidates), 256):
        chunk = candidates[start:start + 256]
        span = numpy.abs(chunk[:, None, :] - beyond[None, :, :]).sum(axis=2)
        within = span <= centre_limit
        covered = within.sum(axis=1)
        longest = numpy.where(within, span, 0).max(axis=1)
        index = numpy.lexsort((longest, -covered))[0]
        if best is None or (-covered[index], longest[index]) < best:
            best = (-covered[index], longest[index])
            target = chunk[index]
    slots.append(free_slot(target[0], target[1], slots))
if bound > reach:
    raise SystemExit(f"spares: {len(slots)} clusters leave the row site at ({worst_site[0] / dbu:.2f}, "
                     f"{worst_site[1] / dbu:.2f}) up to {bound:.1f} um from the farthest cell of its nearest cluster, "
                     f"beyond the reach of {reach:.0f} um")

placed = centres_of(slots)
spacing = min(abs(a[0] - b[0]) + abs(a[1] - b[1]) for i, a in enumerate(placed) for b in placed[i + 1:]) / dbu \
    if len(placed) > 1 else 0.0
pitch = math.sqrt(len(samples) * 10 * 3 * row_height / dbu / len(slots))


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
high_pins = set(env["SPARE_HIGH_PINS"].split())
tielo = master("sg13g2_tielo")
tiehi = master("sg13g2_tiehi")
cells = 0
for index, (x, y, (first, second)) in enumerate(slots):
    name = f"{prefix}{index}"
    nets = {}
    for value, tie_master in (("lo", tielo), ("hi", tiehi)):
        tie = odb.dbInst.create(block, tie_master, f"{name}_tie{value}")
        net = odb.dbNet.create(block, f"{name}_tie{value}_net")
        net.setSigType("SIGNAL")
        output = next(mterm for mterm in tie_master.getMTerms() if mterm.getSigType() == "SIGNAL")
        tie.findITerm(output.getName()).connect(net)
        tie.setLocation(x, y)
        tie.setPlacementStatus("PLACED")
        nets[value] = net
    for row, masters in zip((first, second), rows_of_cluster):
        cursor = x
        y_row = row.getBBox().yMin()
        for position, cell in enumerate(masters):
            inst = odb.dbInst.create(block, cell, f"{name}_{cell.getName().removeprefix('sg13g2_')}_{position}")
            inst.setOrient(row.getOrient())
            inst.setLocation(cursor, y_row)
            inst.setPlacementStatus("FIRM")
            cursor += cell.getWidth()
            cells += 1
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") or not iterm.isInputSignal():
                    continue
                iterm.connect(nets["hi" if iterm.getMTerm().getName() in high_pins else "lo"])
    for value in ("lo", "hi"):
        if len(nets[value].getITerms()) < 2:
            tie = block.findInst(f"{name}_tie{value}")
            odb.dbInst.destroy(tie)
            odb.dbNet.destroy(nets[value])

tcl("global_connect")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report(f"clusters {len(slots)} (floorplan's count {count}, {spread_count} spread, "
       f"{len(slots) - spread_count} added for the reach), {cells} cells, {len(slots) * cluster_area:.1f} um2, "
       f"{cluster_area:.2f} um2 a cluster")
report(f"cluster footprint {cluster_width / dbu:.2f} x {2 * row_height / dbu:.2f} um")
report(f"mean pitch {pitch:.1f} um (the square root of the row area a cluster), nearest two clusters {spacing:.1f} um apart (reach {reach:.0f} um)")
report(f"worst distance from a sample to the farthest cell of its nearest cluster {worst:.1f} um "
       f"(rows that hold a cluster, every 10 um on every third row)")
report(f"worst distance from a register's place to the farthest cell of its nearest cluster at most "
       f"{spread_bound:.1f} um with the {spread_count} spread clusters, {bound:.1f} um with all {len(slots)}, at "
       f"({worst_site[0] / dbu:.2f}, {worst_site[1] / dbu:.2f}) (every site of the rows that hold a register)")
with open(env["REPORT"], "w") as channel:
    channel.write("\n".join(report_lines) + "\n")
tcl(f"write_stage_db {env['OUTPUT']}")
