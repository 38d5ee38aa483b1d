#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : hand-off set manifest in RST
# ============================================================================
import argparse
import hashlib
import os
import re
import sys
import textwrap

PARTITION = "correlator"
TOP = "tracker"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")


def kit_corners(path):
    with open(path) as source:
        found = dict(re.findall(r"^CORNER_(\w+)\s*:=\s*(\S+)", source.read(), re.M))
    missing = [corner for corner in CORNERS if corner not in found]
    if missing:
        sys.exit(f"handoff_manifest: no CORNER_{missing[0]} in {path}")
    return found


def fill_cells(path):
    with open(path) as source:
        match = re.search(r"^export FILL_CELLS\s*:=\s*(.+)$", source.read(), re.M)
    if not match:
        sys.exit(f"handoff_manifest: no FILL_CELLS in {path}")
    return match.group(1).split()


# ----------------------------------------------------------------------------
# Expected files
# ----------------------------------------------------------------------------

# (file, level, corner or mode, view, generator)
def expected(level, corners):
    rows = [
        (f"{level}.gds", "", "layout with fill", "flow/gds.py"),
        (f"{level}.v", "", "netlist", "flow/handoff.tcl"),
        (f"{level}.pg.v", "", "netlist with supply pins", "flow/handoff.tcl"),
        (f"{level}.lef", "", "abstract",
         "flow/views.tcl, flow/clock_pin_notch.py" if level == PARTITION else "flow/handoff.tcl"),
    ]
    for corner in CORNERS:
        rows.append((f"{level}_{corner}.spef", corners[corner], "parasitics", "flow/handoff.tcl"))
    for mode in MODES:
        for corner in CORNERS:
            rows.append((f"{level}_{mode}_{corner}.sdc", f"{mode}, {corners[corner]}", "constraints",
                         "flow/handoff_sdc.tcl"))
    if level == PARTITION:
        for corner in CORNERS:
            rows.append((f"{level}_{corner}.lib", f"func, {corners[corner]}", "timing model",
                         "flow/views.tcl, flow/liberty_grid.py"))
        for corner in CORNERS:
            rows.append((f"{level}_shift_{corner}.lib", f"shift, {corners[corner]}", "timing model",
                         "flow/views.tcl, flow/liberty_grid.py"))
    rows.append((f"{level}_trunk.txt", "", "trunk compliance", "flow/check_trunk.py"))
    return [(name, level, scope, view, generator) for name, scope, view, generator in rows]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# set_timing_derate lines as write_sdc gives them back
def derates(path):
    values = {}
    with open(path) as source:
        for line in source:
            if not line.startswith("set_timing_derate"):
                continue
            words = line.split()
            kinds = [word[1:].split("_")[0] for word in words if word in ("-cell_delay", "-net_delay")]
            sides = [word[1:] for word in words if word in ("-early", "-late")]
            if len(sides) != 1 or not re.fullmatch(r"[0-9.]+", words[-1]):
                sys.exit(f"handoff_manifest: unparsed derate in {path}: {line.strip()}")
            for kind in kinds or ("cell", "net"):
                values[(sides[0], kind)] = float(words[-1])
    wanted = [(side, kind) for side in ("late", "early") for kind in ("cell", "net")]
    missing = [f"{side} {kind}" for side, kind in wanted if (side, kind) not in values]
    if missing:
        sys.exit(f"handoff_manifest: no {missing[0]} derate in {path}")
    return [values[key] for key in wanted]


# The document states these, so they are checked rather than assumed
def check_views(folder):
    with open(os.path.join(folder, f"{PARTITION}.lef")) as source:
        text = source.read()
    for pattern, what in ((r"^\s*USE POWER ;", "power pin"), (r"^\s*USE GROUND ;", "ground pin"),
                          (r"^\s*OBS\b", "obstruction"), (r"^\s*USE SIGNAL ;", "signal pin")):
        if not re.search(pattern, text, re.M):
            sys.exit(f"handoff_manifest: no {what} in {PARTITION}.lef")
    for view in [corner for corner in CORNERS] + [f"shift_{corner}" for corner in CORNERS]:
        with open(os.path.join(folder, f"{PARTITION}_{view}.lib")) as source:
            text = source.read()
        for arc in ("min_clock_tree_path", "max_clock_tree_path"):
            if f"timing_type : {arc};" not in text:
                sys.exit(f"handoff_manifest: no {arc} in {PARTITION}_{view}.lib")


def trunk_verdict(path):
    with open(path) as source:
        for line in source:
            if re.match(r"^(PASS|FAIL) trunk", line):
                return line.split(None, 2)[0] + " " + " ".join(line.split()[2:])
    sys.exit(f"handoff_manifest: no trunk verdict in {path}")


# ----------------------------------------------------------------------------
# RST
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--output", default="doc/handoff.rst")
    arguments = parser.parse_args()

    corners = kit_corners("flow/kit.mk")
    fills = fill_cells("flow/final.mk")

    files = []
    missing = []
    for level in (PARTITION, TOP):
        for name, level_name, scope, view, generator in expected(level, corners):
            path = os.path.join(arguments.handoff, level, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(path)
                continue
            files.append((name, level_name, scope or "all", view, generator, os.path.getsize(path), sha256(path)))
    if missing:
        for path in missing:
            print(f"handoff_manifest: missing {path}", file=sys.stderr)
        sys.exit(1)

    check_views(os.path.join(arguments.handoff, PARTITION))

    derate_rows = []
    for level in (PARTITION, TOP):
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(arguments.handoff, level, f"{level}_{mode}_{corner}.sdc")
                derate_rows.append([level, mode, corners[corner]] + [f"{value:.4f}" for value in derates(path)])
    trunk_rows = [[level, trunk_verdict(os.path.join(arguments.handoff, level, f"{level}_trunk.txt"))]
                  for level in (PARTITION, TOP)]

    title = "Speckle tracker: hand-off set"
    lines = [
        f".. Generated by flow/handoff_manifest.py from {arguments.handoff}. Edit the generator, not this file.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1. Design",
        "=========",
        "",
        *textwrap.wrap(
            f"The hand-off set holds the views of both levels, the ``{PARTITION}`` partition and the "
            f"``{TOP}`` top, as signed off. Each is written from the level's final database "
            "(``final.odb``) or copied from the flow's own outputs, never edited. The GDS is the one the "
            "flow's gds stage streams, with the filler cells of the final stage "
            f"({', '.join(f'``{cell}``' for cell in fills)}) and no density fill. Both netlists leave "
            "the filler cells out. The parasitics are extracted with sign-off's cut resistances, and the "
            "slow and fast files scale the nominal capacitance by 1.12 and 0.88 through ``C_UNIT``.",
            width=96, break_on_hyphens=False),
        "",
        "The partition's timing models and abstract are the ones the top was built on. The models are",
        "written from the routed partition with its extracted parasitics, one corner and mode a",
        "session, without driving cells, at twelve pairs of data and clock transitions, which",
        "``flow/liberty_grid.py`` joins into tables. Their setup and hold checks hold the grade's",
        "derates for the paths inside the partition. Their clock-to-output arcs carry none and take",
        "the top's derates, and the clock pin carries its minimum and maximum clock tree path. The",
        "func models serve the top's flow and sign-off, and the shift models its shift mode. The",
        "abstract leaves the trunk rule's spacing open on Metal4 beside the clock pin.",
        "",
        "Each model is one file for a corner and mode, to be read for both early and late paths",
        "(``read_liberty -corner``), as sign-off reads it. The output arcs carry a small hold guard",
        "band, less delay by 0.003 ns at slow, 0.007 ns at typical and fast on the data outputs and",
        "0.002 ns on the scan outputs, so that no model reads a port optimistic in hold. The models",
        "of all three corners are held to flat timing over both levels within 0.025 ns at every",
        "partition port by the project's own check, the typical ones included.",
        "",
        "2. Files",
        "========",
        "",
        "The set contains the following files, in ``build/handoff/LEVEL/``. Sizes are in bytes.",
        "",
    ]
    lines += table(["File", "Level", "Corner or mode", "View", "Generator", "Size", "SHA-256"],
                   [[f"``{name}``", level, scope, view, f"``{generator}``", f"{size:,}", digest]
                    for name, level, scope, view, generator, size, digest in files])
    lines += [
        "",
        "3. Derates",
        "==========",
        "",
        "Each constraint file carries the long-life grade's derates as the timer applied them in",
        "sign-off. They are listed below as written back by the timer.",
        "",
    ]
    lines += table(["Level", "Mode", "Corner", "Late cell", "Late net", "Early cell", "Early net"], derate_rows)
    lines += [
        "",
        "4. Trunk compliance",
        "===================",
        "",
        "The trunk-compliance report of each level goes out as it reads. Its verdict line is the",
        "following.",
        "",
    ]
    lines += table(["Level", "Verdict"], trunk_rows)
    lines += [
        "",
        "5. Rebuilding the set",
        "=====================",
        "",
        "The set is rebuilt from the release commit. A full run builds both levels to GDS, signs them",
        "off and writes the set at its end::",
        "",
        "    make signoff",
        "",
        "On layouts that are already signed off, the set and this document are written from their",
        "folders, which must hold ``final.odb`` and ``final.gds``::",
        "",
        "    make handoff-manifest correlator_FINAL_DIR=DIR tracker_FINAL_DIR=DIR",
        "",
        "The partition's models are copied from ``build/correlator/views``, which must then hold the",
        "views of the signed-off partition.",
        "",
        "Each sum is the SHA-256 of the file's bytes as the set holds them (``sha256sum``). No file",
        "carries the time of its writing: the GDS is streamed with zero dates in its library and",
        "structure headers, the SPEF files' ``*DATE`` and the line that the SDC writer puts under its",
        "header are written as fixed text, so that a rebuild of the set from the same layouts gives",
        "the same sums. ``make handoff-repeat`` builds the set a second time, in",
        "``build/handoff_repeat``, and ``tests/handoff_repeat.sh`` fails unless every file's sum",
        "equals the first build's. ``make signoff`` runs it as its last step.",
        "",
    ]

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output + ".tmp", "w") as target:
        target.write("\n".join(lines))
    os.replace(arguments.output + ".tmp", arguments.output)
    print(f"{arguments.output}: {len(files)} files")


if __name__ == "__main__":
    main()
