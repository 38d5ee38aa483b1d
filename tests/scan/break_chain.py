#!/usr/bin/env python3
# ============================================================================
# break_chain.py : netlist copy with one chain defect
# ============================================================================

import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ("cut", "swap"):
    raise SystemExit("usage: break_chain.py cut|swap NETLIST OUTPUT")
defect, source, target = sys.argv[1:]

with open(source) as channel:
    text = channel.read()

# Spare registers join no chain, so no defect is put on them
scan_data = [match for match in re.finditer(
    r"^ sg13g2_sdf\w+ (\S+)\s*\([^;]*?\.SCD\(([^()]*?)\s*\)", text, re.MULTILINE)
    if not match.group(1).lstrip("\\").startswith("spare_")]
if len(scan_data) < 1000:
    raise SystemExit(f"break_chain: only {len(scan_data)} scan flops in {source}")


def replace(text, match, net):
    start, end = match.span(2)
    return text[:start] + net + text[end:]


# A cut ties the scan input of one flop low; a swap exchanges the scan
# inputs of two flops, which splits their chains into a loop and a shortcut
if defect == "cut":
    flop = scan_data[len(scan_data) // 2]
    text = replace(text, flop, "1'b0")
    print(f"cut: SCD of {flop.group(1)} tied low, was {flop.group(2)}")
else:
    first, second = scan_data[100], scan_data[1000]
    text = replace(text, second, first.group(2))
    text = replace(text, first, second.group(2))
    print(f"swap: SCD of {first.group(1)} and {second.group(1)} exchanged")

with open(target, "w") as channel:
    channel.write(text)
