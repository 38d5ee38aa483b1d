# ============================================================================
# liberty_grid.py : partition timing model joined from its grid
# ============================================================================
import math
import re
import sys
from pathlib import Path

stem = Path(sys.argv[1])
clock_port = sys.argv[2]
output = Path(sys.argv[3])

# ----------------------------------------------------------------------------
# Grid points and their slack
# ----------------------------------------------------------------------------
points = {}
slack = {}
for line in Path(f"{stem}.slack").read_text().splitlines():
    fields = line.split()
    if len(fields) != 9:
        raise SystemExit(f"liberty_grid: unparsed line in {stem}.slack: {line}")
    point, data_slew, clock_slew, derates, port = fields[:5]
    points[int(point)] = (float(data_slew), float(clock_slew))
    values = []
    for field in fields[5:]:
        try:
            values.append(float(field))
        except ValueError:
            values.append(math.inf)
    slack[(int(point), derates, port)] = values

data_slews = sorted({data for data, _ in points.values()})
clock_slews = sorted({clock for _, clock in points.values()})
grid = {value: key for key, value in points.items()}
if len(grid) != len(data_slews) * len(clock_slews):
    raise SystemExit(f"liberty_grid: {len(grid)} points do not fill a {len(data_slews)} x {len(clock_slews)} grid")

texts = {point: Path(f"{stem}.point{point}.lib").read_text().splitlines() for point in points}
NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
shape = [NUMBER.sub("#", line) for line in texts[0]]
for point, lines in texts.items():
    if [NUMBER.sub("#", line) for line in lines] != shape:
        raise SystemExit(f"liberty_grid: point {point} differs from point 0 in more than its values")


def numbers(text):
    quoted = re.search(r'"(.*)"', text)
    if quoted is None:
        raise SystemExit(f"liberty_grid: no quoted values in: {text.strip()}")
    return [float(value) for value in NUMBER.findall(quoted.group(1))]


def row(values):
    return ", ".join(f"{value:.5f}" for value in values)


# The derates' share of a check: the slack that they take, read on the port.
# Setup and recovery take the late slack, hold and removal the early one.
SLACK_INDEX = {("setup", "rise"): 0, ("setup", "fall"): 1, ("hold", "rise"): 2, ("hold", "fall"): 3}


def derate_share(point, port, check, edge):
    index = SLACK_INDEX[("hold" if check in ("hold", "removal") else "setup", edge)]
    if (point, "bound", port) in slack and index < 2:
        raise SystemExit(f"liberty_grid: {port} is bounded and read through bound_check")
    derated = slack[(point, "derated", port)][index]
    plain = slack[(point, "plain", port)][index]
    if not (math.isfinite(derated) and math.isfinite(plain)):
        raise SystemExit(f"liberty_grid: {port} has a {check} {edge} check in the model and no finite slack")
    return plain - derated


# A bounded input's setup check is the bound less its slack, taken on the
# derated path with the clock's latency ignored
def bound_check(point, port, edge):
    bound, rise, fall = slack[(point, "bound", port)][:3]
    value = rise if edge == "rise" else fall
    if not math.isfinite(value):
        raise SystemExit(f"liberty_grid: {port} has no finite {edge} slack under its bound")
    return bound - value


# ----------------------------------------------------------------------------
# Tables written over the grid
# ----------------------------------------------------------------------------
lines = texts[0]
result = []
templates = {}
template_lines = []
pin = None
timing_type = None
related = None
index = 0
while index < len(lines):
    line = lines[index]
    found = re.match(r'\s*pin\("([^"]+)"\)', line)
    if found:
        pin = found.group(1)
    found = re.match(r"\s*timing_type : (\w+);", line)
    if found:
        timing_type = found.group(1)
    found = re.match(r'\s*related_pin : "([^"]+)";', line)
    if found:
        related = found.group(1)
    found = re.match(r"(\s*)lu_table_template\((\w+)\) \{", line)
    if found:
        templates[found.group(2)] = numbers(lines[index + 2])
    found = re.match(r"(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)"
                     r"\((\w+)\) \{", line)
    if not found:
        result.append(line)
        index += 1
        continue

    indent, group, template = found.groups()
    body_end = index + 1
    while not lines[body_end].strip() == "}":
        body_end += 1
    values_at = [number for number in range(index + 1, body_end) if "values(" in lines[number]]
    if len(values_at) != 1:
        raise SystemExit(f"liberty_grid: {pin} {group} has {len(values_at)} value rows")
    at = values_at[0]

    if group.endswith("constraint"):
        if template != "scalar" or related != clock_port:
            raise SystemExit(f"liberty_grid: {pin} {group} is not a scalar check against {clock_port}")
        check = timing_type.split("_")[0]
        edge = group.split("_")[0]
        rows = []
        for data_slew in data_slews:
            values = []
            for clock_slew in clock_slews:
                point = grid[(data_slew, clock_slew)]
                values.append(bound_check(point, pin, edge) if (point, "bound", pin) in slack and
                              check in ("setup", "recovery") else
                              numbers(texts[point][at])[0] + derate_share(point, pin, check, edge))
            rows.append(row(values))
        result.append(f"{indent}{group}(check_grid) {{")
        result.append(f'{indent}  index_1("{row(data_slews)}");')
        result.append(f'{indent}  index_2("{row(clock_slews)}");')
        result.append(f'{indent}  values("' + f'", \\\n{indent}         "'.join(rows) + '");')
        result.append(f"{indent}}}")
    elif related == clock_port or pin == clock_port:
        # Clock-to-output arcs and the clock pin's tree paths follow the clock
        # transition alone. A data transition that changes them is an error.
        for data_slew in data_slews[1:]:
            for clock_slew in clock_slews:
                if numbers(texts[grid[(data_slew, clock_slew)]][at]) != numbers(texts[grid[(data_slews[0], clock_slew)]][at]):
                    raise SystemExit(f"liberty_grid: {pin} {group} changes with the data transition")
        rows = [row(numbers(texts[grid[(data_slews[0], clock_slew)]][at])) for clock_slew in clock_slews]
        if template == "scalar":
            # The clock pin's tree paths stay scalar, at the sharpest clock
            # transition, as the top's tree stage reads them
            result.append(f"{indent}{group}(scalar) {{")
            result.append(f'{indent}  values("{rows[0]}");')
        else:
            loads = numbers(lines[index + 1])
            if loads != templates.get(template):
                raise SystemExit(f"liberty_grid: {pin} {group} has an index other than its template's")
            name = f"{template}_clock"
            result.append(f"{indent}{group}({name}) {{")
            result.append(f'{indent}  index_1("{row(clock_slews)}");')
            result.append(f'{indent}  index_2("{row(loads)}");')
            result.append(f'{indent}  values("' + f'", \\\n{indent}         "'.join(rows) + '");')
            if template not in [entry[0] for entry in template_lines]:
                template_lines.append((template, loads))
        result.append(f"{indent}}}")
    else:
        raise SystemExit(f"liberty_grid: {pin} {group} is related to {related}, not to {clock_port}")
    index = body_end + 1

# ----------------------------------------------------------------------------
# Templates
# ----------------------------------------------------------------------------
first = next(number for number, line in enumerate(result) if "lu_table_template(" in line)
added = [
    "  lu_table_template(check_grid) {",
    "    variable_1 : constrained_pin_transition;",
    "    variable_2 : related_pin_transition;",
    f'    index_1("{row(data_slews)}");',
    f'    index_2("{row(clock_slews)}");',
    "  }",
]
for template, loads in template_lines:
    added += [
        f"  lu_table_template({template}_clock) {{",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{row(clock_slews)}");',
        f'    index_2("{row(loads)}");',
        "  }",
    ]
result[first:first] = added

output.write_text("\n".join(result) + "\n")
print(f"liberty_grid: {output} from {len(points)} points, data transitions {data_slews}, clock transitions {clock_slews}")
