# ============================================================================
# tie_share.py : tie cells shared among nearby pins
# ============================================================================

import os
import re
import statistics

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
env = os.environ


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} flow_result")
    result = design.evalTclString("set flow_result")
    if status != "0":
        raise SystemExit(f"tie_share: {command.split()[0]} failed: {result}")
    return result


tcl("source flow/common.tcl")
tcl(f"read_db {env['INPUT']}")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
report_lines = []


def report(text):
    print(text)
    report_lines.append(text)


# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

# The fanout bound is the constraints' own, so that the shared nets pass the
# fanout check of every stage and of sign-off
with open(env["SDC_FILE"]) as channel:
    found = re.findall(r"^\s*set_max_fanout\s+(\d+)\s+\[current_design\]", channel.read(), re.M)
if len(found) != 1:
    raise SystemExit(f"tie_share: {env['SDC_FILE']} sets no single design max fanout")
max_fanout = int(found[0])
band_height = float(env["TIE_BAND_HEIGHT"])
radius = float(env["TIE_RADIUS"])
wire_capacitance = float(env["TIE_WIRE_CAP_PER_UM"])
max_capacitance = float(env["TIE_MAX_CAPACITANCE"])
report(f"fanout bound {max_fanout} (the constraints' set_max_fanout), band {band_height:.2f} um, "
       f"radius {radius:.2f} um")


# ----------------------------------------------------------------------------
# Tie loads
# ----------------------------------------------------------------------------
def pin_xy(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        x, y = iterm.getInst().getLocation()
    return x / dbu, y / dbu


capacitances = {}


def load_capacitance(iterm):
    key = f"{iterm.getInst().getMaster().getName()}/{iterm.getMTerm().getName()}"
    if key not in capacitances:
        capacitances[key] = float(tcl(f"get_property [lindex [get_lib_pins */{key}] 0] capacitance"))
    return capacitances[key]


groups_made = 0
for master_name in env["TIE_CELLS"].split():
    master = block.getDataBase().findMaster(master_name)
    if master is None:
        raise SystemExit(f"tie_share: no master {master_name}")
    output = next(mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL")

    ties = [inst for inst in block.getInsts() if inst.getMaster() == master]
    loads = []
    kept = 0
    for tie in ties:
        net = tie.findITerm(output.getName()).getNet()
        if net is None:
            raise SystemExit(f"tie_share: {tie.getName()} drives no net")

        # A tie that reaches a port keeps its own net
        if net.getBTerms():
            kept += 1
            continue
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                loads.append((pin_xy(iterm), iterm))
        odb.dbInst.destroy(tie)
        odb.dbNet.destroy(net)

    # Seeds are taken in bands of rows, in alternating direction, and each
    # seed takes its nearest free pins within the radius, up to the fanout
    # bound
    def order(entry):
        (x, y), _ = entry
        band = int(y // band_height)
        return (band, x if band % 2 == 0 else -x)

    buckets = {}
    for entry in loads:
        (x, y), _ = entry
        buckets.setdefault((int(x // radius), int(y // radius)), []).append(entry)
    taken = set()
    groups = []
    for seed in sorted(loads, key=order):
        if id(seed) in taken:
            continue
        (seed_x, seed_y), _ = seed
        column, row = int(seed_x // radius), int(seed_y // radius)
        near = []
        for bucket in ((column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)):
            for entry in buckets.get(bucket, []):
                (x, y), _ = entry
                distance = abs(x - seed_x) + abs(y - seed_y)
                if id(entry) not in taken and entry is not seed and distance <= radius:
                    near.append((distance, entry))
        group = [seed] + [entry for _, entry in sorted(near, key=lambda item: item[0])[:max_fanout - 1]]
        taken.update(id(entry) for entry in group)
        groups.append(group)

    # One tie at each group's median point, which detailed placement then
    # moves onto free sites
    worst_span = 0.0
    worst_capacitance = 0.0
    for index, group in enumerate(groups):
        xs = [x for (x, _), _ in group]
        ys = [y for (_, y), _ in group]
        name = f"tie_{master_name.split('_')[-1]}_{index}"
        tie = odb.dbInst.create(block, master, name)
        net = odb.dbNet.create(block, f"{name}_net")
        net.setSigType("SIGNAL")
        tie.findITerm(output.getName()).connect(net)
        for _, iterm in group:
            iterm.connect(net)
        x = statistics.median(xs) - master.getWidth() / dbu / 2
        y = statistics.median(ys)
        tie.setLocation(int(round(x * dbu)), int(round(y * dbu)))
        tie.setPlacementStatus("PLACED")

        span = (max(xs) - min(xs)) + (max(ys) - min(ys))
        capacitance = sum(load_capacitance(iterm) for _, iterm in group) + 2 * span * wire_capacitance
        worst_span = max(worst_span, span)
        worst_capacitance = max(worst_capacitance, capacitance)

    groups_made += len(groups)
    sizes = [len(group) for group in groups]
    report(f"{master_name:14s} ties before {len(ties):6d}  on ports {kept:4d}  pins {len(loads):6d}  "
           f"ties after {len(groups) + kept:6d}  mean fanout {statistics.mean(sizes) if sizes else 0:5.2f}  "
           f"widest group {worst_span:6.2f} um  load {worst_capacitance * 1000:6.2f} fF")
    if worst_capacitance > max_capacitance:
        raise SystemExit(f"tie_share: a {master_name} group loads {worst_capacitance:.4f} pF, "
                         f"over {max_capacitance} pF")

tcl("global_connect")
with open(env["REPORT"], "w") as channel:
    channel.write("\n".join(report_lines) + "\n")
tcl(f"write_stage_db {env['OUTPUT']}")
