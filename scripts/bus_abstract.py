#!/usr/bin/env python3
"""Open the M6 obstruction of the engine's abstract on every bus stripe out to the nearest real M6 shape."""

import argparse
import os
import re
import sys

import bus_tracks
import check_engine as ce

NOTE = "# M6 obstruction opened on the bus stripes by scripts/bus_abstract.py"


def fail(message):
    sys.exit(f"bus_abstract: {message}")


# Openings from the real shapes
def openings(data, die):
    rules, shapes = data["rules"], data["shapes"]
    stripes = [s for row in data["rows"] for s in row["stripes"]]
    limits = ce.stripe_limits(stripes, shapes, rules, die)

    # A wire keeps the obstruction's own spacing from its edge, so the edge stands back from a shape
    # by whatever more the shape's width needs.
    spacing = ce.layer_spacing(rules, rules["width"])
    result = []
    for limit in limits:
        low, high = limit["low"], limit["high"]
        if limit["inside"]:
            raise ce.Unreadable(f"{shapes[limit['inside'][0]][1]} lies on the stripe at y {bus_tracks.um(low)}")
        for key, within in (("floor_shape", limit["floor"] > low), ("ceiling_shape", limit["ceiling"] < high)):
            if within:
                owner, box = shapes[limit[key]][1:]
                raise ce.Unreadable(f"{owner} at y {bus_tracks.um(box[1])} to {bus_tracks.um(box[3])} stands within its "
                                    f"spacing of the stripe at y {bus_tracks.um(low)}; a routed ECO of its net must move it")
        bottom = limit["floor"] - spacing if limit["floor_shape"] is not None else limit["floor"]
        top = limit["ceiling"] + spacing if limit["ceiling_shape"] is not None else limit["ceiling"]
        if result and bottom <= result[-1][1]:
            raise ce.Unreadable(f"no real shape between the stripes at y {bus_tracks.um(result[-1][0])} and "
                                f"{bus_tracks.um(low)}, so their openings would meet")
        result.append((bottom, top))
    return result


# The abstract's M6 statements, rewritten
def rewrite(text, name, layer, opened, die, width, note):
    macro = re.search(rf"^MACRO {re.escape(name)}\b.*?^END {re.escape(name)}\b", text, re.S | re.M)
    if not macro:
        raise ce.Unreadable(f"no MACRO {name}")
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*\n", macro.group(0), re.S | re.M)
    if not obs:
        raise ce.Unreadable(f"no OBS in {name}")
    start = macro.start() + obs.start(1)
    lines = obs.group(1).splitlines(keepends=True)

    # The layer's statements, one block of them, and their rectangles, which must span one x extent
    first = last = current = None
    runs = 0
    extent = set()
    spans = []
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) >= 2:
            runs += words[1] == layer and current != layer
            current = words[1]
            first = number if current == layer and first is None else first
        elif current == layer and words[:1] == ["RECT"] and len(words) == 5:
            try:
                spans.append((ce.nm(float(words[2])), ce.nm(float(words[4]))))
            except ValueError:
                raise ce.Unreadable(f"unparsed {layer} obstruction line: {line.strip()}")
            extent.add((words[1], words[3]))
        elif current == layer and words:
            raise ce.Unreadable(f"unparsed {layer} obstruction line: {line.strip()}")
        last = number if current == layer else last
    if runs != 1 or not spans:
        raise ce.Unreadable(f"{runs} blocks of {layer} obstruction statements with {len(spans)} rectangles, "
                            f"not one block")
    if len(extent) != 1:
        raise ce.Unreadable(f"the {layer} obstruction has rectangles of {len(extent)} x extents, not one")
    left, right = extent.pop()

    # Bands between the openings, split where the die ends: the writer's margin outside it keeps its form.
    bottom, top = min(s[0] for s in spans), max(s[1] for s in spans)
    bands = []
    low = bottom
    for opening_low, opening_high in opened:
        if opening_low > low:
            bands.append((low, opening_low))
        low = max(low, opening_high)
    if top > low:
        bands.append((low, top))
    die_low, die_high = ce.nm(die[1]), ce.nm(die[3])
    margin, inner = [], []
    for low, high in bands:
        margin += [(low, min(high, die_low))] if low < die_low else []
        margin += [(max(low, die_high), high)] if high > die_high else []
        inner += [(max(low, die_low), min(high, die_high))] if high > die_low and low < die_high else []

    def rects(bands):
        return "".join(f"     RECT {left} {low / 1000:.3f} {right} {high / 1000:.3f} ;\n" for low, high in sorted(bands))

    block = f"    LAYER {layer} ;\n{rects(margin)}" if margin else ""
    block += f"    LAYER {layer} DESIGNRULEWIDTH {width / 1000:.3f} ;\n{rects(inner)}"
    offset = sum(len(line) for line in lines[:first])
    end = sum(len(line) for line in lines[:last + 1])
    text = text[:start + offset] + block + text[start + end:]

    # Note after the release header, in place of an earlier one
    head = text.split("\n", 1)
    if head[0].startswith(NOTE):
        return f"{note}\n{head[1]}"
    if head[0].startswith("#"):
        rest = head[1].split("\n", 1)
        if rest[0].startswith(NOTE):
            return f"{head[0]}\n{note}\n{rest[1]}"
        return f"{head[0]}\n{note}\n{head[1]}"
    return f"{note}\n{text}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="the engine's abstract as written by the views stage")
    parser.add_argument("--out", required=True, help="the abstract with its M6 obstruction opened (may be the input)")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--slice-def", required=True, help="the slice's routed DEF")
    parser.add_argument("--slice-lef", required=True, help="the slice's abstract, for its size")
    parser.add_argument("--tech", help="technology LEF with the layer's rules (default the platform's)")
    parser.add_argument("--flow", default="flow/rpm_engine", help="the top's flow scripts, for the bus settings")
    parser.add_argument("--name", default="rpm_engine")
    args = parser.parse_args()

    try:
        data = bus_tracks.layout(args, with_slice=True)
        die = data["top"]["die"]
        opened = openings(data, die)
        text = ce.read_text(args.abstract)
        note = f"{NOTE} from {args.def_path} and {args.slice_def}"
        result = rewrite(text, args.name, data["layer"], opened, die, data["rules"]["width"], note)
    except ce.Unreadable as error:
        fail(f"{args.abstract}: {error}")

    # The result must read back as an abstract before it takes the output's place.
    partial = f"{args.out}.partial"
    with open(partial, "w") as handle:
        handle.write(result)
    try:
        ce.read_abstract(partial, args.name)
    except ce.Unreadable as error:
        os.remove(partial)
        fail(f"{args.abstract}: the result does not read back: {error}")
    os.replace(partial, args.out)
    print(f"bus_abstract: {args.out}: {data['layer']} opened on {len(opened)} stripes from "
          f"{bus_tracks.um(opened[0][0])} to {bus_tracks.um(opened[-1][1])} um, DESIGNRULEWIDTH "
          f"{data['rules']['width'] / 1000:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
