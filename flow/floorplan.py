# ============================================================================
# floorplan.py : outline, macro and pin placement on OpenDB
# ============================================================================

import math
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
env = os.environ


# A Tcl error comes back as the result string, so every command is caught
# and an error stops the stage.
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} flow_result")
    result = design.evalTclString("set flow_result")
    if status != "0":
        raise SystemExit(f"floorplan: {command.split()[0]} failed: {result}")
    return result


tcl("source flow/common.tcl")
tcl(f"read_verilog {env['NETLIST']}")
tcl(f"link_design {env['DESIGN_NAME']}")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site = next(candidate for library in block.getDataBase().getLibs()
            for candidate in library.getSites() if candidate.getClass() == "CORE")
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu
track_y = float(env["TRACK_PITCH_Y"])

target_utilization = float(env["TARGET_UTILIZATION"])
halo = float(env["MACRO_HALO"])
margin_x = float(env["CORE_MARGIN_X"])
margin_y = float(env["CORE_MARGIN_Y"])
spine_height = float(env["SPINE_HEIGHT"])
clock_channel = float(env["CLOCK_CHANNEL"])
row_channel = float(env["ROW_CHANNEL"])
report_lines = []


def report(text):
    print(text)
    report_lines.append(text)


def to_dbu(value):
    return int(round(value * dbu))


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def macros():
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                  key=lambda inst: inst.getName())


def macros_of(master_name):
    return [inst for inst in macros() if inst.getMaster().getName() == master_name]


def place_macro(inst, x, y, orientation):
    inst.setOrient(orientation)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    bounds = inst.getBBox()
    report(f"  {inst.getName():48s} {inst.getMaster().getName():34s} {orientation:5s} "
           f"({bounds.xMin() / dbu:9.2f} {bounds.yMin() / dbu:9.2f}) "
           f"({bounds.xMax() / dbu:9.2f} {bounds.yMax() / dbu:9.2f})")


def bterm_names(pattern):
    expression = re.compile(pattern)
    return [bterm.getName() for bterm in block.getBTerms()
            if expression.fullmatch(bterm.getName()) and bterm.getSigType() not in ("POWER", "GROUND")]


def bus_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def layer_width(name):
    return block.getDataBase().getTech().findLayer(name).getWidth() / dbu


pin_length = float(env["PIN_LENGTH"])
pin_width = {name: layer_width(name) for name in ("Metal2", "Metal3", "Metal4", "Metal5")}


# Pins of one group go along one edge from a start point and alternate
# between two layers, so that neighbours on one layer are two pitches apart.
def place_pin_row(names, edge, start, step, layers, pitch, width_factor=1):
    die = block.getDieArea()
    position = start
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        if edge == "south":
            x, y = position, die.yMin() / dbu
        elif edge == "west":
            x, y = die.xMin() / dbu, position
        else:
            x, y = die.xMax() / dbu, position
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{width_factor * pin_width[layer]} {pin_length}}} -force_to_die_boundary -placed_status")
        position += step * pitch
    return position


# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# Ties are split before the buffers go, since one tie cell can drive several
# buffers that each reach a port.
for cell, port in (("sg13g2_tielo", "L_LO"), ("sg13g2_tiehi", "L_HI")):
    library = tcl(f"get_name [get_property [lindex [get_lib_cells {cell}] 0] library]")
    tcl(f"repair_tie_fanout -separation 0 {library}/{cell}/{port}")
tcl("remove_buffers")


# ----------------------------------------------------------------------------
# Area estimate
# ----------------------------------------------------------------------------
scan_master = block.getDataBase().findMaster(env["SCAN_CELL"])
flop_masters = set(tcl("lsort -unique [lmap cell [all_registers -edge_triggered -cells] "
                       "{get_property $cell ref_name}]").split())
flop_count = 0
cell_area = 0.0
scan_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area_um2(master)
        continue
    cell_area += area_um2(master)
    if master.getName() in flop_masters:
        flop_count += 1
    if master.getName() in flop_masters and master.getName() != scan_master.getName():
        scan_area += area_um2(scan_master) - area_um2(master)

# Ties are counted as the placement stage will share them, up to the
# constraints' fanout bound on each, and take no part in the growth
with open(env["SDC_FILE"]) as channel:
    found = re.findall(r"^\s*set_max_fanout\s+(\d+)\s+\[current_design\]", channel.read(), re.M)
if len(found) != 1:
    raise SystemExit(f"floorplan: {env['SDC_FILE']} sets no single design max fanout")
tie_fanout = int(found[0])
tie_area = 0.0
shared_tie_area = 0.0
tie_count = 0
shared_tie_count = 0
for name in env["TIE_CELLS"].split():
    master = block.getDataBase().findMaster(name)
    ties = [inst for inst in block.getInsts() if inst.getMaster() == master]
    pins = sum(1 for tie in ties for iterm in (tie.getFirstOutput().getNet().getITerms()
                                                if tie.getFirstOutput().getNet() else [])
               if iterm.isInputSignal())
    shared = math.ceil(pins / tie_fanout)
    tie_count += len(ties)
    shared_tie_count += shared
    tie_area += len(ties) * area_um2(master)
    shared_tie_area += shared * area_um2(master)

growth = float(env["AREA_GROWTH"])
design_cell_area = (cell_area - tie_area + scan_area) * (1 + growth) + shared_tie_area

# Spare clusters take the specification's share of the design's final cell
# area, and their held inputs take shared ties of their own, so the outline
# holds them at the target utilization. The spare stage reads the count.
spare_masters = [block.getDataBase().findMaster(name)
                 for name in env["SPARE_ROW_A"].split() + env["SPARE_ROW_B"].split()]
if None in spare_masters:
    raise SystemExit("floorplan: a spare cell's master is missing")
spare_cluster_area = sum(area_um2(master) for master in spare_masters)
spare_clusters = max(1, round(float(env["SPARE_SHARE"]) * design_cell_area / spare_cluster_area))
spare_inputs = {"hi": 0, "lo": 0}
for master in spare_masters:
    for mterm in master.getMTerms():
        if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT":
            spare_inputs["hi" if mterm.getName() in env["SPARE_HIGH_PINS"].split() else "lo"] += 1
spare_ties = sum(math.ceil(pins / tie_fanout) for pins in spare_inputs.values() if pins)
spare_tie_area = spare_clusters * spare_ties * area_um2(block.getDataBase().findMaster("sg13g2_tielo"))
spare_area = spare_clusters * spare_cluster_area
final_cell_area = design_cell_area + spare_area + spare_tie_area
odb.dbIntProperty_create(block, "spare_clusters", spare_clusters)
report(f"cells after buffer removal  {len(block.getInsts()) - len(macros()):10d}")
report(f"flops                       {flop_count:10d}")
report(f"cell area (um2)             {cell_area:12.1f}")
report(f"scan replacement (um2)      {scan_area:12.1f}")
report(f"tie cells now, shared       {tie_count:10d} {shared_tie_count:10d}")
report(f"tie area shared (um2)       {shared_tie_area:12.1f}")
report(f"tree and repair growth      {growth:12.2f}")
report(f"design cell area (um2)      {design_cell_area:12.1f}")
report(f"spare clusters, area (um2)  {spare_clusters:10d} {spare_area:12.1f}")
report(f"spare ties, area (um2)      {spare_clusters * spare_ties:10d} {spare_tie_area:12.1f}")
report(f"final cell area (um2)       {final_cell_area:12.1f}")
report(f"macro area (um2)            {macro_area:12.1f}")


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
def partition():
    tiles = macros()
    if len(tiles) != 2:
        raise SystemExit(f"floorplan: expected two tile SRAMs, found {len(tiles)}")

    # The outline keeps the top die at 3:2 with two partitions in each row,
    # the clock channel and the row channel beside them and the spine between
    # the rows:  2 w + clock + row + 2 mx = 1.5 (2 h + spine + 2 my).  The
    # height is solved for the core area and rounded up to whole rows, and
    # the width then follows from the ratio, so that the top has no sliver.
    core_area = (final_cell_area + macro_area) / target_utilization
    spine = snap_up(spine_height, row_height)
    offset = (1.5 * (spine + 2 * margin_y) - clock_channel - row_channel - 2 * margin_x) / 2
    a = 1.5
    b = offset - 2 * margin_x
    c = 2 * margin_y
    height = (-(b - a * c) + math.sqrt((b - a * c) ** 2 + 4 * a * (b * c + core_area))) / (2 * a)
    core_height = snap_up(height - 2 * margin_y, row_height)
    core_width = snap_down(1.5 * (core_height + 2 * margin_y) + offset - 2 * margin_x, site_width)
    tile_row = sum(tile.getMaster().getWidth() / dbu for tile in tiles) + 4 * halo
    core_width = max(core_width, snap_up(tile_row, site_width))
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    report(f"core area at {target_utilization:.2f} (um2)     {core_area:12.1f}")
    report(f"partition outline (um)      {die_width:9.2f} x {die_height:.2f}")
    report(f"estimated final utilization {(final_cell_area + macro_area) / (core_width * core_height):12.3f}")

    tcl(f"initialize_floorplan -site {site.getName()} "
        f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
        f"-core_area {{{margin_x:.3f} {margin_y:.3f} {die_width - margin_x:.3f} {die_height - margin_y:.3f}}}")
    make_tracks()

    # Tiles A and B along the north edge, pins facing the logic below
    report("macros")
    core = block.getCoreArea()
    north = core.yMax() / dbu
    centre = (core.xMin() + core.xMax()) / 2 / dbu
    widths = [tile.getMaster().getWidth() / dbu for tile in tiles]
    x = snap_down(centre - (sum(widths) + 2 * halo) / 2, site_width)
    for tile, width in zip(tiles, widths):
        height = tile.getMaster().getHeight() / dbu
        place_macro(tile, x, snap_down(north - height, track_y), "R0")
        x = snap_up(x + width + 2 * halo, site_width)

    # Every signal pin and the clock on the south edge at the east end
    names = bterm_names(r".*")
    clocks = bterm_names(env["CLOCK_PORTS"])
    others = sorted((name for name in names if name not in clocks), key=bus_order)
    east = snap_down(core.xMax() / dbu - float(env["PIN_END_OFFSET"]), 2 * site_width)
    pitch = float(env["PIN_PITCH"])
    vertical = env["PIN_LAYERS_VERTICAL"].split()
    clock_layer = env["PIN_CLOCK_LAYER"]
    if clock_layer not in vertical:
        raise SystemExit(f"floorplan: clock pin layer {clock_layer} is not one of {' '.join(vertical)}")

    # The signal pins start on the other layer, so that neighbours on the
    # clock's layer stay two pitches apart
    signal_layers = sorted(vertical, key=lambda layer: layer == clock_layer)
    # The clock pin has the trunk rule's double width. The router narrows a
    # rule's wire to the minimum width within three pitches of a cell's pin,
    # and the top's trunk then entered the minimum-width pin by four pieces
    # 0.20 um wide (run C3), which the trunk pass now widens over the pin.
    start = place_pin_row(clocks, "south", east, -2, [clock_layer], pitch, 2)
    west = place_pin_row(others, "south", start + pitch, -1, signal_layers, pitch)
    report(f"pins {len(names)} on the south edge from x = {west + pitch:.2f} to {east:.2f}")


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def top():
    partition_master = block.getDataBase().findMaster(env["PARTITION"])
    partitions = macros_of(env["PARTITION"])
    if len(partitions) != 4:
        raise SystemExit(f"floorplan: expected four {env['PARTITION']} instances, found {len(partitions)}")
    kernel_buffers = macros_of(env["KERNEL_SRAM"])
    node_tables = macros_of(env["TABLE_SRAM"])
    score_memories = macros_of(env["SCORE_SRAM"])
    if (len(kernel_buffers), len(node_tables), len(score_memories)) != (2, 4, 1):
        raise SystemExit("floorplan: expected 2 kernel buffers, 4 node tables and 1 score memory, found "
                         f"{len(kernel_buffers)}, {len(node_tables)} and {len(score_memories)}")

    # Outline from the partition's own, at 3:2
    partition_width = partition_master.getWidth() / dbu
    partition_height = partition_master.getHeight() / dbu
    west_x = snap_up(margin_x + clock_channel, site_width)
    east_x = snap_down(west_x + partition_width + row_channel, site_width)
    core_width = snap_up(east_x + partition_width - margin_x, site_width)
    core_height = snap_up(2 * partition_height + spine_height, row_height)
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    if die_width < 1.5 * die_height:
        core_width = snap_up(1.5 * die_height - 2 * margin_x, site_width)
    else:
        core_height = snap_up((die_width / 1.5) - 2 * margin_y, row_height)
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    spine = core_height - 2 * partition_height
    report(f"partition outline (um)      {partition_width:9.2f} x {partition_height:.2f}")
    report(f"die (um)                    {die_width:9.2f} x {die_height:.2f}")
    report(f"spine height (um)           {spine:9.2f}")
    report(f"east edge gap (um)          {margin_x + core_width - east_x - partition_width:9.2f}")

    tcl(f"initialize_floorplan -site {site.getName()} "
        f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
        f"-core_area {{{margin_x:.3f} {margin_y:.3f} {die_width - margin_x:.3f} {die_height - margin_y:.3f}}}")
    make_tracks()

    core = block.getCoreArea()
    x0 = core.xMin() / dbu
    y0 = core.yMin() / dbu
    x1 = core.xMax() / dbu
    y1 = core.yMax() / dbu
    spine_bottom = y0 + partition_height
    spine_top = y1 - partition_height
    spine_centre = (spine_bottom + spine_top) / 2

    # Partitions in two rows, mirrored so that every pin group faces the spine
    # and all four meet at the die centre
    report("macros")
    quadrants = {0: (west_x, spine_top, "R0"), 1: (east_x, spine_top, "MY"),
                 2: (west_x, y0, "MX"), 3: (east_x, y0, "R180")}
    for inst in partitions:
        beam = int(re.search(r"(\d+)$", inst.getName()).group(1))
        x, y, orientation = quadrants[beam]
        place_macro(inst, x, y, orientation)

    # Kernel buffers at the west end, back to back around their pin channel
    pin_channel = float(env["PIN_CHANNEL"])
    height = kernel_buffers[0].getMaster().getHeight() / dbu
    lower = snap_down(spine_centre - pin_channel / 2 - height, track_y)
    upper = snap_up(spine_centre + pin_channel / 2, track_y)
    place_macro(kernel_buffers[0], west_x, upper, "R0")
    place_macro(kernel_buffers[1], west_x, lower, "MX")

    # Node tables as one column at the east end: two back-to-back pairs
    pair_gap = float(env["TABLE_PAIR_GAP"])
    width = node_tables[0].getMaster().getWidth() / dbu
    height = node_tables[0].getMaster().getHeight() / dbu
    column_height = 4 * height + 2 * pin_channel + pair_gap
    table_x = snap_down(x1 - width, site_width)
    rows = [(snap_down(spine_centre - column_height / 2, track_y), "MX")]
    for gap, orientation in ((pin_channel, "R0"), (pair_gap, "MX"), (pin_channel, "R0")):
        rows.append((snap_up(rows[-1][0] + height + gap, track_y), orientation))
    for inst, (y, orientation) in zip(node_tables, rows):
        place_macro(inst, table_x, y, orientation)
    table_channels = [rows[0][0] + height + pin_channel / 2, rows[2][0] + height + pin_channel / 2]

    # Score memory at the die centre
    memory = score_memories[0]
    width = memory.getMaster().getWidth() / dbu
    height = memory.getMaster().getHeight() / dbu
    place_macro(memory, snap_down((x0 + x1 - width) / 2, site_width),
                snap_down(spine_centre - height / 2, track_y), "R0")

    # RF pins on the west edge at the kernel pin channel, test and reset
    # pins below them, results and ring on the east edge in the table
    # column's pin channels, and the core clock at the south-west corner
    pitch = float(env["PIN_PITCH"])
    horizontal = env["PIN_LAYERS_HORIZONTAL"].split()
    vertical = env["PIN_LAYERS_VERTICAL"].split()
    placed = set()

    def group(pattern):
        names = sorted((name for name in bterm_names(pattern) if name not in placed), key=bus_order)
        placed.update(names)
        return names

    clocks = group(env["CORE_CLOCK_PORT"])
    place_pin_row(clocks, "south", snap_up(x0 + clock_channel / 2, 2 * site_width), 1, vertical, pitch)

    rf = group(r"rf_.*")
    start = snap_down(spine_centre + len(rf) * pitch / 2, track_y)
    place_pin_row(rf, "west", start, -1, horizontal, pitch)

    test = group(r"(core_rst_n|scan_.*|test_mode)")
    start = snap_down(spine_bottom + float(env["PIN_END_OFFSET"]) + len(test) * pitch, track_y)
    place_pin_row(test, "west", start, -1, horizontal, pitch)

    results = group(r"res_.*")
    start = snap_down(table_channels[1] + len(results) * pitch / 2, track_y)
    place_pin_row(results, "east", start, -1, horizontal, pitch)

    ring = group(r"ring_.*")
    start = snap_down(table_channels[0] + len(ring) * pitch / 2, track_y)
    place_pin_row(ring, "east", start, -1, horizontal, pitch)

    left = [name for name in bterm_names(r".*") if name not in placed]
    if left:
        raise SystemExit(f"floorplan: ports with no place: {' '.join(left)}")
    report(f"pins {len(placed)}: rf {len(rf)} west, test {len(test)} west, results {len(results)} east, "
           f"ring {len(ring)} east, clock {len(clocks)} south-west")


# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Metal1 to Metal5 take the cell grid (0.48 across, 0.42 up), which the
# platform's track file misses, and the top metals keep the platform's
# tracks. Signals stay on Metal1 to Metal5, and Metal1 serves pin access only.
def make_tracks():
    for layer in env["GRID_LAYERS"].split():
        tcl(f"make_tracks {layer} -x_offset 0 -x_pitch {site_width} -y_offset 0 -y_pitch {track_y}")
    with open(env["PLATFORM_TRACKS"]) as channel:
        for line in channel:
            if re.match(r"\s*make_tracks\s+TopMetal", line):
                tcl(line.strip())
    tcl(f"set_routing_layers -signal {env['SIGNAL_ROUTING_LAYERS']}")


if env["LEVEL_KIND"] == "partition":
    partition()
else:
    top()

# Rows under macros and their halos are removed, so the halo is a hard
# keep-out for standard cells, and so are slivers that no grid stripe reaches.
# The halos themselves are added after the power grid.
keep_out = max(halo, float(env["PARTITION_HALO"]))
tcl(f"cut_rows -halo_width_x {keep_out} -halo_width_y {keep_out} -row_min_width {env['ROW_MIN_WIDTH']}")

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
report(f"core (um2)                  {core_area:12.1f}")
report(f"utilization now             {(cell_area + macro_area) / core_area:12.3f}")
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER")]
if unplaced:
    raise SystemExit(f"floorplan: unplaced pins {' '.join(unplaced[:10])}")

with open(env["REPORT"], "w") as channel:
    channel.write("\n".join(report_lines) + "\n")
tcl(f"write_stage_db {env['OUTPUT']}")
