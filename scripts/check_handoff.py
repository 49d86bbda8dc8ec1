#!/usr/bin/env python3
"""A hand-off folder of rpm_engine holds every view that the chip's requirements name."""

import argparse
import csv
import os
import re
import sys
import time

import liberty

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

TOP = "rpm_engine"
PARTITION = "rpm_slice"
INSTANCES = 4
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
MANIFEST_HEADER = re.compile(r"^file\s+corner/mode\s+make target\s+content\s*$")
MANIFEST_ROW = re.compile(r"^(\S+)\s+(\S+)\s+make\s+(\S+)\s+(\S.*)$")


class Problem(Exception):
    pass


def read_gds(path):
    start = time.monotonic()
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Problem(f"cannot be read: {error}") from None
    return layout, time.monotonic() - start


def top_cells(layout):
    return sorted(cell.name for cell in layout.top_cells())


def partition_gds(path, row):
    layout, seconds = read_gds(path)
    tops = top_cells(layout)
    if tops != [PARTITION] or layout.cell(PARTITION).dbbox().empty():
        raise Problem(f"top cells {', '.join(tops) or 'none'}, expected {PARTITION} alone and holding layout")
    box = layout.cell(PARTITION).dbbox()
    return f"top cell {PARTITION}, {box.width():.2f} x {box.height():.2f} um, read in {seconds:.1f} s"


def top_gds(path, row):
    layout, seconds = read_gds(path)
    tops = top_cells(layout)
    if TOP not in tops:
        raise Problem(f"top cells {', '.join(tops) or 'none'}, no {TOP}")
    top = layout.cell(TOP)
    placed = sum(inst.cell_inst.size() for inst in top.each_inst() if inst.cell.name == PARTITION)
    if placed != INSTANCES:
        raise Problem(f"top cell {TOP} places {PARTITION} {placed} times, not {INSTANCES}")
    partition = layout.cell(PARTITION)
    if partition.dbbox().empty():
        raise Problem(f"cell {PARTITION} is placed {placed} times but holds no layout")
    return f"top cell {TOP} places {PARTITION} {placed} times with its layout, read in {seconds:.1f} s"


def partition_lef(path, row):
    with open(path, errors="replace") as handle:
        text = handle.read()
    macro = re.search(rf"^\s*MACRO\s+{PARTITION}\s*$(.*?)^\s*END\s+{PARTITION}\s*$", text, re.M | re.S)
    if not macro:
        raise Problem(f"no MACRO {PARTITION} with its END")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    pins = len(re.findall(r"^\s*PIN\s+\S+", macro.group(1), re.M))
    return f"MACRO {PARTITION}, {size.group(1) + ' x ' + size.group(2) + ' um' if size else 'no SIZE'}, {pins} pins"


def partition_lib(corner):
    def check(path, row):
        try:
            library = liberty.read(path)
        except liberty.LibertyError as error:
            raise Problem(f"cannot be read as Liberty: {error}") from None
        if library.child("cell", PARTITION) is None:
            raise Problem(f"library {library.name} has no cell {PARTITION}")
        voltage, temperature = CORNERS[corner]
        found = [library.attributes.get(key, "none") for key in ("nom_voltage", "nom_temperature")]
        try:
            matches = abs(float(found[0]) - voltage) < 1e-6 and abs(float(found[1]) - temperature) < 1e-6
        except ValueError:
            matches = False
        if not matches:
            raise Problem(f"library {library.name} is at {found[0]} V, {found[1]} C, "
                          f"not the {corner} corner's {voltage:g} V, {temperature:g} C")
        return f"library {library.name}, cell {PARTITION}, {voltage:g} V, {temperature:g} C"
    return check


def read_csv(path, columns):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        absent = [column for column in columns if column not in (reader.fieldnames or [])]
        if absent:
            raise Problem(f"has no column {', '.join(absent)}")
        return list(reader)


def bump_map(path, row):
    rows = read_csv(path, ("bump", "net", "x_um", "y_um"))
    bumps = {}
    for entry in rows:
        bumps.setdefault(entry["net"], set()).add(entry["bump"])
    rails = [rail for rail in ("VDD", "VSS") if not bumps.get(rail)]
    if rails:
        raise Problem(f"no bump on {' or '.join(rails)}")
    return f"{len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps, {len(rows)} strap rows"


def ir_instances(path, row):
    problems = []
    if "1.25 times storm power" not in row["content"]:
        problems.append(f"its MANIFEST row does not say 1.25 times storm power ({row['content'] or 'no row'})")
    rows = read_csv(path, ("instance", "rail", "total_pct", "verdict"))
    rails = {}
    worst = None
    for entry in rows:
        rails.setdefault(entry["instance"], set()).add(entry["rail"])
        try:
            total = float(entry["total_pct"])
        except ValueError:
            problems.append(f"{entry['instance']} {entry['rail']}: total_pct {entry['total_pct']!r} is not a number")
            continue
        if worst is None or total > worst[0]:
            worst = (total, entry["instance"], entry["rail"])
    if len(rails) != INSTANCES:
        problems.append(f"{len(rails)} instances ({', '.join(sorted(rails))}), not {INSTANCES}")
    short = sorted(name for name, found in rails.items() if found != {"VDD", "VSS"})
    if short:
        problems.append(f"{', '.join(short)} without a row on both VDD and VSS")
    if problems:
        raise Problem("; ".join(problems))
    return f"{INSTANCES} instances on VDD and VSS, worst {worst[0]:.2f}% ({worst[1]}, {worst[2]})"


VIEWS = (
    (f"{PARTITION}.gds", "partition GDS", partition_gds),
    (f"{PARTITION}.lef", "partition abstract", partition_lef),
    (f"{PARTITION}_SS.lib", "partition timing abstract at SS", partition_lib("SS")),
    (f"{PARTITION}_TT.lib", "partition timing abstract at TT", partition_lib("TT")),
    (f"{PARTITION}_FF.lib", "partition timing abstract at FF", partition_lib("FF")),
    (f"{TOP}.gds", f"top GDS with {INSTANCES} {PARTITION} instances", top_gds),
    ("bump_map.csv", "bump-to-grid map", bump_map),
    ("ir_instances.csv", "per-instance IR at 1.25 times storm power", ir_instances),
)


def read_manifest(path, fail):
    """Rows of the MANIFEST by file name; lines before the column header describe the release."""
    rows = {}
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    header = next((number for number, line in enumerate(lines) if MANIFEST_HEADER.match(line)), None)
    if header is None:
        fail("MANIFEST: no column header line (file, corner/mode, make target, content)")
        return rows
    for number, line in enumerate(lines[header + 1:], header + 2):
        if not line.strip():
            continue
        match = MANIFEST_ROW.match(line)
        if not match:
            fail(f"MANIFEST line {number}: not understood: {line.strip()}")
            continue
        name = match.group(1)
        if name in rows:
            fail(f"MANIFEST line {number}: {name} is listed twice")
        rows[name] = {"line": number, "corner": match.group(2), "target": match.group(3), "content": match.group(4)}
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()

    problems = []

    def fail(text):
        problems.append(text)
        print(f"FAIL {text}")

    folder = args.folder
    if not os.path.isdir(folder):
        print(f"FAIL {folder}: no such folder (make handoff)")
        return 1
    manifest = os.path.join(folder, "MANIFEST")
    rows = {}
    if os.path.isfile(manifest) and os.path.getsize(manifest):
        rows = read_manifest(manifest, fail)
    else:
        fail(f"MANIFEST: no such file in {folder}, or empty")

    # Every row names a file that is here
    for name, row in sorted(rows.items(), key=lambda item: item[1]["line"]):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"{name}: listed in the MANIFEST (line {row['line']}) but not in the folder")
        elif not os.path.getsize(path):
            fail(f"{name}: listed in the MANIFEST (line {row['line']}) but empty")
    unlisted = sorted(name for name in os.listdir(folder) if name != "MANIFEST" and name not in rows)

    # The required views
    for name, what, check in VIEWS:
        path = os.path.join(folder, name)
        label = f"{name} ({what})"
        present = os.path.isfile(path)
        if name not in rows:
            fail(f"{label}: not listed in the MANIFEST")
        if not present:
            fail(f"{label}: no such file in the folder")
            continue
        if not os.path.getsize(path):
            if name not in rows:
                fail(f"{label}: empty file")
            continue
        try:
            print(f"{name}: {check(path, rows.get(name, {'content': ''}))}")
        except (Problem, OSError, UnicodeDecodeError, csv.Error) as error:
            fail(f"{label}: {error}")
    required = {name for name, _, _ in VIEWS}
    for name in unlisted:
        if name not in required:
            fail(f"{name}: in the folder but not listed in the MANIFEST")

    if problems:
        print(f"check_handoff: FAIL {folder}: {len(problems)} problem{'s' if len(problems) != 1 else ''}")
        return 1
    print(f"PASS {folder}: {len(VIEWS)} required views present, listed and readable, "
          f"{len(rows)} MANIFEST rows each naming a non-empty file")
    return 0


if __name__ == "__main__":
    sys.exit(main())
