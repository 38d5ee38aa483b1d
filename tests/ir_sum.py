#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static drop of partition and top added per rail
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def voltages(folder, rail):
    path = Path(folder) / f"{rail}.voltage.csv"
    if not path.is_file():
        raise Unreadable(f"no {path}")
    with open(path, newline="") as channel:
        rows = list(csv.DictReader(channel))
    if not rows or "Voltage" not in rows[0]:
        raise Unreadable(f"{path} holds no voltage column")
    return rows


def drop_of(rows, rail, supply):
    values = [float(row["Voltage"]) for row in rows]
    return supply - min(values) if rail == "VDD" else max(values)


# ----------------------------------------------------------------------------
# Partition: worst drop anywhere in the block
# ----------------------------------------------------------------------------
def partition_drops(source, supply):
    source = Path(source)
    if source.is_dir():
        return {rail: drop_of(voltages(source, rail), rail, supply) for rail in RAILS}, f"{source} (voltage of every pin)"
    if not source.is_file():
        raise Unreadable(f"no partition report {source}")
    text = source.read_text()
    found = dict(re.findall(r"^(VDD|VSS)\s+worst drop\s+([0-9.]+)\s*mV", text, re.M))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise Unreadable(f"{source} gives no worst drop of {' '.join(missing)}")
    return {rail: float(found[rail]) / 1000 for rail in RAILS}, f"{source} (worst drop of the block)"


# ----------------------------------------------------------------------------
# Top: drop at the supply pins of the partition instances
# ----------------------------------------------------------------------------

# Only a voltage per pin gives the drop where the partition is fed. A report
# with the worst drop of the whole top alone is refused, because that figure
# lies somewhere else on the die.
def top_drops(source, instances, supply):
    source = Path(source)
    if source.is_file():
        raise Unreadable(f"{source} holds the worst drop of the whole top only, "
                         "not the drop at the partition's supply pins")
    if not source.is_dir():
        raise Unreadable(f"no top report {source}")
    drops = {}
    for rail in RAILS:
        rows = [row for row in voltages(source, rail)
                if row["Instance"].replace("\\", "") in instances and row["Terminal"] == rail]
        seen = {row["Instance"].replace("\\", "") for row in rows}
        if seen != set(instances):
            absent = " ".join(sorted(set(instances) - seen))
            raise Unreadable(f"{source}/{rail}.voltage.csv has no {rail} pin voltage of {absent}")
        drops[rail] = drop_of(rows, rail, supply)
    return drops, f"{source} (voltage at the {' '.join(instances)} supply pins)"


def main():
    parser = argparse.ArgumentParser(description="partition and top static drop, added per rail")
    parser.add_argument("--partition", required=True, help="sign-off ir folder or the flow's ir.txt of the partition")
    parser.add_argument("--top", required=True, help="sign-off ir folder of the top")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []
    failed = False
    try:
        inner, inner_source = partition_drops(arguments.partition, arguments.supply)
        outer, outer_source = top_drops(arguments.top, arguments.instances, arguments.supply)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        lines.append(f"FAIL ir_sum: {error}")
        failed = True
    else:
        limit = arguments.limit_pct / 100 * arguments.supply
        lines.append(f"partition  {inner_source}")
        lines.append(f"top        {outer_source}")
        lines.append(f"{'rail':5s} {'partition':>10s} {'top':>10s} {'sum':>10s} {'limit':>10s}   (mV)")
        for rail in RAILS:
            total = inner[rail] + outer[rail]
            failed |= total > limit
            lines.append(f"{rail:5s} {inner[rail] * 1e3:10.2f} {outer[rail] * 1e3:10.2f} {total * 1e3:10.2f} {limit * 1e3:10.2f}"
                         f"   {total / arguments.supply * 100:.3f}%")
        worst = max(inner[rail] + outer[rail] for rail in RAILS) / arguments.supply * 100
        verdict = "FAIL" if failed else "PASS"
        lines.append(f"{verdict} ir_sum: worst rail {worst:.3f}% of {arguments.supply:g} V (at most {arguments.limit_pct:g}%)")

    text = "\n".join(lines)
    print(text)
    if arguments.report:
        Path(arguments.report).write_text(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
