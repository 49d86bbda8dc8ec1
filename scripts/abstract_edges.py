#!/usr/bin/env python3
"""The abstract's obstructions at the block's outline, against the layout's own shapes.

The abstract writer covers every layer with one obstruction over the bounding box of the whole
layout, which reaches 23 nm beyond the north and south edges, where the supply rails and their via
stacks straddle the outline. That also covers the outer end of every pin on those edges, so a chip
router reaches none of them.

check LEF GDS: on each routing layer, the obstructions beyond the outline must cover every shape
of the layout there (nothing real is hidden), and must cover nothing else (no pin's way out is
closed). Fails on either, and on a missing or unread input.

write LEF GDS OUT: a copy of the abstract whose obstructions on the routing layers stop at the
outline, with the layout's own shapes beyond it added as obstructions of their own. An obstruction
that reaches the north or south edge stops 1 nm inside it. Touching, the router merges it with the
shapes beyond the edge, and the maximal rectangles of the merged shape run beside the pins of that
edge and give false spacing faults.

drop LEF OUT LAYER: a copy of an abstract without its obstructions beyond the outline on one layer,
for the check's failing case.
"""

import argparse
import os
import re
import sys

import klayout.db as kdb

# Routing layers and their GDS numbers (the platform's layer map)
# An obstruction's clearance inside the north and south edges, in um
EDGE_GAP = 0.001

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def fail(message):
    sys.exit(f"abstract_edges: FAIL {message}")


def read_lef(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    start = text.find("\n  OBS\n")
    if not size or start < 0:
        fail(f"{path}: no SIZE or no OBS")
    end = text.find("\n  END", start + 1)
    return text, float(size.group(1)), float(size.group(2)), start, end


def obstructions(text, start, end):
    """(layer, line, rect) of every RECT of the OBS section"""
    result = []
    layer = None
    for line in text[start:end].split("\n"):
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found:
            result.append((layer, line, [float(v) for v in found.groups()]))
        elif line.strip() and line.strip() != "OBS":
            fail(f"unread line in OBS: {line.strip()}")
    return result


def layout_beyond(gds, width, height):
    """Each routing layer's shapes beyond the outline, merged, in the layout's database units"""
    if not os.path.isfile(gds):
        fail(f"{gds}: missing")
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    outline = kdb.Region(kdb.Box(0, 0, round(width / dbu), round(height / dbu)))
    frame = kdb.Region(kdb.Box(-round(10 / dbu), -round(10 / dbu), round((width + 10) / dbu), round((height + 10) / dbu)))
    outside = frame - outline
    beyond = {}
    for name, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        shapes = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
        if shapes.bbox().empty() and name in ("M1", "M2", "M3", "M4"):
            fail(f"{gds}: no shapes on {name}")
        beyond[name] = (shapes & outside).merged()
    return beyond, outside, dbu


def region_of(rects, dbu):
    region = kdb.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    return region.merged()


def describe(region, dbu):
    box = region.bbox()
    return f"{region.count()} shapes, such as ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def check(args):
    text, width, height, start, end = read_lef(args.lef)
    beyond, outside, dbu = layout_beyond(args.gds, width, height)
    rects = {}
    for layer, _line, rect in obstructions(text, start, end):
        rects.setdefault(layer, []).append(rect)
    failures = 0
    for name in LAYERS:
        covered = region_of(rects.get(name, []), dbu) & outside
        hidden = beyond[name] - covered
        closed = covered - beyond[name]
        state = "ok"
        if not hidden.is_empty():
            print(f"abstract_edges: FAIL {name}: layout shapes beyond the outline not obstructed: {describe(hidden, dbu)}")
            state = "FAIL"
        if not closed.is_empty():
            print(f"abstract_edges: FAIL {name}: obstruction beyond the outline over no layout shape: {describe(closed, dbu)}")
            state = "FAIL"
        failures += state == "FAIL"
        print(f"layer {name} layout_beyond {beyond[name].count()} obstructed_beyond {covered.count()} {state}")
    print("result " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def write(args):
    text, width, height, start, end = read_lef(args.lef)
    beyond, _outside, dbu = layout_beyond(args.gds, width, height)
    lines = []
    layer = None
    for line in text[start:end].split("\n"):
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            if layer in LAYERS:
                lines.extend(added(layer, beyond, dbu))
            layer = found.group(1)
            lines.append(line)
            continue
        found = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found and layer in LAYERS:
            x0, y0, x1, y1 = [float(v) for v in found.groups()[1:]]
            x0, y0, x1, y1 = max(x0, 0.0), max(y0, EDGE_GAP), min(x1, width), min(y1, height - EDGE_GAP)
            if x1 > x0 and y1 > y0:
                lines.append(f"{found.group(1)}RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
            continue
        lines.append(line)
    if layer in LAYERS:
        lines.extend(added(layer, beyond, dbu))
    body = text[:start] + "\n".join(lines) + text[end:]
    body = re.sub(r"^#[^\n]*generated-by[^\n]*\n", "", body)
    note = (f"# Generated by scripts/abstract_edges.py (make views-1.6) from {args.lef} and {args.gds}: obstructions stop "
            "at the outline, and the layout's shapes beyond it are obstructions of their own\n")
    with open(args.out, "w") as handle:
        handle.write(note + body)


def added(layer, beyond, dbu):
    rects = []
    for polygon in beyond[layer].each():
        for box in kdb.Region(polygon).decompose_trapezoids_to_region().each():
            b = box.bbox()
            rects.append((b.left * dbu, b.bottom * dbu, b.right * dbu, b.top * dbu))
    return [f"     RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in sorted(rects)]


def drop(args):
    text, width, height, start, end = read_lef(args.lef)
    lines = []
    layer = None
    dropped = 0
    for line in text[start:end].split("\n"):
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found and layer == args.layer:
            x0, y0, x1, y1 = [float(v) for v in found.groups()]
            if y1 <= 0 or y0 >= height:
                dropped += 1
                continue
        lines.append(line)
    if not dropped:
        fail(f"{args.lef}: no obstruction beyond the outline on {args.layer}")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + "\n".join(lines) + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "write"):
        command = commands.add_parser(name)
        command.add_argument("lef")
        command.add_argument("gds")
        if name == "write":
            command.add_argument("out")
    dropping = commands.add_parser("drop")
    dropping.add_argument("lef")
    dropping.add_argument("out")
    dropping.add_argument("layer")
    args = parser.parse_args()
    if args.command == "check":
        sys.exit(check(args))
    if args.command == "write":
        write(args)
    else:
        drop(args)


if __name__ == "__main__":
    main()
