#!/usr/bin/env python3
"""Usable M6 tracks on the neighbouring engines' bus stripes, against the engine's abstract or against
the real M6 shapes of the top and its placed slices."""

import argparse
import sys

import check_engine as ce

DEFAULT_LEF = "views/rpm_engine.lef"


def fail(message):
    sys.exit(f"bus_tracks: {message}")


def um(value):
    return f"{value / 1000:.3f}"


def span(low, high):
    return f"{um(low)}-{um(high)}"


def layout(args, with_slice):
    """The top's layout, its slice rows and stripes, the layer's rules and, for a measurement, every real
    shape on the layer."""
    lefs = ce.platform_lefs(args.slice_lef)
    masters, widths, _pitches, vias = ce.read_lef(lefs)
    if "rpm_slice" not in masters:
        raise ce.Unreadable(f"{args.slice_lef}: no rpm_slice macro")
    bus = ce.read_flow(args.flow)["bus"]
    layer = bus["layer"]
    rules = ce.read_layer_rules([args.tech or lefs[0]], layer)
    top = ce.read_def(args.def_path, masters)
    boxes = {n: c["box"] for n, c in top["components"].items() if n in ce.SLICES and c["master"] == "rpm_slice"}
    if len(boxes) != len(ce.SLICES) or None in boxes.values():
        raise ce.Unreadable(f"{args.def_path}: not all of {' '.join(ce.SLICES)} are placed rpm_slice instances")
    group = int(bus["tracks"]) * float(bus["pitch"])
    rows = []
    for low, high in sorted({(b[1], b[3]) for b in boxes.values()}):
        name = next(ce.SLICES[n][1] for n, b in boxes.items() if (b[1], b[3]) == (low, high))
        stripes = [(ce.nm(a), ce.nm(b)) for a, b in ce.stripes_of_row(low, high, group, 3 * group)]
        rows.append({"name": name, "low": ce.nm(low), "high": ce.nm(high), "stripes": stripes})
    grid = sorted(ce.nm(y) for y in top["tracks"].get(layer, []))
    if len(grid) < 2:
        raise ce.Unreadable(f"{args.def_path}: no TRACKS Y of {layer}")
    result = {"layer": layer, "rules": rules, "top": top, "rows": rows, "grid": grid, "group": ce.nm(group)}
    if with_slice:
        slice_design = ce.read_def(args.slice_def, masters)
        result["shapes"] = ce.bus_shapes(top, slice_design, boxes, masters, widths, vias, layer,
                                         {"top": args.def_path, "slice": args.slice_def})
    return result


def describe_rules(rules):
    table = ", ".join(f"{row[-1][1]} nm beside a shape wider than {width} nm" for width, row in rules["table"][1:])
    return (f"{rules['layer']}: wire {rules['width']} nm, pitch {rules['pitch']} nm, spacing "
            f"{ce.layer_spacing(rules, rules['width'])} nm{', ' + table if table else ''}, USEMINSPACING OBS "
            f"{'ON' if rules['min_spacing_obs'] else 'OFF'} ({rules['source']})")


def grid_phase(grid, pitch):
    return f"y = {um(grid[0] % pitch)} + {um(pitch)}n um in the block's frame"


# Totals per row, each beside a third of the row's tracks
def row_totals(data, counts):
    half = data["rules"]["width"] // 2
    for row in data["rows"]:
        whole = [s for s in row["stripes"] if s[1] - s[0] == data["group"]]
        part = [s for s in row["stripes"] if s not in whole]
        total = sum(counts[s][0] for s in row["stripes"])
        tracks = sum(1 for y in data["grid"] if y - half >= row["low"] and y + half <= row["high"])
        spread = sorted({counts[s][0] for s in whole})
        each = str(spread[0]) if len(spread) == 1 else f"{spread[0]} to {spread[-1]}"
        least = min(counts[s][1] for s in whole)
        print(f"{row['name']} row (y {um(row['low'])} to {um(row['high'])} um): {len(whole)} whole stripes "
              f"{each} usable tracks each ({least} or more at any grid phase), part stripes "
              f"{' and '.join(str(counts[s][0]) for s in part)}; {total} in the row, beside a third of its "
              f"{tracks} {data['layer']} tracks, {tracks / 3:.1f}")


def count(args):
    data = layout(args, with_slice=False)
    rules, grid = data["rules"], data["grid"]
    abstract = ce.read_abstract(args.lef, args.name)
    bands = ce.obstruction_bands(abstract, data["layer"], data["top"]["die"], rules,
                                 True if args.use_min_spacing_obs else None)
    if not bands:
        fail(f"no {data['layer']} obstruction in {args.lef}")
    openings = ce.bus_openings(bands, data["top"]["die"])
    half = rules["width"] // 2

    print(describe_rules(rules))
    if args.use_min_spacing_obs:
        print("obstructions counted as minimum-width wires (USEMINSPACING OBS ON), in place of the library's rule")
    stated = sorted({" ".join(str(v) for v in rule) if rule else "no rule stated"
                     for rule in abstract["obs_rules"].get(data["layer"], [])})
    print(f"abstract: {args.lef}, {len(abstract['obs'][data['layer']])} {data['layer']} obstruction rectangles "
          f"({', '.join(stated)}); grid: {len(grid)} tracks of {args.def_path}, {grid_phase(grid, rules['pitch'])}")
    print()
    header = (f"{'row':<6} {'no.':>3} {'kind':<6} {'stripe um':>19} {'opening um':>19} {'spacing nm':>10} "
              f"{'wire edges um':>19} {'usable':>6} {'any phase':>9} {'in stripe':>9}")
    print(header)
    print("-" * len(header))
    counts = {}
    for row in data["rows"]:
        for number, (low, high) in enumerate(row["stripes"]):
            holding = [o for o in openings if o["low"] <= low and high <= o["high"]]
            if len(holding) != 1:
                fail(f"the stripe at y {um(low)} is not inside one opening of {args.lef}")
            opening = holding[0]
            fits, least, most = ce.track_count(grid, opening["floor"], opening["ceiling"], half, rules["pitch"])
            inner = ce.track_count(grid, low, high, half, rules["pitch"])[0]
            counts[(low, high)] = (fits, least)
            kind = "whole" if high - low == data["group"] else "part"
            spacing = f"{opening['floor'] - opening['low']}/{opening['high'] - opening['ceiling']}"
            print(f"{row['name']:<6} {number:>3} {kind:<6} {span(low, high):>19} "
                  f"{span(opening['low'], opening['high']):>19} {spacing:>10} "
                  f"{span(opening['floor'], opening['ceiling']):>19} {fits:>6} {f'{least}-{most}':>9} {inner:>9}")
    print()
    print("spacing: what a wire of the layer's width keeps from the obstruction below and above the opening, or 0 at a "
          "die edge with no obstruction beyond; usable: tracks of the grid whose wire lies within the wire edges; "
          "any phase: fewest and most tracks of that pitch at any offset of the grid; in stripe: tracks whose wire "
          "lies inside the stripe")
    print()
    row_totals(data, counts)


def measure(args):
    data = layout(args, with_slice=True)
    rules, grid, shapes = data["rules"], data["grid"], data["shapes"]
    half = rules["width"] // 2
    stripes = [s for row in data["rows"] for s in row["stripes"]]
    limits = ce.stripe_limits(stripes, shapes, rules, data["top"]["die"])

    print(describe_rules(rules))
    print(f"shapes: {sum(1 for s in shapes if s[0] == 'top')} {data['layer']} shapes of the top "
          f"({args.def_path}), {sum(1 for s in shapes if s[0] == 'slice')} of the four slices as placed "
          f"({args.slice_def}); grid: {grid_phase(grid, rules['pitch'])}")
    print()

    def shape(index, side):
        if index is None:
            return f"{'die edge':<34} {'':>8} {'':>4}"
        _level, owner, box = shapes[index]
        edge = box[3] if side == "below" else box[1]
        width = limits[0]["widths"].get(index, min(box[2] - box[0], box[3] - box[1]))
        return f"{owner[:34]:<34} {um(edge):>8} {width:>4}"

    header = (f"{'row':<6} {'no.':>3} {'kind':<6} {'stripe um':>19} {'side':<5} {'nearest slice shape':<34} "
              f"{'edge um':>8} {'nm':>4} {'nearest top shape':<34} {'edge um':>8} {'nm':>4} {'wire edge':>9} "
              f"{'usable':>6} {'any phase':>9}")
    print(header)
    print("-" * len(header))
    counts = {}
    close = []
    at = 0
    for row in data["rows"]:
        for number, (low, high) in enumerate(row["stripes"]):
            limit = limits[at]
            at += 1
            fits, least, most = ce.track_count(grid, limit["floor"], limit["ceiling"], half, rules["pitch"])
            counts[(low, high)] = (fits, least)
            kind = "whole" if high - low == data["group"] else "part"
            for side, edge, label in (("below", limit["floor"], f"{row['name']:<6} {number:>3} {kind:<6} "
                                                                 f"{span(low, high):>19}"),
                                      ("above", limit["ceiling"], " " * 36)):
                tail = f"{fits:>6} {f'{least}-{most}':>9}" if side == "below" else ""
                print(f"{label} {side:<5} {shape(limit[side]['slice'], side)} {shape(limit[side]['top'], side)} "
                      f"{um(edge):>9} {tail}")
            for index in limit["inside"]:
                close.append(f"{shapes[index][1]} at y {um(shapes[index][2][1])} to {um(shapes[index][2][3])} "
                             f"lies on the stripe at y {um(low)}")
            for key, side in (("floor_shape", "below"), ("ceiling_shape", "above")):
                index = limit[key]
                if index is not None and (limit["floor"] > low if side == "below" else limit["ceiling"] < high):
                    close.append(f"{shapes[index][1]} at y {um(shapes[index][2][1])} to {um(shapes[index][2][3])} "
                                 f"stands within its spacing of the stripe at y {um(low)}")
    print()
    print("nm: the shape's width for the spacing table; wire edge: the lowest or highest edge of a bus wire that "
          "keeps the spacing to every shape (at a die edge, the edge itself); usable: tracks of the grid between "
          "the wire edges; any phase: fewest and most tracks of that pitch at any offset of the grid")
    print()
    row_totals(data, counts)
    print()
    if close:
        for text in close:
            print(f"within spacing: {text}")
        return 1
    print("within spacing: no real shape stands on a stripe or within its spacing of one")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", default=DEFAULT_LEF, help=f"the engine's abstract (default {DEFAULT_LEF})")
    parser.add_argument("--measure", action="store_true",
                        help="measure against the real shapes of the top and the placed slices, not the abstract")
    parser.add_argument("--slice-def", help="the slice's routed DEF, for --measure")
    parser.add_argument("--slice-lef", default="build/rpm_slice/views/rpm_slice.lef")
    parser.add_argument("--tech", help="technology LEF with the layer's rules (default the platform's)")
    parser.add_argument("--flow", default="flow/rpm_engine", help="the top's flow scripts, for the bus settings")
    parser.add_argument("--name", default="rpm_engine")
    parser.add_argument("--use-min-spacing-obs", action="store_true",
                        help="count obstructions without a stated rule as minimum-width wires")
    args = parser.parse_args()
    if args.measure and not args.slice_def:
        parser.error("--measure needs --slice-def")
    try:
        return measure(args) if args.measure else count(args)
    except ce.Unreadable as error:
        fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
