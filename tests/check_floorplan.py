# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================
#
# openroad -python -no_splash -exit tests/check_floorplan.py [--final] LEVEL DATABASE [SETTINGS...]
#
# The flow's settings are read from the Makefile and flow/*.mk. SETTINGS
# files are read after them and override them, as on make's command line.
# With --final only the channels between partitions are checked, on the
# top's routed database.

import glob
import re
import sys

from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
MAX_UTILIZATION  = 0.52
MAX_ROW_CHANNEL  = 40.0
MIN_HALO         = 20.0
MIN_PIN_CHANNEL  = 100.0
MAX_CHAIN_LENGTH = 600
SIGNAL_LAYERS    = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PARTITION_PLACES = {"u_corr0": ("west", "north", "R0"), "u_corr1": ("east", "north", "MY"),
                    "u_corr2": ("west", "south", "MX"), "u_corr3": ("east", "south", "R180")}
TOLERANCE        = 1.0

final = "--final" in sys.argv[1:]
arguments = [argument for argument in sys.argv[1:] if argument != "--final"]
level, database = arguments[0], arguments[1]
failures = []


def check(passed, item, text):
    print(f"{'pass' if passed else 'FAIL'}  {item:28s} {text}")
    if not passed:
        failures.append(item)


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_settings(paths):
    found = {}
    for path in paths:
        with open(path) as channel:
            text = channel.read().replace("\\\n", " ")
        for name, value in re.findall(r"^(?:export[ \t]+)?(\w+)[ \t]*[:?]?=[ \t]*(.*)$", text, re.M):
            found[name] = value.split("#")[0].strip()
    return found


settings = read_settings(["Makefile"] + sorted(glob.glob("flow/*.mk")) + arguments[2:])


def setting(name):
    if name not in settings:
        check(False, "settings", f"{name} is not set")
        return "0"
    return settings[name]


def flow_settings():
    check(float(setting("TARGET_UTILIZATION")) <= MAX_UTILIZATION, "settings/utilization",
          f"TARGET_UTILIZATION {setting('TARGET_UTILIZATION')} (at most {MAX_UTILIZATION})")
    check(float(setting("ROW_CHANNEL")) <= MAX_ROW_CHANNEL, "settings/row_channel",
          f"ROW_CHANNEL {setting('ROW_CHANNEL')} um (at most {MAX_ROW_CHANNEL:g})")
    for name in ("MACRO_HALO", "PARTITION_HALO"):
        check(float(setting(name)) >= MIN_HALO, f"settings/{name.lower()}", f"{name} {setting(name)} um (at least {MIN_HALO:g})")
    check(float(setting("PIN_CHANNEL")) >= MIN_PIN_CHANNEL, "settings/pin_channel",
          f"PIN_CHANNEL {setting('PIN_CHANNEL')} um (at least {MIN_PIN_CHANNEL:g})")
    check(int(setting("SCAN_MAX_LENGTH")) <= MAX_CHAIN_LENGTH, "settings/chain_length",
          f"SCAN_MAX_LENGTH {setting('SCAN_MAX_LENGTH')} (at most {MAX_CHAIN_LENGTH})")
    check(setting("GRID_LAYERS").split() == SIGNAL_LAYERS, "settings/signal_layers",
          f"GRID_LAYERS {setting('GRID_LAYERS')} (exactly {' '.join(SIGNAL_LAYERS)})")


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
if block.getName() != level:
    sys.exit(f"check_floorplan: {database} holds {block.getName()}, not {level}")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if inst.getMaster().isCore()]


def um(value):
    return value / dbu


def centre(inst):
    box = inst.getBBox()
    return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2


def of_master(name):
    return sorted((inst for inst in macros if inst.getMaster().getName() == name), key=lambda inst: inst.getBBox().yMin())


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Every macro carries a halo of the flow's width, and no standard cell lies
# inside it
def keepouts():
    for inst in macros:
        wanted = float(setting("PARTITION_HALO" if inst.getMaster().getName() == setting("PARTITION") else "MACRO_HALO"))
        halo = inst.getHalo()
        sides = [um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax())] if halo else [0.0] * 4
        check(min(sides) >= wanted - 1e-3, f"halo/{inst.getName()}", f"{min(sides):g} um (at least {wanted:g})")

        box = inst.getBBox()
        reach = int(round(wanted * dbu)) - 1
        inside = [cell.getName() for cell in cells if cell.isPlaced()
                  and cell.getBBox().xMax() > box.xMin() - reach and cell.getBBox().xMin() < box.xMax() + reach
                  and cell.getBBox().yMax() > box.yMin() - reach and cell.getBBox().yMin() < box.yMax() + reach]
        check(not inside, f"keepout/{inst.getName()}", f"{len(inside)} cells inside the halo {' '.join(inside[:3])}")


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signal wires are judged on the routed layout by sign-off. Here the layer
# limit that routing will take, where the database holds one, and the pins.
def routing_layers():
    top_signal = tech.getDB().getTech().findLayer(SIGNAL_LAYERS[-1]).getRoutingLevel()
    highest = block.getMaxRoutingLayer()
    check(highest <= top_signal, "layers/routing",
          f"highest signal layer level {'not set yet' if highest < 0 else highest} (at most {top_signal}, {SIGNAL_LAYERS[-1]})")

    high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getName() not in SIGNAL_LAYERS]
    check(not high_pins, "layers/pins", f"{len(high_pins)} signal pins off {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} {' '.join(high_pins[:3])}")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def edges_of(bterm):
    found = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.yMin() <= die.yMin():
                found.add("south")
            if box.yMax() >= die.yMax():
                found.add("north")
            if box.xMin() <= die.xMin():
                found.add("west")
            if box.xMax() >= die.xMax():
                found.add("east")
    return found


signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pins_on(pattern, edge):
    ports = [bterm for bterm in signal_ports if re.fullmatch(pattern, bterm.getName())]
    astray = [bterm.getName() for bterm in ports if edges_of(bterm) != {edge}]
    check(ports and not astray, f"pins/{pattern}", f"{len(ports) - len(astray)} of {len(ports)} on the {edge} edge {' '.join(astray[:3])}")


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
def partition():
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros)
    utilization = area / (core.dx() * core.dy())
    check(utilization <= MAX_UTILIZATION, "utilization", f"{utilization:.3f} (at most {MAX_UTILIZATION})")

    # Tiles side by side along the outer (north) edge, pins facing south
    for inst in macros:
        halo = float(setting("MACRO_HALO"))
        gap = um(core.yMax() - inst.getBBox().yMax())
        check(inst.getOrient() == "R0", f"orient/{inst.getName()}", f"{inst.getOrient()} (R0)")
        check(gap <= halo + TOLERANCE, f"place/{inst.getName()}", f"{gap:.2f} um below the north core edge (at most {halo + TOLERANCE:g})")

    # Every signal pin on the south edge at the inner (east) end, on the
    # vertical pin layers
    layers = setting("PIN_LAYERS_VERTICAL").split()
    for bterm in signal_ports:
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        east = all(box.xMin() >= (die.xMin() + die.xMax()) / 2 for box in boxes)
        layered = all(box.getTechLayer().getName() in layers for box in boxes)
        if edges_of(bterm) != {"south"} or not east or not layered or not boxes:
            check(False, f"pins/{bterm.getName()}", f"not on the south edge's east half on {' or '.join(layers)}")
    check(True, "pins", f"{len(signal_ports)} ports checked")


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def channels(partitions):
    for west, east in (("u_corr0", "u_corr1"), ("u_corr2", "u_corr3")):
        if west in partitions and east in partitions:
            channel = um(partitions[east].getBBox().xMin() - partitions[west].getBBox().xMax())
            check(0 < channel <= MAX_ROW_CHANNEL, f"channel/{west}-{east}", f"{channel:.2f} um (at most {MAX_ROW_CHANNEL:g})")
        else:
            check(False, f"channel/{west}-{east}", "partition missing")


# Partitions are fixed from the floorplan on, but the routed database is the
# one handed off, so the channels are read there again.
def final_channels():
    if block.getName() == setting("PARTITION"):
        sys.exit(f"check_floorplan: --final checks the top, and {database} holds the partition")
    channels({inst.getName(): inst for inst in of_master(setting("PARTITION"))})


def top():
    die_x = um(die.xMin() + die.xMax()) / 2
    die_y = um(die.yMin() + die.yMax()) / 2

    # Partitions in two rows, mirrored towards the spine
    partitions = {inst.getName(): inst for inst in of_master(setting("PARTITION"))}
    check(sorted(partitions) == sorted(PARTITION_PLACES), "partitions", f"{' '.join(sorted(partitions))}")
    for name, (side, row, orientation) in PARTITION_PLACES.items():
        if name not in partitions:
            continue
        x, y = centre(partitions[name])
        placed = ("west" if x < die_x else "east", "north" if y > die_y else "south")
        check(placed == (side, row), f"place/{name}", f"{placed[1]}-{placed[0]} ({row}-{side})")
        check(partitions[name].getOrient() == orientation, f"orient/{name}", f"{partitions[name].getOrient()} ({orientation})")
    channels(partitions)

    # SRAMs of the spine: a shared pin channel between each back-to-back pair
    def facing(pair, item):
        lower, upper = pair
        channel = um(upper.getBBox().yMin() - lower.getBBox().yMax())
        turned = (lower.getOrient(), upper.getOrient()) == ("MX", "R0")
        check(turned and channel >= MIN_PIN_CHANNEL, item,
              f"{lower.getOrient()} below {upper.getOrient()}, {channel:.2f} um apart (MX below R0, at least {MIN_PIN_CHANNEL:g})")

    kernel = of_master(setting("KERNEL_SRAM"))
    check(len(kernel) == 2 and all(centre(inst)[0] < um(die.xMax()) / 4 for inst in kernel), "place/kernel_buffers",
          f"{len(kernel)} in the west quarter (2)")
    if len(kernel) == 2:
        facing(kernel, "pair/kernel_buffers")

    tables = of_master(setting("TABLE_SRAM"))
    column = len({inst.getBBox().xMin() for inst in tables}) == 1
    check(len(tables) == 4 and column and all(centre(inst)[0] > 3 * um(die.xMax()) / 4 for inst in tables),
          "place/node_tables", f"{len(tables)} in one column in the east quarter (4)")
    if len(tables) == 4:
        facing(tables[0:2], "pair/node_tables_low")
        facing(tables[2:4], "pair/node_tables_high")

    scores = of_master(setting("SCORE_SRAM"))
    spine = [centre(partitions[name])[1] for name in ("u_corr0", "u_corr2") if name in partitions]
    near = [inst for inst in scores if abs(centre(inst)[0] - die_x) <= um(die.xMax()) / 10
            and len(spine) == 2 and min(spine) < centre(inst)[1] < max(spine)]
    check(len(scores) == 1 and len(near) == 1, "place/score_memory", f"{len(near)} of {len(scores)} at the die centre (1)")

    # Pins: RF west, results and ring east, the core clock at the
    # south-west corner inside the clock channel
    pins_on(r"rf_.*", "west")
    pins_on(r"res_.*", "east")
    pins_on(r"ring_.*", "east")
    clock = block.findBTerm(setting("CORE_CLOCK_PORT"))
    reach = float(setting("CLOCK_CHANNEL"))
    boxes = [box for pin in clock.getBPins() for box in pin.getBoxes()] if clock else []
    corner = boxes and all(um(box.xMax() - core.xMin()) <= reach and box.yMin() <= die.yMin()
                           or um(box.yMax() - core.yMin()) <= reach and box.xMin() <= die.xMin() for box in boxes)
    check(bool(corner), "pins/core_clock", f"within the {reach:g} um clock channel at the south-west corner")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_domain(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        source = driver_of(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        net = upstream.getNet() if upstream else None
    return None


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|inv)_\d+$", inst.getMaster().getName()) is not None


def next_links(net):
    """The scan inputs and scan outputs that a chain net reaches, through buffers only."""
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith(setting("SCAN_OUT_PORT") + "[")]
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                found.append(("flop", iterm.getInst()))
            elif iterm.isInputSignal() and is_buffer(iterm.getInst()):
                waiting += [pin.getNet() for pin in iterm.getInst().getITerms() if pin.isOutputSignal()]
    return found


def scan_chains():
    # Spare registers join no chain: their clock and scan pins are held low
    scan_flops = {inst.getName() for inst in cells if inst.findITerm("SCD") is not None
                  and not inst.getName().startswith(setting("SPARE_PREFIX"))}
    chained = set()
    for entry in setting(f"{level}_SCAN_CHAINS").split():
        clock, _, span = entry.partition(":")
        first, _, last = span.partition("-")
        for bit in range(int(first), int(last or first) + 1):
            item = f"chain/{bit}"
            start = block.findBTerm(f"{setting('SCAN_IN_PORT')}[{bit}]")
            links = next_links(start.getNet()) if start else []
            flops, domains = [], set()
            while len(links) == 1 and links[0][0] == "flop" and len(flops) <= len(scan_flops):
                flop = links[0][1]
                flops.append(flop.getName())
                domains.add(clock_domain(flop))
                links = next_links(flop.findITerm("Q").getNet())
            end = links[0][1].getName() if len(links) == 1 and links[0][0] == "port" else None
            wanted_end = f"{setting('SCAN_OUT_PORT')}[{bit}]"
            if end != wanted_end:
                check(False, item, f"broken after {len(flops)} flops: reaches {len(links)} scan inputs or outputs, not {wanted_end} alone")
                continue
            chained.update(flops)
            check(0 < len(flops) <= MAX_CHAIN_LENGTH and domains == {clock}, item,
                  f"{len(flops)} flops (at most {MAX_CHAIN_LENGTH}), clocks {' '.join(sorted(map(str, domains)))} ({clock})")
    loose = sorted(scan_flops - chained)
    check(not loose, "chain/all", f"{len(chained)} of {len(scan_flops)} scan flops on a chain {' '.join(loose[:3])}")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if final:
    final_channels()
elif setting(f"{level}_KIND") == "partition" or level == setting("PARTITION"):
    flow_settings()
    keepouts()
    routing_layers()
    partition()
    scan_chains()
else:
    flow_settings()
    keepouts()
    routing_layers()
    top()
    scan_chains()

if failures:
    print(f"check_floorplan: {level} FAILED {len(failures)} items")
    sys.exit(1)
print(f"check_floorplan: {level} passed")
