#!/usr/bin/env python3
"""Usable M6 tracks on the neighbouring engines' bus stripes."""

import argparse
import re
import sys

DEFAULT_LEF = "views/rpm_engine.lef"
DEFAULT_TECH = "/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef"


def fail(message):
    sys.exit(f"bus_tracks: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Technology LEF rules, in um
def tech_rules(path, layer):
    text = read(path)
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not block:
        fail(f"no LAYER {layer} in {path}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)
    if not width or not spacing:
        fail(f"no WIDTH or SPACING for {layer} in {path}")
    return float(width.group(1)), float(spacing.group(1))


# Abstract outline and obstructions
def abstract(path, layer):
    text = read(path)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = (round(float(value) * dbu) for value in size.groups())
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obstructions:
        fail(f"no OBS in {path}")

    spans = []
    current = None
    for line in obstructions.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and current == layer:
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in words[1:5])
            if min(x0, x1) > 0 or max(x0, x1) < width:
                fail(f"{layer} obstruction {words[1:5]} does not span the block; "
                     "only full-width stripes are handled")
            spans.append((min(y0, y1), max(y0, y1)))
    if not spans:
        fail(f"no {layer} obstruction in {path}")
    return dbu, width, height, sorted(spans)


# Openings between obstructions
def openings(spans, height):
    result = []
    y = 0
    bounded = any(lo < 0 <= hi for lo, hi in spans)
    for lo, hi in spans:
        if lo > y:
            top = min(lo, height)
            if top > y:
                result.append((y, top, bounded, lo <= height))
        if hi > y:
            y = hi
            bounded = True
        if y >= height:
            break
    if y < height:
        result.append((y, height, bounded, False))
    return result


# DEF track positions
def grid(path, layer):
    text = read(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    dbu = int(units.group(1)) if units else 1000
    pattern = (rf"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
               rf"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+{layer}\s*;")
    tracks = set()
    for start, count, step in re.findall(pattern, text, re.M):
        tracks.update(int(start) + int(step) * n for n in range(int(count)))
    if not tracks:
        fail(f"no TRACKS Y ... LAYER {layer} in {path}")
    return dbu, sorted(tracks)


# A row ends where the gap to the next stripe is more than twice the longest stripe period so far
# in the row. Over this block that happens only at the spine.
def group_rows(stripes):
    rows = [[stripes[0]]]
    for previous, stripe in zip(stripes, stripes[1:]):
        row = rows[-1]
        periods = [b["lo"] - a["lo"] for a, b in zip(row, row[1:])]
        if periods and stripe["lo"] - previous["hi"] > 2 * max(periods):
            rows.append([stripe])
        else:
            row.append(stripe)
    return rows


def distinct(group, key):
    values = sorted({stripe[key] for stripe in group})
    return "/".join(str(value) for value in values) if values else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True,
                        help="the top's routed DEF, for the M6 track grid")
    parser.add_argument("--lef", default=DEFAULT_LEF,
                        help=f"the engine's abstract (default {DEFAULT_LEF})")
    parser.add_argument("--tech", default=DEFAULT_TECH,
                        help="technology LEF with the layer's WIDTH and SPACING")
    parser.add_argument("--layer", default="M6")
    args = parser.parse_args()

    wire, space = tech_rules(args.tech, args.layer)
    dbu, _, height, spans = abstract(args.lef, args.layer)
    def_dbu, tracks = grid(args.def_path, args.layer)
    if def_dbu != dbu:
        fail(f"the DEF has {def_dbu} units a micron and the abstract {dbu}")
    half = round(wire * dbu) / 2
    gap = round(space * dbu)

    def um(value):
        return f"{value / dbu:.3f}"

    # Tracks per stripe
    stripes = []
    for lo, hi, below, above in openings(spans, height):
        floor = lo + (gap if below else 0)
        ceiling = hi - (gap if above else 0)
        inside = [y for y in tracks if y - half >= lo and y + half <= hi]
        usable = [y for y in tracks if y - half >= floor and y + half <= ceiling]
        first = next((y for y in tracks if y >= lo), None)
        stripes.append({"lo": lo, "hi": hi, "inside": len(inside), "usable": len(usable),
                        "phase": None if first is None or first > hi else first - lo})
    if not stripes:
        fail(f"no opening in the {args.layer} obstruction of {args.lef}")
    rows = group_rows(stripes)

    # Stripe table
    pitch = um(tracks[1] - tracks[0]) if len(tracks) > 1 else "?"
    print(f"{args.layer}: wire {wire * 1000:.0f} nm, spacing {space * 1000:.0f} nm "
          f"(from {args.tech})")
    print(f"stripes: openings of the {args.layer} obstruction in {args.lef}; tracks: {len(tracks)} "
          f"TRACKS Y positions of {args.layer} in {args.def_path}, y = {um(tracks[0])} + "
          f"{pitch}n um")
    print()
    header = (f"{'row':<4} {'stripe':>6} {'lower um':>9} {'upper um':>9} {'width um':>9} "
              f"{'first track nm':>15} {'usable':>7} {'inside':>7}")
    print(header)
    print("-" * len(header))
    for number, row in enumerate(rows, 1):
        for index, stripe in enumerate(row):
            phase = "-" if stripe["phase"] is None else str(stripe["phase"])
            print(f"{number:<4} {index:>6} {um(stripe['lo']):>9} {um(stripe['hi']):>9} "
                  f"{um(stripe['hi'] - stripe['lo']):>9} {phase:>15} {stripe['usable']:>7} "
                  f"{stripe['inside']:>7}")
    print()
    print("usable: the wire keeps the spacing to the obstruction on both sides; "
          "inside: the wire lies in the opening")
    print("first track nm: the lowest track centre above the stripe's lower edge, from that edge")
    print("rows are numbered from the block's south edge")
    print()

    # Totals per row
    for number, row in enumerate(rows, 1):
        widest = max(stripe["hi"] - stripe["lo"] for stripe in row)
        whole = [stripe for stripe in row if stripe["hi"] - stripe["lo"] == widest]
        part = [stripe for stripe in row if stripe not in whole]
        row_usable = sum(stripe["usable"] for stripe in row)
        row_inside = sum(stripe["inside"] for stripe in row)
        print(f"row {number} (y {um(row[0]['lo'])} to {um(row[-1]['hi'])} um): "
              f"{len(row)} stripes, {len(whole)} whole and {len(part)} part; usable {row_usable} "
              f"(whole {distinct(whole, 'usable')} each, part {distinct(part, 'usable')} each), "
              f"inside {row_inside} "
              f"(whole {distinct(whole, 'inside')} each, part {distinct(part, 'inside')} each)")
    total_usable = sum(stripe["usable"] for stripe in stripes)
    total_inside = sum(stripe["inside"] for stripe in stripes)
    print(f"all rows: usable {total_usable}, inside {total_inside}")


if __name__ == "__main__":
    main()
