# ============================================================================
# scan_stitch.py : scan chains stitched by location
# ============================================================================

import math
import os

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
env = os.environ


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} flow_result")
    result = design.evalTclString("set flow_result")
    if status != "0":
        raise SystemExit(f"scan_stitch: {command.split()[0]} failed: {result}")
    return result


tcl("source flow/common.tcl")
tcl(f"read_db {env['INPUT']}")
tcl("read_constraints")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
max_length = int(env["SCAN_MAX_LENGTH"])
band_height = float(env["SCAN_BAND_HEIGHT"]) * dbu
report_lines = []


def report(text):
    print(text)
    report_lines.append(text)


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        raise SystemExit(f"scan_stitch: {inst.getName()} has no pin {name}")
    return iterm


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan_stitch: no port {name}")
    return bterm


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock of a flop is traced back through clock gates and buffers to the
# port that feeds it.
def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(64):
        source = driver(net) if net is not None else None
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inputs = [term for term in source.getInst().getITerms()
                  if term.isInputSignal() and term.getNet() is not None]
        clocks = [term for term in inputs
                  if term.getMTerm().getName() == "CLK" or term.getMTerm().getSigType() == "CLOCK"]
        inputs = clocks or inputs
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# Any flop with scan pins counts, since placement may have resized some.
# Spare registers join no chain: their clock and scan pins are held low.
flops = sorted((inst for inst in block.getInsts()
                if inst.getMaster().findMTerm("SCD") is not None and inst.getMaster().findMTerm("SCE") is not None
                and not inst.getName().startswith(env["SPARE_PREFIX"])),
               key=lambda inst: inst.getName())
domain = {}
for flop in flops:
    source = clock_source(pin(flop, "CLK"))
    if source is None:
        raise SystemExit(f"scan_stitch: clock of {flop.getName()} reaches no port")
    domain[flop.getName()] = source


# A first synchronizer stage takes its data from a flop of another clock
# domain, or is a reset synchronizer's head with its data tied high. Repair
# buffers in between are passed.
def first_stage(flop):
    net = pin(flop, "D").getNet()
    for _ in range(64):
        source = driver(net) if net is not None else None
        if source is None or isinstance(source, odb.dbBTerm):
            return False
        inst = source.getInst()
        if not design.isBuffer(inst.getMaster()):
            break
        net = next(term.getNet() for term in inst.getITerms() if term.isInputSignal())
    if inst.getMaster().getName().startswith("sg13g2_tiehi"):
        return True
    other = domain.get(inst.getName())
    return other is not None and other != domain[flop.getName()]


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
scan_enable = port(env["SCAN_ENABLE_PORT"]).getNet()
if scan_enable is None:
    raise SystemExit(f"scan_stitch: port {env['SCAN_ENABLE_PORT']} drives no net")
for flop in flops:
    enable = pin(flop, "SCE")
    enable.disconnect()
    enable.connect(scan_enable)


def bits(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


# ----------------------------------------------------------------------------
# Order by placement
# ----------------------------------------------------------------------------
def centre(flop):
    box = flop.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_place(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else centre(iterm.getInst())


def port_place(bterm):
    box = bterm.getBPins()[0].getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# A domain's chains all leave and return at its cluster of scan ports, so the
# flops are cut into wedges around the cluster by bearing, one a chain, with
# the cut at the widest empty sector.
def wedges(members, apex, lengths):
    def angle(flop):
        x, y = centre(flop)
        return math.atan2(y - apex[1], x - apex[0])

    if not members:
        return [[] for _ in lengths]
    ordered = sorted(members, key=angle)
    angles = [angle(flop) for flop in ordered]
    gaps = [angles[index + 1] - angles[index] for index in range(len(angles) - 1)]
    gaps.append(angles[0] + 2 * math.pi - angles[-1])
    start = (gaps.index(max(gaps)) + 1) % len(ordered)
    ordered = ordered[start:] + ordered[:start]

    groups, taken = [], 0
    for length in lengths:
        groups.append(ordered[taken:taken + length])
        taken += length
    return groups


# Each wedge is walked out along its first half and back along its second,
# in rings of the band height about the cluster. Flops keep their bearing
# order within a ring, and the sweep alternates so that the turn at the far
# end falls between the two halves.
def loop(wedge, apex):
    def ring(flop):
        x, y = centre(flop)
        return int(math.hypot(x - apex[0], y - apex[1]) // band_height)

    def sweep(half, outward):
        rings = {}
        for flop in half:
            rings.setdefault(ring(flop), []).append(flop)
        order = sorted(rings, reverse=not outward)
        walk = []
        for index, number in enumerate(order):
            rising = (len(order) - 1 - index) % 2 == 0 if outward else index % 2 == 0
            walk += rings[number] if rising else rings[number][::-1]
        return walk

    middle = (len(wedge) + 1) // 2
    return sweep(wedge[:middle], True) + sweep(wedge[middle:], False)


# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
report(f"{'chain':>5s} {'clock':10s} {'flops':>6s} {'in um':>8s} {'out um':>8s}  first -> last")
total = 0
for entry in env["SCAN_CHAINS"].split():
    clock, _, span = entry.partition(":")
    ports = bits(span)
    members = [flop for flop in flops if domain[flop.getName()] == clock]
    length = math.ceil(len(members) / len(ports))
    if length > max_length:
        raise SystemExit(f"scan_stitch: {len(members)} {clock} flops need chains of {length}, over {max_length}")
    lengths = [max(0, min(length, len(members) - index * length)) for index in range(len(ports))]
    if 0 in lengths:
        raise SystemExit(f"scan_stitch: chain {ports[lengths.index(0)]} of {clock} is empty")

    scan_ins = [port(f"{env['SCAN_IN_PORT']}[{bit}]") for bit in ports]
    scan_outs = [port(f"{env['SCAN_OUT_PORT']}[{bit}]") for bit in ports]
    places = [port_place(bterm) for bterm in scan_ins + scan_outs]
    apex = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # The last flop drives the scan output, so each chain ends at the flop
    # nearest its pin that is no first synchronizer stage. The first flops are
    # the nearest of the rest to the scan inputs.
    free = set(member.getName() for member in members)
    ends = [flop for flop in members if not first_stage(flop)]
    lasts, firsts = [], []
    for scan_out in scan_outs:
        target = port_place(scan_out)
        candidates = [flop for flop in ends if flop.getName() in free]
        if not candidates:
            raise SystemExit(f"scan_stitch: too few {clock} flops that are no first synchronizer stage")
        lasts.append(min(candidates, key=lambda flop: distance(pin_place(pin(flop, "Q")), target)))
        free.discard(lasts[-1].getName())
    for scan_in, length in zip(scan_ins, lengths):
        first = None
        if length > 1:
            target = port_place(scan_in)
            candidates = [flop for flop in members if flop.getName() in free]
            first = min(candidates, key=lambda flop: distance(pin_place(pin(flop, "SCD")), target))
            free.discard(first.getName())
        firsts.append(first)

    rest = [flop for flop in members if flop.getName() in free]
    bodies = wedges(rest, apex, [max(0, length - 2) for length in lengths])
    for bit, scan_in, scan_out, first, body, last in zip(ports, scan_ins, scan_outs, firsts, bodies, lasts):
        chain = ([first] if first else []) + loop(body, apex) + [last]

        if scan_in.getNet() is None:
            raise SystemExit(f"scan_stitch: {scan_in.getName()} has no net")
        previous = scan_in.getNet()
        for flop in chain:
            data = pin(flop, "SCD")
            data.disconnect()
            data.connect(previous)
            previous = pin(flop, "Q").getNet()

        # The scan output was tied low in the RTL, so its tie cell goes
        # unless it drives other loads
        old = scan_out.getNet()
        scan_out.disconnect()
        if old is not None and not old.getBTerms():
            loads = [iterm for iterm in old.getITerms() if iterm.isInputSignal()]
            if not loads:
                for iterm in list(old.getITerms()):
                    odb.dbInst.destroy(iterm.getInst())
                odb.dbNet.destroy(old)
        scan_out.connect(previous)

        # Reach of the chain's ends to its ports, pin to pin
        reach_in = distance(port_place(scan_in), pin_place(pin(chain[0], "SCD"))) / dbu
        reach_out = distance(pin_place(pin(chain[-1], "Q")), port_place(scan_out)) / dbu
        total += len(chain)
        report(f"{bit:5d} {clock:10s} {len(chain):6d} {reach_in:8.1f} {reach_out:8.1f}  "
               f"{chain[0].getName()} -> {chain[-1].getName()}")

if total != len(flops):
    raise SystemExit(f"scan_stitch: {total} of {len(flops)} scan flops are on a chain")
report(f"flops on chains: {total}")

with open(env["REPORT"], "w") as channel:
    channel.write("\n".join(report_lines) + "\n")

tcl("global_connect")
tcl("source flow/check_stage.tcl")
tcl(f"write_stage_db {env['OUTPUT']}")
