# ============================================================================
# top_floorplan.py : node-table column and east pins of the top
# ============================================================================

import math
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
env = os.environ


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} flow_result")
    result = design.evalTclString("set flow_result")
    if status != "0":
        raise SystemExit(f"top_floorplan: {command.split()[0]} failed: {result}")
    return result


tcl("source flow/common.tcl")
tcl(f"read_db {env['OUTPUT']}")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
report_lines = []


def report(text):
    print(text)
    report_lines.append(text)


def to_dbu(value):
    return int(round(value * dbu))


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def macros_of(master_name):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                  key=lambda inst: inst.getName())


track_y = float(env["TRACK_PITCH_Y"])
halo = float(env["MACRO_HALO"])
edge_gap = max(halo, float(env["PARTITION_HALO"]))
pitch = float(env["PIN_PITCH"])


# ----------------------------------------------------------------------------
# Node-table column
# ----------------------------------------------------------------------------

# The even tables (state bits 63:0) share their write data and mask, and so
# do the odd ones, so each channel serves one kind. With the pairs split
# across the channels, those nets crossed the middle tables, where Metal2 to
# Metal4 are blocked. The outer tables keep only their halo from the
# partitions and the middle ones only one halo between their backs, which
# leaves the rest of the spine to the two pin channels.
partitions = macros_of(env["PARTITION"])
die = block.getDieArea()
centre_y = (die.yMin() + die.yMax()) / 2
spine_bottom = max(inst.getBBox().yMax() for inst in partitions if inst.getBBox().yMax() < centre_y) / dbu
spine_top = min(inst.getBBox().yMin() for inst in partitions if inst.getBBox().yMin() > centre_y) / dbu

tables = macros_of(env["TABLE_SRAM"])
if len(tables) != 4:
    raise SystemExit(f"top_floorplan: expected four node tables, found {len(tables)}")
height = tables[0].getMaster().getHeight() / dbu

# The ring read-back still takes all four tables, so some nets must pass
# from one channel to the other. A corridor between the column and the east
# edge gives the east half of the bits a way round, as the spine does for
# the west half.
site_width = next(row.getSite() for row in block.getRows()).getWidth() / dbu
corridor = 2 * halo
table_x = snap_down(block.getCoreArea().xMax() / dbu - corridor - tables[0].getMaster().getWidth() / dbu, site_width)
channel = snap_down((spine_top - spine_bottom - 2 * edge_gap - halo - 4 * height) / 2 - 2 * track_y, track_y)
if channel < 2 * halo:
    raise SystemExit(f"top_floorplan: pin channel of {channel:.2f} um leaves no rows")

# Snapped away from the partitions, so that no halo is breached
lowest = snap_up(spine_bottom + edge_gap, track_y)
highest = snap_down(spine_top - edge_gap - height, track_y)
rows = [lowest, snap_up(lowest + height + channel, track_y),
        snap_down(highest - height - channel, track_y), highest]
order = [tables[0], tables[2], tables[1], tables[3]]
report(f"node-table pin channels (um)  {channel:9.2f}, east corridor {corridor:.2f}")
for inst, y, orientation in zip(order, rows, ("MX", "R0", "MX", "R0")):
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orientation)
    inst.setLocation(to_dbu(table_x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    report(f"  {inst.getName():64s} {orientation:3s} ({box.xMin() / dbu:8.2f} {box.yMin() / dbu:8.2f}) "
           f"({box.xMax() / dbu:8.2f} {box.yMax() / dbu:8.2f})")
channel_centres = [(order[0].getBBox().yMax() + order[1].getBBox().yMin()) / 2 / dbu,
                   (order[2].getBBox().yMax() + order[3].getBBox().yMin()) / 2 / dbu]


# ----------------------------------------------------------------------------
# East pins
# ----------------------------------------------------------------------------

def bus_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def place_east(pattern, centre):
    names = sorted((bterm.getName() for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())),
                   key=bus_order)
    layers = env["PIN_LAYERS_HORIZONTAL"].split()
    y = snap_down(centre + len(names) * pitch / 2, track_y)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        width = tech.getDB().getTech().findLayer(layer).getWidth() / dbu
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{die.xMax() / dbu:.3f} {y:.3f}}} "
            f"-pin_size {{{width} {env['PIN_LENGTH']}}} -force_to_die_boundary -placed_status")
        y -= pitch
    report(f"pins {len(names):3d} {pattern:8s} east, centred at y = {centre:.2f}")


# Results in the upper channel, the ring in the lower one
place_east(r"res_.*", channel_centres[1])
place_east(r"ring_.*", channel_centres[0])


# ----------------------------------------------------------------------------
# Clock pins on the trunk layers
# ----------------------------------------------------------------------------

# The trunk pass routes on Metal4 and Metal5 only and found no way into
# ring_clk's Metal3 pin at the die edge (DRT-0255, run C3). Each clock pin
# moves, in place, to the trunk layer that runs across its edge.
trunk_layers = [tech.getDB().getTech().findLayer(name) for name in env["ROUTE_CLOCK_LAYERS"].split("-")]
for name in env["TOP_CLOCK_PORTS"].split():
    bterm = block.findBTerm(name)
    box = bterm.getBPins()[0].getBoxes()[0]
    side_edge = box.xMin() <= die.xMin() or box.xMax() >= die.xMax()
    direction = "HORIZONTAL" if side_edge else "VERTICAL"
    layer = next(layer for layer in trunk_layers if layer.getDirection() == direction)
    width = layer.getWidth() / dbu
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    tcl(f"place_pin -pin_name {{{name}}} -layer {layer.getName()} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{width} {env['PIN_LENGTH']}}} -force_to_die_boundary -placed_status")
    report(f"pin {name} moved to {layer.getName()} at ({x:.2f} {y:.2f})")


# ----------------------------------------------------------------------------
# Rows and tracks again
# ----------------------------------------------------------------------------

# The rows were cut around the old column, and initialize_floorplan drops
# the tracks with the rows
core = block.getCoreArea()
site = next(row.getSite() for row in block.getRows())
tcl(f"initialize_floorplan -site {site.getName()} "
    f"-die_area {{{die.xMin() / dbu:.3f} {die.yMin() / dbu:.3f} {die.xMax() / dbu:.3f} {die.yMax() / dbu:.3f}}} "
    f"-core_area {{{core.xMin() / dbu:.3f} {core.yMin() / dbu:.3f} {core.xMax() / dbu:.3f} {core.yMax() / dbu:.3f}}}")
for layer in env["GRID_LAYERS"].split():
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch {site_width} -y_offset 0 -y_pitch {track_y}")
with open(env["PLATFORM_TRACKS"]) as channel_file:
    for line in channel_file:
        if re.match(r"\s*make_tracks\s+TopMetal", line):
            tcl(line.strip())
tcl(f"set_routing_layers -signal {env['SIGNAL_ROUTING_LAYERS']}")

keep_out = max(halo, float(env["PARTITION_HALO"]))
tcl(f"cut_rows -halo_width_x {keep_out} -halo_width_y {keep_out} -row_min_width {env['ROW_MIN_WIDTH']}")

# The corridor is for wires only. Rows left in it stopped the grid
# generator on slivers at its ends (PDN-0179).
column_east = max(inst.getBBox().xMax() for inst in tables)
corridor_rows = [row for row in block.getRows() if row.getBBox().xMin() >= column_east]
for row in corridor_rows:
    odb.dbRow_destroy(row)
report(f"rows removed from the east corridor  {len(corridor_rows)}")


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
with open(env["REPORT"], "a") as report_file:
    report_file.write("\n".join(report_lines) + "\n")
tcl(f"write_stage_db {env['OUTPUT']}")
