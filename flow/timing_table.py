#!/usr/bin/env python3
# ============================================================================
# timing_table.py : doc/timing.rst from sign-off and flat timing reports
# ============================================================================

import argparse
import json
import re
import shlex
from pathlib import Path

LEVELS = ("correlator", "tracker")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
FLAT_CORNERS = ("slow", "fast")
SIDES = (("setup", "max"), ("hold", "min"))


class Unreadable(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Unreadable(f"no {path}")
    return path.read_text()


def corner_folder(folder, prefix):
    found = sorted(path for path in folder.glob(f"{prefix}_*") if path.is_dir())
    if len(found) != 1:
        raise Unreadable(f"{folder} holds {len(found)} folders of the {prefix} corner, not one")
    return found[0]


# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

# write_sdc splits long commands over lines ending in a backslash
def sdc_commands(path, name):
    lines = read_text(path).replace("\\\n", " ").splitlines()
    return [shlex.split(line) for line in lines if line.startswith(name + " ")]


# write_sdc gives one global line without a type when cell and net delays
# share a factor, and leaves out every factor of 1, so a factor missing from
# the file is refused rather than taken as 1.
def derates(path):
    factors = {}
    for words in sdc_commands(path, "set_timing_derate"):
        flags = {word for word in words[1:] if word.startswith("-")}
        values = [word for word in words[1:] if not word.startswith("-")]
        if flags & {"-clock", "-data", "-rise", "-fall"}:
            raise Unreadable(f"{path}: split derate not tabulated: {' '.join(words)}")
        if len(values) != 1:
            raise Unreadable(f"{path}: derate on single objects not tabulated: {' '.join(words)}")
        sides = [side for side in ("early", "late") if f"-{side}" in flags]
        kinds = [kind for kind in ("cell_delay", "net_delay", "cell_check") if f"-{kind}" in flags]
        if len(sides) != 1:
            raise Unreadable(f"{path}: derate with no early or late: {' '.join(words)}")
        for kind in kinds or ("cell_delay", "net_delay"):
            factors[(sides[0], kind)] = float(values[0])
    result = {}
    for side in ("late", "early"):
        for kind in ("cell_delay", "net_delay"):
            if (side, kind) not in factors:
                raise Unreadable(f"{path} holds no {side} {kind.replace('_', ' ')} derate")
            result[f"{side} {kind.split('_')[0]}"] = factors[(side, kind)]

    # The late net factor is the on-chip variation alone, so the rest of the
    # late cell factor is the end-of-life share.
    result["end of life"] = result["late cell"] / result["late net"]
    return result


def uncertainties(path):
    found = {"setup": {}, "hold": {}}
    for words in sdc_commands(path, "set_clock_uncertainty"):
        if "-from" in words or "-to" in words or "-rise_from" in words or "-fall_from" in words:
            raise Unreadable(f"{path}: uncertainty between clocks not tabulated: {' '.join(words)}")
        values = [word for word in words[1:] if not word.startswith("-")]
        if len(values) != 2:
            raise Unreadable(f"{path}: unparsed line: {' '.join(words)}")
        value, clock = float(values[0]), values[1]
        checks = [check for check in ("setup", "hold") if f"-{check}" in words] or ["setup", "hold"]
        for check in checks:
            found[check][clock] = value
    clocks = {clock for clock in re.findall(r"^create_clock .*-name (\S+)", read_text(path), re.M)}
    if not clocks:
        raise Unreadable(f"{path} creates no clock")
    result = {}
    for check in ("setup", "hold"):
        missing = sorted(clocks - set(found[check]))
        if missing:
            raise Unreadable(f"{path} gives no {check} uncertainty of {' '.join(missing)}")
        values = {found[check][clock] for clock in clocks}
        if len(values) == 1:
            result[check] = f"{values.pop():.3f}"
        else:
            result[check] = ", ".join(f"{clock} {found[check][clock]:.3f}" for clock in sorted(clocks))
    return result


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

# The worst slack is the timer's own. The total and the count are summed
# from its slack at every endpoint, and the least of those must equal the
# worst, so that a short or mixed file is caught.
def signoff_slacks(path, figures, mode, corner):
    worst = {}
    endpoints = {"max": [], "min": []}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            endpoints[fields[1]].append(float(fields[4]))
    result = {}
    for check, side in SIDES:
        if side not in worst or not endpoints[side]:
            raise Unreadable(f"{path} gives no {check} slack")
        if abs(min(endpoints[side]) - worst[side]) > 1e-6:
            raise Unreadable(f"{path}: worst {check} slack {worst[side]} is not the least endpoint slack "
                             f"{min(endpoints[side])}")
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            raise Unreadable(f"report.json has no figure {key}")
        if abs(figures[key] - worst[side]) > 1e-6:
            raise Unreadable(f"report.json gives {key} = {figures[key]}, the timer {worst[side]}")
        negative = [slack for slack in endpoints[side] if slack < 0]
        result[check] = (worst[side], sum(negative), len(negative))
    return result


def signoff_level(folder, level):
    report = json.loads(read_text(folder / "report.json"))
    if report.get("name") != folder.name:
        raise Unreadable(f"{folder}/report.json is the run of {report.get('name')}, not {folder.name}")
    rows = []
    for mode in MODES:
        for prefix in CORNERS:
            corner = corner_folder(folder / "timing" / mode, prefix)
            rows.append({
                "mode": mode,
                "corner": corner.name,
                "slack": signoff_slacks(corner / "sta.tsv", report["figures"], mode, corner.name),
                "derate": derates(corner / "effective.sdc"),
                "uncertainty": uncertainties(corner / "effective.sdc"),
            })
    checks = report["checks"]
    verdict = {status: sorted(name for name, check in checks.items() if check["status"] == status)
               for status in ("fail", "open")}
    notes = checks.get("slack", {}).get("notes", [])
    return {"verdict": report["verdict"], "failed": verdict["fail"], "open": verdict["open"],
            "notes": notes, "rows": rows}


# ----------------------------------------------------------------------------
# Flat timing and clock over both levels
# ----------------------------------------------------------------------------
def flat_slacks(path):
    text = read_text(path)
    result = {}
    for check, _ in SIDES:
        match = re.search(rf"^{check}\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)\s*$", text, re.M)
        if not match:
            raise Unreadable(f"{path} gives no {check} row")
        result[check] = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
    if not re.search(r"^(PASS|FAIL) flat timing ", text, re.M):
        raise Unreadable(f"{path} ends with no verdict, so the run did not finish")
    match = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if not match:
        raise Unreadable(f"{path} gives no parasitic annotation count")
    return result, int(match.group(1))


CLOCK_LINES = (
    ("slew", re.compile(r"(PASS|FAIL) flat clock slew (\w+)\s+(\S+) worst ([0-9.]+) ns \(limit [0-9.]+\) "
                        r"at (\S+), (\d+) of (\d+) pins over")),
    ("insertion", re.compile(r"(PASS|FAIL) flat clock insertion (\w+)\s+(\S+) (\S+)\s+([0-9.]+) ns "
                             r"\(limit [0-9.]+\) over (\d+) sinks, at (\S+)")),
    ("skew", re.compile(r"(PASS|FAIL) flat clock skew (\w+)\s+(\S+) (\S+)\s+([0-9.]+) ns \(limit [0-9.]+\), "
                        r"earliest ([0-9.]+) ns at (\S+)")),
    ("share", re.compile(r"(PASS|FAIL) flat clock share (\w+)\s+(\S+) (\S+)\s+(.*) \(share (-?[0-9.]+)\)")),
)


def flat_clock(path):
    found = {"slew": [], "insertion": [], "skew": [], "share": []}
    for line in read_text(path).splitlines():
        for kind, pattern in CLOCK_LINES:
            match = pattern.fullmatch(line.strip())
            if match:
                found[kind].append(match.groups())
                break
        else:
            raise Unreadable(f"{path}: unparsed line: {line}")
    if not found["slew"]:
        raise Unreadable(f"{path} gives no clock slew")
    return found


def flat_results(folder):
    rows = []
    clocks = []
    for mode in MODES:
        for prefix in FLAT_CORNERS:
            reports = sorted(path for path in folder.glob(f"{mode}_{prefix}_*.txt")
                             if not path.stem.endswith(("_boundary", "_clock", "_derates", "_ports", "_reference")))
            if len(reports) != 1:
                raise Unreadable(f"{folder} holds {len(reports)} flat reports of mode {mode} at {prefix}, not one")
            stem = reports[0].with_suffix("")
            corner = stem.name[len(mode) + 1:]
            derate_text = read_text(Path(f"{stem}_derates.txt"))
            if not re.match(rf"derates in effect, mode {mode}, corner {corner},", derate_text):
                raise Unreadable(f"{stem}_derates.txt is not of mode {mode} at {corner}")
            slack, unannotated = flat_slacks(reports[0])
            rows.append({
                "mode": mode,
                "corner": corner,
                "slack": slack,
                "unannotated": unannotated,
                "derate": derates(Path(f"{stem}_derates.txt")),
                "uncertainty": uncertainties(Path(f"{stem}.sdc")),
            })
            clock = flat_clock(Path(f"{stem}_clock.txt"))
            if prefix == "slow" and not (clock["insertion"] and clock["skew"]):
                raise Unreadable(f"{stem}_clock.txt gives no insertion delay or skew at the slow corner")
            clocks.append(clock)
    return rows, clocks


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


TIMING_HEADER = ["Mode", "Corner", "Setup WNS", "Setup TNS", "Setup fails", "Hold WNS", "Hold TNS",
                 "Hold fails", "Late cell", "Late net", "Early cell", "Early net", "End of life",
                 "Setup unc.", "Hold unc.", "Run"]


def timing_row(row, run):
    cells = [row["mode"], row["corner"]]
    for check, _ in SIDES:
        worst, total, count = row["slack"][check]
        cells += [f"{worst:+.3f}", f"{total:.3f}", str(count)]
    derate = row["derate"]
    cells += [f"{derate[key]:.4f}" for key in ("late cell", "late net", "early cell", "early net")]
    cells += [f"{derate['end of life']:.3f}", row["uncertainty"]["setup"], row["uncertainty"]["hold"], run]
    return cells


def document(levels, flat_rows, flat_clocks, runs, command):
    lines = [f".. Generated by flow/timing_table.py. Do not edit, run the command again:",
             f"..   {command}", "",
             "=========================", "Speckle tracker: timing", "=========================", ""]

    lines += heading("1. Design", "=")
    lines += ["Both levels are timed in modes func and shift at the slow (1.08 V, 125 C), typical and fast",
              "corners by sign-off, each level on its own layout with freshly extracted parasitics. The",
              "flat check times the top and its four partitions as one netlist at the slow and fast",
              "corners. Slacks and uncertainties are in ns and derates are plain factors. Every figure",
              "is taken from the named run's reports and is not judged again here.", ""]
    lines += ["WNS is the timer's worst slack over every check of the side (setup, recovery and output",
              "setup, or hold, removal and output hold). TNS sums the negative endpoint slacks, and",
              "the fails column counts those endpoints. The derates and uncertainties are those that the",
              "timer wrote back with write_sdc. The end-of-life factor is the late cell derate over the",
              "late net derate, which holds the on-chip variation alone.", ""]

    for number, level in enumerate(LEVELS, start=2):
        result = levels[level]
        run = runs[level]
        lines += heading(f"{number}. {level.capitalize()} sign-off", "=")
        verdict = f"Run {run} of ``{level}`` ended with the sign-off verdict {result['verdict']}"
        parts = []
        if result["failed"]:
            parts.append(", ".join(result["failed"]) + " failed")
        if result["open"]:
            parts.append(", ".join(result["open"]) + " open")
        lines += [verdict + (", with " + " and ".join(parts) if parts else "") + ".", ""]
        for note in result["notes"]:
            lines += [f"The slack check of this run notes \"{note}\".", ""]
        lines += [f"The timing of ``{level}`` at every mode and corner is given below.", ""]
        lines += table(TIMING_HEADER, [timing_row(row, run) for row in result["rows"]]) + [""]

    number = len(LEVELS) + 2
    run = runs["flat"]
    lines += heading(f"{number}. Flat timing over both levels", "=")
    lines += ["The flat timing of the top with its four partitions, from the project's own check, is",
              "given below.", ""]
    lines += table(TIMING_HEADER, [timing_row(row, run) for row in flat_rows]) + [""]
    unannotated = [f"{row['unannotated']} in mode {row['mode']} at {row['corner']}"
                   for row in flat_rows if row["unannotated"]]
    if unannotated:
        lines += ["The timer reported drivers without parasitics in the flat netlist: "
                  + ", ".join(unannotated) + ".", ""]

    lines += ["The flat clock check reads the clock-pin slew at both corners, and the insertion delay",
              "and skew of each clock at the slow corner, as given below.", ""]
    clock_rows = []
    for clock in flat_clocks:
        for verdict, mode, corner, worst, pin, over, pins in clock["slew"]:
            clock_rows.append([mode, corner, "all", "slew", f"{float(worst):.3f}", f"{over} of {pins} pins over",
                               verdict, run])
        for verdict, mode, corner, name, latest, sinks, pin in clock["insertion"]:
            clock_rows.append([mode, corner, name, "insertion", f"{float(latest):.3f}", f"{sinks} sinks",
                               verdict, run])
        for verdict, mode, corner, name, skew, earliest, pin in clock["skew"]:
            clock_rows.append([mode, corner, name, "skew", f"{float(skew):.3f}", f"earliest {float(earliest):.3f}",
                               verdict, run])
    lines += table(["Mode", "Corner", "Clock", "Figure", "ns", "Extent", "Verdict", "Run"], clock_rows)
    share_rows = [[mode, corner, name, text, share, verdict, run]
                  for clock in flat_clocks for verdict, mode, corner, name, text, share in clock["share"]]
    if share_rows:
        lines += ["", "The same check reads the skew limit's shares (Speckle tracker: specification, section 8.3):", ""]
        lines += table(["Mode", "Corner", "Clock", "Reading", "Share ns", "Verdict", "Run"], share_rows)
    return "\n".join(lines) + "\n"


def run_names(values):
    names = {}
    for value in values:
        key, _, name = value.rpartition("=")
        for target in ([key] if key else [*LEVELS, "flat"]):
            if target not in (*LEVELS, "flat"):
                raise SystemExit(f"timing_table: --run {value} names no level")
            names[target] = name
    missing = [target for target in (*LEVELS, "flat") if not names.get(target)]
    if missing:
        raise SystemExit(f"timing_table: no run name for {' '.join(missing)}")
    return names


def main():
    parser = argparse.ArgumentParser(description="timing tables of both levels and the flat check")
    parser.add_argument("--run", action="append", required=True,
                        help="run name of every table, or LEVEL=NAME (correlator, tracker, flat)")
    parser.add_argument("--signoff", default="build/so", help="folder of the sign-off runs, one folder a level")
    parser.add_argument("--flat", default="build/own/flat", help="folder of the flat timing reports")
    parser.add_argument("--top-folder", default="tracker",
                        help="sign-off folder of the top, such as a metal-only change's (tracker_eco1)")
    parser.add_argument("--out", default="doc/timing.rst")
    arguments = parser.parse_args()
    runs = run_names(arguments.run)
    command = " ".join(["python3 flow/timing_table.py", *[f"--run {shlex.quote(value)}" for value in arguments.run],
                        "--signoff", shlex.quote(arguments.signoff), "--flat", shlex.quote(arguments.flat),
                        *(["--top-folder", shlex.quote(arguments.top_folder)] if arguments.top_folder != "tracker" else []),
                        "--out", shlex.quote(arguments.out)])

    try:
        folders = {"correlator": "correlator", "tracker": arguments.top_folder}
        levels = {level: signoff_level(Path(arguments.signoff) / folders[level], level) for level in LEVELS}
        flat_rows, flat_clocks = flat_results(Path(arguments.flat))
    except (Unreadable, OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        raise SystemExit(f"timing_table: {error}")

    Path(arguments.out).write_text(document(levels, flat_rows, flat_clocks, runs, command))
    print(f"timing_table: wrote {arguments.out}")


if __name__ == "__main__":
    main()
