#!/usr/bin/env python3
# ============================================================================
# hold_guard.py : a hold guard band on a timing view's output arcs
# ============================================================================
# Usage: hold_guard.py VIEW.lib OUT.lib PATTERN=BAND [PATTERN=BAND ...]
#
# Each output pin whose name matches a pattern (fnmatch, bus index aside)
# has the delays of its clock-to-output arcs lessened by the band, in ns, so
# that the top reads the port earlier. A Liberty arc has one delay table for
# late and early paths alike, and a second, parallel arc does not serve: the
# timer kept the first of two such arcs (run G1 in the run records), so the
# band moves setup readings by the same amount, in the optimistic sense,
# which the views' tolerance must hold. Transitions are kept. An output
# matched by no pattern, or a pattern that matches no output, stops the
# script, and so does an output arc that it cannot parse. A band of 0 marks
# outputs that need none.

import fnmatch
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: hold_guard.py VIEW.lib OUT.lib PATTERN=BAND [PATTERN=BAND ...]")
source, target = sys.argv[1], sys.argv[2]
bands = []
for item in sys.argv[3:]:
    pattern, _, value = item.partition("=")
    try:
        bands.append([pattern, float(value), 0])
    except ValueError:
        sys.exit(f"hold_guard: unparsed band {item}")
    if not pattern or bands[-1][1] < 0:
        sys.exit(f"hold_guard: unparsed band {item}")

with open(source) as channel:
    text = channel.read()


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def shifted(arc, band):
    """The arc with its cell_rise and cell_fall values less by the band."""
    def table(match):
        head, body = match.group(1), match.group(2)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if values is None:
            sys.exit("hold_guard: a delay table without values")

        def number(found):
            return f"{float(found.group(0)) - band:.5f}"
        new_values = re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?", number, values.group(1))
        return head + body.replace(values.group(1), new_values)
    result, count = re.subn(r"(\b(?:cell_rise|cell_fall)\s*\([^)]*\)\s*\{)(.*?\})", table, arc, flags=re.S)
    if count != 2:
        sys.exit(f"hold_guard: an output arc with {count} delay tables, not 2")
    return result


out = []
position = 0
guarded = 0
for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
    start = match.start()
    if start < position:
        continue
    end = group_end(text, start)
    body = text[start:end]
    if not re.search(r"direction\s*:\s*output\s*;", body):
        continue
    name = match.group(1)
    base = re.sub(r"\[\d+\]$", "", name)
    band = next((entry for entry in bands if fnmatch.fnmatchcase(base, entry[0])), None)
    if band is None:
        sys.exit(f"hold_guard: output {name} matches no band")
    new_body = body
    arcs = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        arc_end = group_end(body, timing.start())
        arc = body[timing.start():arc_end]
        if re.search(r"timing_type\s*:\s*(rising_edge|falling_edge)\s*;", arc):
            arcs.append((arc_end, arc))
    if not arcs:
        sys.exit(f"hold_guard: output {name} has no clock-to-output arc")
    # Replaced from the last, so that earlier offsets stay valid
    for arc_end, arc in reversed(arcs if band[1] > 0 else []):
        copy = shifted(arc, band[1])
        copy = copy.replace("timing() {", f"timing() {{\n        /* hold guard band: delays less {band[1]:.4f} ns (flow/hold_guard.py) */", 1)
        new_body = new_body[:arc_end - len(arc)] + copy + new_body[arc_end:]
    band[2] += 1
    guarded += 1
    out.append(text[position:start])
    out.append(new_body)
    position = end
out.append(text[position:])

for pattern, value, count in bands:
    if not count:
        sys.exit(f"hold_guard: band {pattern}={value} matches no output")
with open(target, "w") as channel:
    channel.write("".join(out))
print(f"hold_guard: {guarded} outputs guarded in {target}: "
      + ", ".join(f"{pattern} {value:.4f} ns on {count}" for pattern, value, count in bands))
