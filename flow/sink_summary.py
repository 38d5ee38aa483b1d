"""Summarise core_clk sink arrival reports of flow/clock_sinks.tcl by class.

Usage: python3 flow/sink_summary.py LABEL=REPORT [LABEL=REPORT ...]

Each REPORT is a clock_sinks_CORNER.txt of the top. The classes of the
report are gathered into the rows below, each with its first and last
arrival (ns), and printed as one reStructuredText table, a column a report.
A report without its 'all sinks' line, or a class row that does not parse,
stops the script.
"""
import re
import sys

ROWS = [
    ("score memory", lambda c: c == "score memory"),
    ("node tables", lambda c: c == "node tables"),
    ("kernel buffers", lambda c: c == "kernel buffers"),
    ("top registers behind clock gates", lambda c: c.startswith("registers behind ")),
    ("unload collector's port registers", lambda c: c == "registers behind u_search_engine.u_unload_collector.u_port_gate"),
    ("top registers, ungated", lambda c: c.startswith("registers ") and not c.startswith("registers behind ")),
    ("partition clock pins", lambda c: c == "partition clock pins"),
    ("partition registers (pin + view paths)", lambda c: c == "partition registers"),
]
ROW = re.compile(r"^(.*\S)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
ALL = re.compile(r"^all sinks from (-?[\d.]+) to (-?[\d.]+) ns, spread ([\d.]+) ns$")


def read(path):
    classes, total = [], None
    with open(path) as source:
        lines = source.read().splitlines()
    for line in lines[2:]:
        match = ALL.match(line)
        if match:
            total = tuple(float(v) for v in match.groups())
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"sink_summary: {path}: line does not parse: {line!r}")
        name, count, first, last = match.groups()
        classes.append((name, int(count), float(first), float(last)))
    if total is None:
        sys.exit(f"sink_summary: {path}: no 'all sinks' line")
    return classes, total


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    columns = []
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        if not path:
            sys.exit(f"sink_summary: give LABEL=REPORT, not {argument!r}")
        columns.append((label, read(path)))
    table = []
    for title, test in ROWS:
        cells = []
        for _, (classes, _) in columns:
            picked = [c for c in classes if test(c[0])]
            if not picked:
                cells.append("--")
                continue
            count = sum(c[1] for c in picked)
            cells.append(f"{min(c[2] for c in picked):.3f}-{max(c[3] for c in picked):.3f} ({count})")
        table.append((title, cells))
    table.append(("all sinks", [f"{t[0]:.3f}-{t[1]:.3f}" for _, (_, t) in columns]))
    table.append(("spread", [f"{t[2]:.3f}" for _, (_, t) in columns]))
    width = max(len(r[0]) for r in table)
    cell = max(max(len(c) for r in table for c in r[1]), max(len(l) for l, _ in columns))
    rule = "=" * width + "  " + "  ".join("=" * cell for _ in columns)
    print(rule)
    print(("Sinks".ljust(width) + "  " + "  ".join(l.ljust(cell) for l, _ in columns)).rstrip())
    print(rule)
    for title, cells in table:
        print((title.ljust(width) + "  " + "  ".join(c.ljust(cell) for c in cells)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
