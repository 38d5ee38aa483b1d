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


def serpentine(members):
    def key(flop):
        x, y = flop.getLocation()
        band = int(y // band_height)
        return (band, x if band % 2 == 0 else -x)
    return sorted(members, key=key)


def bits(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


report(f"{'chain':>5s} {'clock':10s} {'flops':>6s}  first -> last")
total = 0
for entry in env["SCAN_CHAINS"].split():
    clock, _, span = entry.partition(":")
    ports = bits(span)
    members = serpentine([flop for flop in flops if domain[flop.getName()] == clock])
    length = math.ceil(len(members) / len(ports))
    if length > max_length:
        raise SystemExit(f"scan_stitch: {len(members)} {clock} flops need chains of {length}, over {max_length}")
    for index, bit in enumerate(ports):
        chain = members[index * length:(index + 1) * length]
        if not chain:
            raise SystemExit(f"scan_stitch: chain {bit} of {clock} is empty")

        # The last flop drives the scan output, so a first synchronizer stage
        # is moved to the head of its chain.
        for _ in range(len(chain)):
            if not first_stage(chain[-1]):
                break
            chain.insert(0, chain.pop())
        if first_stage(chain[-1]):
            raise SystemExit(f"scan_stitch: chain {bit} holds only first synchronizer stages")

        scan_in = port(f"{env['SCAN_IN_PORT']}[{bit}]")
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
        scan_out = port(f"{env['SCAN_OUT_PORT']}[{bit}]")
        old = scan_out.getNet()
        scan_out.disconnect()
        if old is not None and not old.getBTerms():
            loads = [iterm for iterm in old.getITerms() if iterm.isInputSignal()]
            if not loads:
                for iterm in list(old.getITerms()):
                    odb.dbInst.destroy(iterm.getInst())
                odb.dbNet.destroy(old)
        scan_out.connect(previous)

        total += len(chain)
        report(f"{bit:5d} {clock:10s} {len(chain):6d}  {chain[0].getName()} -> {chain[-1].getName()}")

if total != len(flops):
    raise SystemExit(f"scan_stitch: {total} of {len(flops)} scan flops are on a chain")
report(f"flops on chains: {total}")

with open(env["REPORT"], "w") as channel:
    channel.write("\n".join(report_lines) + "\n")

tcl("global_connect")
tcl("source flow/check_stage.tcl")
tcl(f"write_stage_db {env['OUTPUT']}")
