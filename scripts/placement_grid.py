#!/usr/bin/env python3
"""The engine's placement grid in the chip's track frame, from its abstract and the platform's track table.

grid LEF TRACKS: reads every signal pin of the abstract, finds each pin layer's track phase in the
block's frame, and derives the grid of block origins on which every pin lies on a chip track. It
prints the grid, the offsets of the bump rule's steps from it and the largest bump offset that the
grid leaves, and fails if a pin layer has pins in more than one phase or the layers have no common
origin.

move-pin LEF OUT PIN NM: a copy of an abstract with one pin moved NM nanometres along its edge, for
the check's failing case.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

# Bump array and pads (integration notes, section Placement on the bump array), in nm
BUMP_PITCH = 50000
BUMP_FIRST = 25000
PAD = 16000
# Steps between neighbouring engines by the bump rule, and the routing fixture's first engine
STEPS = {"x": [400000, 350000, 19200], "y": [0, 50000, 19200]}


def fail(message):
    sys.exit(f"placement_grid: FAIL {message}")


def nm(value):
    return int(round(float(value) * 1000))


def read_tracks(path):
    """Track offset and pitch of each layer across its preferred direction: x for upright layers"""
    tracks = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)", line)
            if found:
                name = found.group(1)
                tracks.setdefault(name, {"x": (nm(found.group(2)), nm(found.group(3))),
                                         "y": (nm(found.group(4)), nm(found.group(5)))})
    if not tracks:
        fail(f"{path}: no make_tracks lines")
    return tracks


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = nm(size.group(1)), nm(size.group(2))
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        if re.search(r"^\s*USE (POWER|GROUND) ;", body, re.M):
            continue
        layer = None
        for line in body.split("\n"):
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found and layer:
                x0, y0, x1, y1 = [nm(v) for v in found.groups()]
                edge = ("west" if x0 == 0 else "east" if x1 == width else "south" if y0 == 0 else
                        "north" if y1 == height else None)
                if edge is None:
                    fail(f"{path}: pin {name} is on no edge")
                # a pin at the west or east edge is reached along x, so its track is in y
                axis = "y" if edge in ("west", "east") else "x"
                centre = (y0 + y1) // 2 if axis == "y" else (x0 + x1) // 2
                pins.append({"name": name, "layer": layer, "edge": edge, "axis": axis, "centre": centre})
    if not pins:
        fail(f"{path}: no signal pins")
    return width, height, pins


def common_origin(residues):
    """Smallest origin o >= 0 and step with o = r (mod p) for every (r, p), or None"""
    origin, step = 0, 1
    for residue, pitch in residues:
        gcd = math.gcd(step, pitch)
        if (residue - origin) % gcd:
            return None
        while origin % pitch != residue % pitch:
            origin += step
        step = step * pitch // gcd
    return origin % step, step


def grid(args):
    tracks = read_tracks(args.tracks)
    width, height, pins = read_pins(args.lef)
    counts = defaultdict(int)
    phases = defaultdict(set)
    for pin in pins:
        counts[(pin["edge"], pin["layer"])] += 1
        if pin["layer"] not in tracks:
            fail(f"pin {pin['name']} on {pin['layer']}, which has no tracks")
        offset, pitch = tracks[pin["layer"]][pin["axis"]]
        phases[(pin["axis"], pin["layer"])].add(pin["centre"] % pitch)
    print(f"abstract {args.lef} size_um {width / 1000} {height / 1000} signal_pins {len(pins)}")
    for (edge, layer), count in sorted(counts.items()):
        print(f"pins {edge} {layer} {count}")

    failures = []
    result = {}
    for axis in ("x", "y"):
        residues = []
        for (pin_axis, layer), found in sorted(phases.items()):
            if pin_axis != axis:
                continue
            offset, pitch = tracks[layer][axis]
            if len(found) != 1:
                failures.append(f"{layer} pins in {len(found)} phases across {axis}: {sorted(found)[:4]} nm")
                continue
            phase = next(iter(found))
            print(f"layer {layer} across {axis} pitch_nm {pitch} chip_offset_nm {offset} block_phase_nm {phase}")
            residues.append(((offset - phase) % pitch, pitch))
        origin = common_origin(residues)
        if origin is None:
            failures.append(f"no block origin in {axis} puts every pin layer on the chip's tracks")
            continue
        result[axis] = origin
        print(f"grid {axis} origin_nm {origin[0]} step_nm {origin[1]}")

        # The bump rule's steps and the fixture's first engine, against each layer and the grid
        for step in STEPS[axis]:
            off = []
            for (pin_axis, layer), found in sorted(phases.items()):
                if pin_axis == axis:
                    pitch = tracks[layer][axis][1]
                    error = (step - origin[0]) % pitch
                    off.append(f"{layer} {error} ({min(error, pitch - error)})")
            error = (step - origin[0]) % origin[1]
            print(f"step {axis} {step / 1000:g} um: past the last track, nm (to the nearest) " + " ".join(off) +
                  f", grid {error} ({min(error, origin[1] - error)})")

    if failures:
        for failure in failures:
            print(f"placement_grid: FAIL {failure}")
        return 1

    # Nearest grid point: the bumps move by up to half a step each way in the block's frame
    half_x, half_y = result["x"][1] / 2, result["y"][1] / 2
    rows = [BUMP_FIRST + BUMP_PITCH * j for j in range(10) if BUMP_FIRST + BUMP_PITCH * j + PAD // 2 <= height]
    margin = height - (rows[-1] + PAD // 2)
    print(f"bump_offset_max_nm x {half_x:g} y {half_y:g}")
    print(f"north_pads top_um {(rows[-1] + PAD // 2) / 1000} margin_um {margin / 1000} "
          f"margin_at_offset_um {(margin - half_y) / 1000}")
    if margin - half_y < 0:
        print("placement_grid: FAIL the north row's pads leave the block at the largest offset")
        return 1
    print("result PASS")
    return 0


def move_pin(args):
    with open(args.lef) as handle:
        text = handle.read()
    match = re.search(rf"^  PIN {re.escape(args.pin)}\n(.*?)^  END {re.escape(args.pin)}\n", text, re.S | re.M)
    if not match:
        fail(f"{args.lef}: no pin {args.pin}")
    found = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(1))
    x0, y0, x1, y1 = [nm(v) for v in found.groups()]
    if y0 == 0 or y1 == nm(re.search(r"SIZE [\d.]+ BY ([\d.]+) ;", text).group(1)):
        x0, x1 = x0 + args.nm, x1 + args.nm
    else:
        y0, y1 = y0 + args.nm, y1 + args.nm
    body = match.group(1).replace(found.group(0), f"RECT {x0 / 1000:.3f} {y0 / 1000:.3f} {x1 / 1000:.3f} {y1 / 1000:.3f} ;", 1)
    with open(args.out, "w") as handle:
        handle.write(text[:match.start(1)] + body + text[match.end(1):])


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("grid")
    run.add_argument("lef")
    run.add_argument("tracks")
    moving = commands.add_parser("move-pin")
    moving.add_argument("lef")
    moving.add_argument("out")
    moving.add_argument("pin")
    moving.add_argument("nm", type=int)
    args = parser.parse_args()
    if args.command == "grid":
        sys.exit(grid(args))
    move_pin(args)


if __name__ == "__main__":
    main()
