# ============================================================================
# eco.py : STATUS bit 6 and VERSION 1.1 wired from spare cells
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
        raise SystemExit(f"eco: {command.split()[0]} failed: {result}")
    return result


tcl("source flow/common.tcl")
tcl(f"read_db {env['INPUT']}")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
report_lines = []


def report(text):
    print(text)
    report_lines.append(text)


def fail(text):
    report(f"FAIL {text}")
    with open(env["REPORT"], "w") as channel:
        channel.write("\n".join(report_lines) + "\n")
    raise SystemExit(f"eco: {text}")


def clean(name):
    return name.replace("\\", "")


insts = {clean(inst.getName()): inst for inst in block.getInsts()}
nets = {clean(net.getName()): net for net in block.getNets()}


def inst_of(name):
    if name not in insts:
        fail(f"no instance {name}")
    return insts[name]


def net_of(name):
    if name not in nets:
        fail(f"no net {name}")
    return nets[name]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def fanout(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal())


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


# ----------------------------------------------------------------------------
# Cell functions from the Liberty
# ----------------------------------------------------------------------------
functions = {}
text = open(env["CELL_LIBERTY"]).read()
for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
    end = text.find("\n  cell", cell.end())
    body = text[cell.end():end if end > 0 else len(text)]
    for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
        found = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
        if found and "direction : output" in pin.group(2).replace('"', ""):
            expression = found.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
            functions[(cell.group(1), pin.group(1))] = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r'pins["\1"]', expression)

SEQUENTIAL = ("sdf", "dfr", "dll", "lgcp", "tie")


def is_leaf(iterm):
    return iterm is None or iterm.getInst().getMaster().isBlock() or \
        any(kind in iterm.getInst().getMaster().getName() for kind in SEQUENTIAL)


support_cache = {}


def key(net):
    """A register's output goes by the register's name, any other net by its own."""
    source = driver(net)
    if source is not None and is_leaf(source):
        return clean(source.getInst().getName()).split("$")[0]
    return clean(net.getName())


def support(net):
    name = key(net)
    if name not in support_cache:
        source = driver(net)
        if is_leaf(source):
            result = frozenset([name])
        else:
            result = frozenset()
            for iterm in source.getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    result |= support(iterm.getNet())
        support_cache[name] = result
    return support_cache[name]


def evaluate(net, values):
    name = key(net)
    if name not in values:
        source = driver(net)
        inst = source.getInst()
        pins = {iterm.getMTerm().getName(): evaluate(iterm.getNet(), values)
                for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None}
        values[name] = eval(functions[(inst.getMaster().getName(), source.getMTerm().getName())])
    return values[name]


def truth(net_names, leaf_names=()):
    """Every net's value over every assignment of the nets' joint support."""
    leaves = sorted(set().union(*(support(net_of(name)) for name in net_names)) | set(leaf_names))
    if len(leaves) > 22:
        fail(f"{' '.join(net_names)}: support of {len(leaves)} nets is too wide to enumerate")
    index = numpy.arange(1 << len(leaves), dtype=numpy.uint32)
    values = {leaf: ((index >> bit) & 1).astype(bool) for bit, leaf in enumerate(leaves)}
    for name in net_names:
        values[name] = evaluate(net_of(name), values)
    return values


def address(values):
    result = numpy.zeros(len(next(iter(values.values()))), dtype=numpy.int64)
    for bit in range(14):
        result |= values[f"access_address[{bit}]"].astype(numpy.int64) << bit
    return result


# ----------------------------------------------------------------------------
# Design nets of the change, checked by function
# ----------------------------------------------------------------------------

# Release 1.4's netlist is frozen, so its nets are named here, and each is
# proved to carry the function that the change needs before it is used
STATUS_SELECT = "_09316_"
READ_QUALIFIER = "_12935_"
HIGH_ADDRESS_SET = "_09362_"
LOW_ADDRESS_CLEAR = "_13299_"
STATUS_WRITE_QUALIFIER = "net10930"
STATUS_WRITE_SELECT = "net10760"
NOT_ACCEPTED = "net12415"
STATUS_READ_TERM = "_13454_"
VERSION_READ_TERM = "net10543"
CLEAR_DATA = "access_wdata[6]"
RESULT_FLAG_REGISTER = "res_data[63]$_DFF_P_"

report("Function checks (every assignment of each net's support)")


def check(title, names, expected, leaf_names=()):
    values = truth(names, leaf_names)
    try:
        expected(values)
    except KeyError as missing:
        inputs = sorted(set().union(*(support(net_of(name)) for name in names)))
        fail(f"function check: {title}: {missing} is not in the support {' '.join(inputs)}")
    held = bool(numpy.array_equal(expected(values), numpy.ones_like(expected(values))))
    leaves = len(set().union(*(support(net_of(name)) for name in names)) | set(leaf_names))
    report(f"  {'PASS' if held else 'FAIL'} {title} ({leaves} inputs)")
    if not held:
        fail(f"function check: {title}")


def same(a, b):
    return a == b


check(f"{STATUS_SELECT} is address == STATUS (0x0005)", [STATUS_SELECT],
      lambda v: same(v[STATUS_SELECT], address(v) == 5))
check(f"{READ_QUALIFIER} is !access_write & !tbl_req", [READ_QUALIFIER],
      lambda v: same(v[READ_QUALIFIER], ~v["access_write"] & ~v["tbl_req"]))
check(f"{HIGH_ADDRESS_SET} is address[13:2] != 0", [HIGH_ADDRESS_SET],
      lambda v: same(v[HIGH_ADDRESS_SET], (address(v) >> 2) != 0), [f"access_address[{bit}]" for bit in range(2)])
check(f"{LOW_ADDRESS_CLEAR} is !address[1] & !address[0]", [LOW_ADDRESS_CLEAR],
      lambda v: same(v[LOW_ADDRESS_CLEAR], ~v["access_address[1]"] & ~v["access_address[0]"]))

# The STATUS write term is the one that clears bit 5 (cut before perform)
CUT_BEFORE = "u_core_regs.cut_before"
cut_before_next = clean(inst_of(f"{CUT_BEFORE}$_DFF_PN0_").findITerm("D").getNet().getName())
check(f"{STATUS_WRITE_SELECT} & {STATUS_WRITE_QUALIFIER} is the STATUS write that clears bit 5",
      [cut_before_next, STATUS_WRITE_SELECT, STATUS_WRITE_QUALIFIER],
      lambda v: same(v[cut_before_next], v["cut_before_access"] | (v[CUT_BEFORE] & ~(
          v[STATUS_WRITE_SELECT] & v[STATUS_WRITE_QUALIFIER] & v["access_wdata[5]"]))))
check(f"{NOT_ACCEPTED} is !(res_valid & res_ready)", [NOT_ACCEPTED],
      lambda v: same(v[NOT_ACCEPTED], ~(v["res_valid"] & v["res_ready"])))
check(f"{STATUS_READ_TERM} is 0 on a STATUS register read, so an OR with bit 6 is an XOR",
      [STATUS_READ_TERM, STATUS_SELECT, READ_QUALIFIER],
      lambda v: ~(v[STATUS_READ_TERM] & v[STATUS_SELECT] & v[READ_QUALIFIER]))
check(f"{VERSION_READ_TERM} is 0 on a VERSION register read, so an OR with bit 0 is an XOR",
      [VERSION_READ_TERM, HIGH_ADDRESS_SET, LOW_ADDRESS_CLEAR, READ_QUALIFIER],
      lambda v: ~(v[VERSION_READ_TERM] & ~v[HIGH_ADDRESS_SET] & v[LOW_ADDRESS_CLEAR] & v[READ_QUALIFIER]))

# The read terms must feed one gate each, inside the acknowledge data's
# recirculation select, so that the new terms are taken only by a read
for name in (STATUS_READ_TERM, VERSION_READ_TERM):
    if fanout(net_of(name)) != 1:
        fail(f"{name} drives {fanout(net_of(name))} pins, where one is expected")
flag_register = inst_of(RESULT_FLAG_REGISTER)
flag_net = flag_register.findITerm("Q").getNet()
port_net = block.findBTerm("res_data[63]").getNet()
hops = 0
net = port_net
while driver(net) is not None and is_buffer(driver(net).getInst()) and hops < 4:
    net = driver(net).getInst().findITerm("A").getNet()
    hops += 1
if net.getName() != flag_net.getName():
    fail(f"res_data[63] is not driven from {RESULT_FLAG_REGISTER} through buffers")
report(f"  PASS res_data[63] comes from {RESULT_FLAG_REGISTER} through {hops} buffer(s)")
# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
clusters = {}
for inst in block.getInsts():
    found = re.fullmatch(r"spare_(\d+)_\w+", inst.getName())
    if found:
        clusters.setdefault(int(found.group(1)), []).append(inst)


def cluster_centre(number):
    points = [centre(inst) for inst in clusters[number]]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def kinds_of(number):
    return [inst.getMaster().getName().removeprefix("sg13g2_") for inst in clusters[number]]


def nearest_cluster(point, kinds):
    usable = [number for number in clusters if all(kinds_of(number).count(kind) >= kinds.count(kind) for kind in kinds)]
    return min(usable, key=lambda number: distance(cluster_centre(number), point))


# The logic goes to the cluster nearest the nets that it joins, and the
# result flag is inverted and buffered at the cluster nearest its register,
# which lies at the result port, about 1 mm east of the register block
anchor_nets = [STATUS_SELECT, READ_QUALIFIER, HIGH_ADDRESS_SET, LOW_ADDRESS_CLEAR, STATUS_WRITE_QUALIFIER,
               NOT_ACCEPTED, CLEAR_DATA]
anchor_points = [centre(driver(net_of(name)).getInst()) for name in anchor_nets]
anchor = (sum(p[0] for p in anchor_points) / len(anchor_points), sum(p[1] for p in anchor_points) / len(anchor_points))
logic_kinds = ["sdfrbpq_1", "mux2_1", "mux2_1", "nand3_1", "a21oi_1", "inv_1", "nand2_1", "nor2_1", "xor2_1", "xnor2_1"]
main = nearest_cluster(anchor, logic_kinds)
relay = nearest_cluster(centre(flag_register), ["inv_1", "buf_4"])
if relay == main:
    fail("the result flag's relay cluster is the logic cluster")
cells = clusters[main]
relay_cells = clusters[relay]


def spare(cells, kind, index=0):
    matches = sorted((inst for inst in cells if inst.getMaster().getName() == f"sg13g2_{kind}"),
                     key=lambda inst: inst.getName())
    if len(matches) <= index:
        fail(f"cluster lacks spare {kind} number {index + 1}")
    return matches[index]


flag = spare(cells, "sdfrbpq_1")
report("")
report(f"Clusters: logic {main} at ({cluster_centre(main)[0]:.1f}, {cluster_centre(main)[1]:.1f}) um, "
       f"{distance(cluster_centre(main), anchor):.1f} um from the joined nets' centre; "
       f"relay {relay} at ({cluster_centre(relay)[0]:.1f}, {cluster_centre(relay)[1]:.1f}) um")

# ----------------------------------------------------------------------------
# Clock leaf, reset and scan enable of the flag register
# ----------------------------------------------------------------------------
REGISTER_BLOCK = re.compile(r"(u_core_regs\.|threshold\[|node_count\[|cycle_frames\[|start_pass|start\$|tbl_)")


def tree_nets(root):
    """Nets below a net through buffers, the net itself included."""
    found = [root]
    for iterm in loads(root):
        if is_buffer(iterm.getInst()):
            found += tree_nets(iterm.getInst().findITerm("X").getNet())
    return found


def tree_root(net):
    while driver(net) is not None and is_buffer(driver(net).getInst()):
        net = driver(net).getInst().findITerm("A").getNet()
    return net


def nearest_net(candidates, point):
    return min(candidates, key=lambda net: distance(centre(driver(net).getInst()), point))


flag_point = centre(flag)
leaves = set()
for name, inst in insts.items():
    if REGISTER_BLOCK.match(name) and inst.getMaster().getName().startswith("sg13g2_sdf"):
        leaves.add(inst.findITerm("CLK").getNet().getName())
leaves = [block.findNet(name) for name in leaves]
leaves = [net for net in leaves if fanout(net) < 8 and
          all(REGISTER_BLOCK.match(clean(iterm.getInst().getName())) for iterm in loads(net))]
if not leaves:
    fail("no leaf of the register block's tree has room for a sink")
clock_leaf = nearest_net(leaves, flag_point)

reset_root = tree_root(inst_of("u_core_regs.result_taken$_DFF_PN0_").findITerm("RESET_B").getNet())
resets = [net for net in tree_nets(reset_root) if fanout(net) < 8 and driver(net) is not None]
reset_net = nearest_net(resets, flag_point)

scan_root = block.findBTerm("scan_en").getNet()
enables = [net for net in tree_nets(scan_root) if fanout(net) < 8 and driver(net) is not None
           and all(iterm.getMTerm().getName() == "SCE" for iterm in loads(net))]
scan_enable = nearest_net(enables, flag_point)

# Chain link whose detour through the flag register is shortest, on the
# core_clk chains (the register block's clock)
best = None
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_sdf") or inst.getName().startswith("spare_"):
        continue
    scan_data = inst.findITerm("SCD")
    source = driver(scan_data.getNet())
    if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_sdf"):
        continue
    if tree_root(inst.findITerm("CLK").getNet()).getName() == tree_root(block.findBTerm("ring_clk").getNet()).getName():
        continue
    before = centre(source.getInst())
    detour = distance(before, flag_point) + distance(flag_point, centre(inst)) - distance(before, centre(inst))
    if best is None or detour < best[0]:
        best = (detour, source, scan_data)
_, chain_source, chain_sink = best

report(f"Flag register {flag.getName()}: clock leaf {clock_leaf.getName()} ({fanout(clock_leaf)} sinks), "
       f"reset {reset_net.getName()} ({fanout(reset_net)} pins, tree of {reset_root.getName()}), "
       f"scan enable {scan_enable.getName()} ({fanout(scan_enable)} pins)")
report(f"Chain link: {clean(chain_source.getInst().getName())} -> {clean(chain_sink.getInst().getName())} "
       f"(detour {best[0]:.1f} um)")

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
tcl(f"set_routing_layers -signal {env['ROUTE_SIGNAL_LAYERS']} -clock {env['ROUTE_CLOCK_LAYERS']}")
adjustments = env["LAYER_ADJUSTMENTS"].split()
for layer, value in zip(adjustments[::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {value}")
tcl("global_route -start_incremental")

touched = {}
made = []
broken = []


def touch(net):
    touched[net.getName()] = net


def new_net(name):
    net = odb.dbNet_create(block, f"eco1_{name}")
    made.append(net.getName())
    touch(net)
    return net


held = []


def connect(inst, pin, net):
    # Spare gates are held dont_touch, which also bars a new connection
    if inst.isDoNotTouch():
        inst.setDoNotTouch(False)
        held.append(inst)
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        touch(old)
        iterm.disconnect()
    iterm.connect(net)
    touch(net)
    lines.append(f"  {inst.getName():32s} {pin:8s} {old.getName() if old else '-':36s} -> {net.getName()}")


def output(inst, name):
    pin = "Q" if inst.getMaster().getName().startswith("sg13g2_sdf") else ("X" if inst.findITerm("X") else "Y")
    net = new_net(name)
    connect(inst, pin, net)
    return net


lines = []
mux_set_free = spare(cells, "mux2_1", 0)
mux_version = spare(cells, "mux2_1", 1)
nor = spare(cells, "nor2_1")
nand3 = spare(cells, "nand3_1")
a21oi = spare(cells, "a21oi_1")
inverter = spare(cells, "inv_1")
nand2 = spare(cells, "nand2_1")
xor = spare(cells, "xor2_1")
xnor = spare(cells, "xnor2_1")
relay_inverter = spare(relay_cells, "inv_1")
relay_buffer = spare(relay_cells, "buf_4")

# Result flag, inverted at the port and driven 1 mm by the relay's buffer
flag_low = output(relay_inverter, "result_flag_n")
connect(relay_inverter, "A", flag_net)
flag_far = output(relay_buffer, "result_flag_n_far")
connect(relay_buffer, "A", flag_low)

# Set: the head result accepted with bit 63 high
set_net = output(nor, "low_confidence_set")
connect(nor, "A", net_of(NOT_ACCEPTED))
connect(nor, "B", flag_far)

# Keep: the flag, unless a STATUS write has bit 6 set
keep = output(nand3, "low_confidence_keep")
connect(nand3, "A", net_of(STATUS_SELECT))
connect(nand3, "B", net_of(STATUS_WRITE_QUALIFIER))
connect(nand3, "C", net_of(CLEAR_DATA))

# Flag register
flag_q = output(flag, "low_confidence")
next_n = output(a21oi, "low_confidence_next_n")
connect(a21oi, "A1", flag_q)
connect(a21oi, "A2", keep)
connect(a21oi, "B1", set_net)
flag_d = output(inverter, "low_confidence_next")
connect(inverter, "A", next_n)
connect(flag, "D", flag_d)
high_tie = flag.findITerm("RESET_B").getNet()
connect(flag, "RESET_B", reset_net)
connect(flag, "CLK", clock_leaf)
connect(flag, "SCE", scan_enable)
chain_net = chain_sink.getNet()
connect(flag, "SCD", chain_net)
connect(chain_sink.getInst(), "SCD", flag_q)

# STATUS bit 6: the flag on a register read of STATUS, joined to the
# register read term, which is 0 there
status_flag_n = output(nand2, "status_flag_n")
connect(nand2, "A", net_of(STATUS_SELECT))
connect(nand2, "B", flag_q)
status_term = output(mux_set_free, "status_bit6")
connect(mux_set_free, "S", status_flag_n)
connect(mux_set_free, "A0", net_of(READ_QUALIFIER))
status_loads = loads(net_of(STATUS_READ_TERM))
status_read = output(xor, "status_read6")
connect(xor, "A", net_of(STATUS_READ_TERM))
connect(xor, "B", status_term)
for iterm in status_loads:
    connect(iterm.getInst(), iterm.getMTerm().getName(), status_read)

# VERSION bit 0: address 0 decoded from the high and low address terms,
# taken in its inverted sense so that the XNOR joins it to the read term
version_loads = loads(net_of(VERSION_READ_TERM))
version_n = output(mux_version, "version_select_n")
connect(mux_version, "S", net_of(LOW_ADDRESS_CLEAR))
connect(mux_version, "A0", high_tie)
connect(mux_version, "A1", net_of(HIGH_ADDRESS_SET))
version_read = output(xnor, "version_read0")
connect(xnor, "A", net_of(VERSION_READ_TERM))
connect(xnor, "B", version_n)
for iterm in version_loads:
    connect(iterm.getInst(), iterm.getMTerm().getName(), version_read)

for inst in held:
    inst.setDoNotTouch(True)

report("")
report("Connections (instance, pin, old net -> new net)")
for line in lines:
    report(line)

# ----------------------------------------------------------------------------
# Limits of the joined nets
# ----------------------------------------------------------------------------
report("")
report("Joined nets: fanout, driver, spread of their pins (um)")
over = []
for name in sorted(touched):
    net = touched[name]
    pins = [centre(iterm.getInst()) for iterm in net.getITerms()]
    spread = (max(p[0] for p in pins) - min(p[0] for p in pins)) + (max(p[1] for p in pins) - min(p[1] for p in pins)) if pins else 0
    source = driver(net)
    report(f"  {clean(name):44s} {fanout(net):2d}  {source.getInst().getMaster().getName() if source else 'port':18s} {spread:7.1f}")
    if fanout(net) > 8:
        over.append(clean(name))
if over:
    fail(f"nets over the fanout limit of 8: {' '.join(over)}")

used = [flag, mux_set_free, mux_version, nor, nand3, a21oi, inverter, nand2, xor, xnor, relay_inverter, relay_buffer]
report("")
report("Spares used (instance, master, distance from the cluster's centre to each load, um)")
for inst in used:
    out = inst.findITerm("Q") or inst.findITerm("X") or inst.findITerm("Y")
    targets = [f"{clean(iterm.getInst().getName())}/{iterm.getMTerm().getName()} {distance(centre(inst), centre(iterm.getInst())):.1f}"
               for iterm in loads(out.getNet())]
    report(f"  {inst.getName():28s} {inst.getMaster().getName():18s} {', '.join(targets)}")
report(f"spares used {len(used)}, in clusters {main} and {relay}")

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------
for net in touched.values():
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
tcl("global_route -end_incremental")
tcl("global_connect")
report(f"nets made {len(made)}, nets rerouted {len(touched)}")

# ----------------------------------------------------------------------------
# Chain report and the spares used
# ----------------------------------------------------------------------------

# The flag register's chain is found by walking forward to its scan output,
# and the release's chain report is rewritten with that chain one longer
def next_link(net):
    """The scan input or scan output port that a register's output reaches through buffers."""
    ports = [bterm.getName() for bterm in net.getBTerms()]
    if ports:
        return None, ports[0]
    for iterm in loads(net):
        if iterm.getMTerm().getName() == "SCD":
            return iterm.getInst(), None
    for iterm in loads(net):
        if is_buffer(iterm.getInst()):
            found = next_link(iterm.getInst().findITerm("X").getNet())
            if found != (None, None):
                return found
    return None, None


step = flag
hops = 0
port = None
while port is None and hops < 1000:
    hops += 1
    step, port = next_link(step.findITerm("Q").getNet())
    if step is None and port is None:
        fail(f"the chain through {flag.getName()} ends without a scan output")
found = re.fullmatch(r"scan_out\[(\d+)\]", port or "")
if not found:
    fail(f"the chain through {flag.getName()} reaches {port}, not a scan output")
chain = int(found.group(1))
chains = []
for line in open(env["CHAIN_REPORT_IN"]):
    fields = line.split()
    if fields and fields[0].isdigit() and int(fields[0]) == chain:
        fields[2] = str(int(fields[2]) + 1)
        line = f"{int(fields[0]):5d} {fields[1]:<12s}{int(fields[2]):5d}{line[23:]}"
        report(f"Chain {chain} grows to {fields[2]} registers, {hops} links from the flag register to {port}")
    elif line.startswith("flops on chains:"):
        line = f"flops on chains: {int(line.split()[3]) + 1}\n"
    chains.append(line)
chains.append("spare registers on chains: 1\n")
with open(env["CHAIN_REPORT"], "w") as channel:
    channel.writelines(chains)
with open(env["SPARES_USED"], "w") as channel:
    channel.write("".join(f"{inst.getName()}\n" for inst in used))

with open(env["REPORT"], "w") as channel:
    channel.write("\n".join(report_lines) + "\n")
tcl(f"write_stage_db {env['OUTPUT']}")
