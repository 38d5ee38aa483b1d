# ============================================================================
# check_open.py : opens in the routed nets, read from the SPEF
# ============================================================================
import os
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Nets of the SPEF
# ----------------------------------------------------------------------------

# Each net's resistor network is joined by union-find, and every pin of its
# *CONN section must land in the driver's component
names = {}
nets = {}
section = None
with open(os.environ["SPEF"]) as spef:
    for line in spef:
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "*NAME_MAP":
            section = "map"
        elif keyword == "*D_NET":
            name = names.get(fields[1], fields[1])
            net = {"pins": [], "edges": []}
            nets[plain(name)] = net
            section = None
        elif keyword in ("*CONN", "*RES", "*CAP"):
            section = keyword
        elif keyword == "*END":
            section = None
        elif keyword.startswith("*") and section == "map" and len(fields) == 2:
            names[keyword] = fields[1]
        elif keyword.startswith("*") and not keyword[1:].isdigit() and section == "map":
            section = None
        elif section == "*CONN" and keyword in ("*I", "*P"):
            net["pins"].append(fields[1])
        elif section == "*RES":
            if len(fields) < 4:
                sys.exit(f"check_open: unparsed *RES line: {line.strip()}")
            net["edges"].append((fields[1], fields[2]))

if not nets:
    sys.exit("check_open: no *D_NET in " + os.environ["SPEF"])


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


opens = []
for name, net in nets.items():
    if len(net["pins"]) < 2:
        continue
    parent = {}
    for first, second in net["edges"]:
        parent[find(parent, first)] = find(parent, second)
    roots = {find(parent, pin) if pin in parent else ("lone", pin) for pin in net["pins"]}
    if len(roots) > 1:
        opens.append(f"{name}: {len(roots)} pieces over {len(net['pins'])} pins")

# ----------------------------------------------------------------------------
# Nets of the layout missing from the SPEF
# ----------------------------------------------------------------------------
missing = []
signal_nets = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        continue
    signal_nets += 1
    if plain(net.getName()) not in nets:
        missing.append(f"{net.getName()}: not extracted ({'no wire' if net.getWire() is None else 'routed'})")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
faults = opens + missing
if faults:
    lines = [f"FAIL open   {len(opens)} nets open, {len(missing)} of {signal_nets} nets not extracted"]
    lines += [f"     {fault}" for fault in faults[:20]]
else:
    lines = [f"PASS open   {signal_nets} nets with two or more pins, each one connected piece"]
with open(os.environ["REPORT"], "a") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
