# ============================================================================
# chain_ends.py : distances of chain ends to their scan ports
# ============================================================================
#
# openroad -python -no_splash -exit tests/scan/chain_ends.py DATABASE CLOCK:FIRST-LAST...

import re
import sys

import odb

database, entries = sys.argv[1], sys.argv[2:]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(text):
    print(f"chain_ends: {text}")
    sys.exit(1)


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|inv)_\d+$", inst.getMaster().getName()) is not None


def pin_place(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x / dbu, y / dbu


def port_place(bterm):
    box = bterm.getBPins()[0].getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Repair buffers between two links of a chain are passed
def next_links(net):
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                found.append(iterm)
            elif iterm.isInputSignal() and is_buffer(iterm.getInst()):
                waiting += [pin.getNet() for pin in iterm.getInst().getITerms() if pin.isOutputSignal()]
    return found


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
print(f"{'chain':>5s} {'clock':10s} {'flops':>6s} {'in um':>8s} {'out um':>8s} {'walk um':>9s}  last")
for entry in entries:
    clock, _, span = entry.partition(":")
    first, _, last = span.partition("-")
    for bit in range(int(first), int(last or first) + 1):
        scan_in = block.findBTerm(f"scan_in[{bit}]")
        scan_out = block.findBTerm(f"scan_out[{bit}]")
        if scan_in is None or scan_out is None:
            fail(f"no scan ports of chain {bit}")
        links = next_links(scan_in.getNet())
        flops = []
        while len(links) == 1 and isinstance(links[0], odb.dbITerm):
            flops.append(links[0].getInst())
            if len(flops) > block.getInsts().__len__():
                fail(f"chain {bit} loops")
            links = next_links(flops[-1].findITerm("Q").getNet())
        if len(links) != 1 or links[0].getName() != f"scan_out[{bit}]" or not flops:
            fail(f"chain {bit} is broken after {len(flops)} flops")

        places = [pin_place(flop.findITerm("Q")) for flop in flops]
        walk = sum(distance(places[index], places[index + 1]) for index in range(len(places) - 1))
        head = distance(port_place(scan_in), pin_place(flops[0].findITerm("SCD")))
        tail = distance(places[-1], port_place(scan_out))
        print(f"{bit:5d} {clock:10s} {len(flops):6d} {head:8.1f} {tail:8.1f} {walk:9.0f}  {flops[-1].getName()}")
