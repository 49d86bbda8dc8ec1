#!/usr/bin/env python3
"""Hold the top's layout, its abstract and its flow settings to the engine's floorplan targets."""

import argparse
import bisect
import fnmatch
import gzip
import os
import re
import sys

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
SLICES = {"u_slice0": ("west", "north", "R0"), "u_slice1": ("east", "north", "R0"),
          "u_slice2": ("west", "south", "MX"), "u_slice3": ("east", "south", "MX")}
SIDES = {
    "west": ["fwd_in_*", "rev_out_*"],
    "east": ["rev_in_*", "fwd_out_*"],
    "north": ["ahb_*", "core_clk", "fab_clk", "core_rst_n", "fab_rst_n"],
    "south": ["scan_*", "test_mode"],
}
FLOW_SIDES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}
CHAIN_MAP = "fakeram_256x64"
NOT_COUNTED = ("FILLER", "DECAP", "TAPCELL")
EDGE = 0.5


class Unreadable(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def via_layers(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        raise Unreadable(f"via {name}: cannot tell its layers")
    return int(match.group(1)), int(match.group(2))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, outer, slack=1e-6):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and
            box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


# Flow settings
def read_flow(folder):
    texts = {}
    for name in ("floorplan.tcl", "setup.tcl", "gplace.tcl"):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise Unreadable(f"{path}: no such file")
        texts[name] = read_text(path)
    flow = {}

    channel = re.search(r"^\s*set\s+channel\s+([\d.]+)", texts["floorplan.tcl"], re.M)
    spine = re.search(r"^\s*set\s+spine\s+\[snap\s+([\d.]+)", texts["floorplan.tcl"], re.M)
    places = re.search(r"set\s+slice_places\s+\{(.*?)\n\}", texts["floorplan.tcl"], re.S)
    layers = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", texts["setup.tcl"])
    if not channel or not spine or not places or not layers:
        raise Unreadable(f"{folder}: no channel, spine, slice_places or signal layers in the flow")
    flow["channel"] = float(channel.group(1))
    flow["spine"] = float(spine.group(1))
    flow["places"] = {f"u_slice{index}": (column, row, orient) for index, column, row, orient in
                      re.findall(r"(\d)\s+\{(\w+)\s+(\w+)\s+(\w+)\}", places.group(1))}
    flow["top_signal_layer"] = int(layers.group(2))
    flow["bus"] = {}
    for key, pattern in (("layer", r"^\s*set\s+bus_layer\s+(\S+)"), ("tracks", r"^\s*set\s+bus_group_tracks\s+(\d+)"),
                         ("pitch", r"^\s*set\s+bus_track_pitch\s+([\d.]+)")):
        found = re.search(pattern, texts["setup.tcl"], re.M)
        if not found:
            raise Unreadable(f"{folder}/setup.tcl: no bus stripe setting {key}")
        flow["bus"][key] = found.group(1)
    flow["m6_blocked"] = bool(re.search(r"foreach inst \$slices.*?dbObstruction_create \$block \$m6",
                                        texts["floorplan.tcl"], re.S))

    flow["sides"] = {}
    for side, patterns in re.findall(r"set_io_pin_constraint\s+-region\s+(\w+):\S+\s*\\?\s*-pin_names\s+"
                                     r"\[ports\s+\{([^}]*)\}\]", texts["gplace.tcl"]):
        flow["sides"][FLOW_SIDES.get(side, side)] = patterns.split()
    if not flow["sides"]:
        raise Unreadable(f"{folder}/gplace.tcl: no pin constraints")
    return flow


# LEF: classes, sizes, the slice's supply straps, and each layer's width and pitch
def read_lef(paths):
    masters = {}
    widths = {}
    pitches = {}
    vias = {}
    for path in paths:
        name = pin = layer = via = None
        use = ""
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and name is None and len(words) >= 2:
                via, layer = words[1], None
                vias[via] = {}
            elif via is not None:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    vias[via].setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = layer = None
            elif words[0] == "LAYER" and name is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and name is None and layer:
                widths.setdefault(layer, float(words[1]))
            elif words[0] == "PITCH" and name is None and layer:
                pitches.setdefault(layer, float(words[1]))
            elif words[0] == "END" and name is None and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None, "straps": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use = words[1], ""
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and use in ("POWER", "GROUND") and layer == "M6":
                masters[name]["straps"].append((pin,) + tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters, widths, pitches, vias


# The engine's abstract: size, pin shapes and obstructions by layer
def read_abstract(path, name):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(name)}\b(.*?)^END {re.escape(name)}\b", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path}: no MACRO {name}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if not size or not obs:
        raise Unreadable(f"{path}: no SIZE or OBS in {name}")
    abstract = {"size": (float(size.group(1)), float(size.group(2))), "obs": {}, "obs_rules": {}, "pins": []}

    # Obstructions, each with the DESIGNRULEWIDTH or SPACING of its LAYER statement
    layer = rule = None
    for statement in re.sub(r"#[^\n]*", "", obs.group(1)).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER" and (len(words) == 2 or len(words) == 4 and words[2] in ("DESIGNRULEWIDTH", "SPACING")
                                    and re.fullmatch(r"[\d.]+", words[3])):
            layer = words[1]
            rule = (words[2], float(words[3])) if len(words) == 4 else None
        elif words[0] == "RECT" and layer and len(words) == 5:
            abstract["obs"].setdefault(layer, []).append(tuple(float(v) for v in words[1:]))
            abstract["obs_rules"].setdefault(layer, []).append(rule)
        else:
            raise Unreadable(f"{path}: unparsed obstruction statement {' '.join(words)[:80]}")
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", pin_body):
            for rect in re.findall(r"RECT\s+([^;]*);", rects):
                abstract["pins"].append((pin, layer, tuple(float(v) for v in rect.split())))
    return abstract


# DEF
def section(text, name, path, required=True):
    match = re.search(rf"^{name}\b[^;]*;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise Unreadable(f"{path}: no {name} section")
        return ""
    return match.group(1)


def read_def(path, masters, routes=True):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()), "components": {}}

    for item in section(text, "COMPONENTS", path).split(";"):
        if not item.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed component: {item.strip()[:80]}")
        name, master, rest = match.groups()
        if master not in masters:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF defines")
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        box = orient = None
        if place:
            x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
            orient = ORIENT.get(place.group(4), place.group(4))
            width, height = masters[master]["size"] or (0.0, 0.0)
            if orient in ("R90", "R270", "MX90", "MY90"):
                width, height = height, width
            box = (x, y, x + width, y + height)
        design["components"][name] = {"master": master, "box": box, "orient": orient,
                                      "def_orient": place.group(4) if place else None}
    if not routes:
        return design

    design["pins"] = {}
    design["pin_shapes"] = []
    for item in section(text, "PINS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not match:
            if item.strip():
                raise Unreadable(f"{path}: unparsed pin: {item.strip()[:80]}")
            continue
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        design["pins"][match.group(1).replace("\\", "")] = {
            "special": "+ SPECIAL" in item or re.search(r"USE (POWER|GROUND)", item) is not None,
            "layers": re.findall(r"LAYER\s+(\w+)", item),
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None}
        design["pin_shapes"] += pin_shapes(match.group(1).replace("\\", ""), item, scale, path)

    design["blockages"] = [(layer,) + tuple(int(v) / scale for v in box) for layer, *box in re.findall(
        r"-\s+LAYER\s+(\w+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
        section(text, "BLOCKAGES", path, required=False))]

    design["tracks"] = {}
    for start, count, step, layer in re.findall(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text, re.M):
        design["tracks"].setdefault(layer, []).extend((int(start) + i * int(step)) / scale for i in range(int(count)))
    design["via_defs"] = read_vias(section(text, "VIAS", path, required=False), scale, path)

    # Wires: (net, layer, box of the centre line, width or None) and vias: (net, via, x, y)
    design["wires"], design["vias"] = read_routes(section(text, "NETS", path), scale, path)
    design["special_wires"], design["special_vias"] = read_routes(section(text, "SPECIALNETS", path), scale, path)
    design["special_use"] = dict(re.findall(r"^\s*-\s+(\S+)[^;]*?\+\s+USE\s+(\w+)",
                                            section(text, "SPECIALNETS", path), re.M | re.S))
    return design


# Rectangles of a shape turned by a DEF orientation about its origin
def turn(box, orient):
    x1, y1, x2, y2 = box
    corners = {"N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)], "W": [(-y1, x1), (-y2, x2)],
               "E": [(y1, -x1), (y2, -x2)], "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
               "FW": [(y1, x1), (y2, x2)], "FE": [(-y1, -x1), (-y2, -x2)]}.get(orient)
    if corners is None:
        raise Unreadable(f"orientation {orient}: not a DEF orientation")
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


# Pin shapes: (pin, layer, box) for every port
def pin_shapes(name, item, scale, path):
    shapes = []
    ports = item.split("+ PORT")[1:] if "+ PORT" in item else [item]
    for port in ports:
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        layers = re.findall(r"LAYER\s+(\w+)(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if layers and not place:
            raise Unreadable(f"{path}: pin {name} has a shape but no placement")
        for layer, *box in layers:
            x0, y0 = int(place.group(2)) / scale, int(place.group(3)) / scale
            box = turn(tuple(int(v) / scale for v in box), place.group(4))
            shapes.append((name, layer, (x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3])))
    return shapes


# Vias of the DEF's own VIAS section: {name: {layer: [box]}}, from rectangles or a via rule's cut array
def read_vias(body, scale, path):
    vias = {}
    for item in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not match:
            if item.strip():
                raise Unreadable(f"{path}: unparsed via: {item.strip()[:80]}")
            continue
        name, rest = match.groups()
        shapes = {}
        for layer, *box in re.findall(r"RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
            shapes.setdefault(layer, []).append(tuple(int(v) / scale for v in box))
        if "VIARULE" in rest:
            fields = {}
            for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                found = re.search(rf"\+\s+{key}\s+([^+]*)", rest)
                if not found:
                    raise Unreadable(f"{path}: via {name} has no {key}")
                fields[key] = found.group(1).split()
            if re.search(r"\+\s+(ORIGIN|OFFSET|PATTERN)", rest):
                raise Unreadable(f"{path}: via {name} has an origin, offset or pattern, which this check does not read")
            cut_w, cut_h = (int(v) / scale for v in fields["CUTSIZE"])
            space_x, space_y = (int(v) / scale for v in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) / scale for v in fields["ENCLOSURE"])
            rows, columns = (int(v) for v in fields["ROWCOL"])
            width = columns * cut_w + (columns - 1) * space_x
            height = rows * cut_h + (rows - 1) * space_y
            bottom, _cut, top = fields["LAYERS"]
            shapes.setdefault(bottom, []).append((-width / 2 - bottom_x, -height / 2 - bottom_y,
                                                  width / 2 + bottom_x, height / 2 + bottom_y))
            shapes.setdefault(top, []).append((-width / 2 - top_x, -height / 2 - top_y,
                                               width / 2 + top_x, height / 2 + top_y))
        if not shapes:
            raise Unreadable(f"{path}: via {name} has no shapes")
        vias[name] = shapes
    return vias


def read_routes(body, scale, path):
    wires = []
    vias = []
    net = None
    point = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    for line in body.splitlines():
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            net = match.group(1)
        route = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s*(\d+)?\s*(?:\+\s+SHAPE\s+\w+\s*)?(?:TAPER\s*)?(.*)", line)
        if not route or net is None:
            continue
        layer, width, rest = route.groups()
        width = int(width) / scale if width else None
        points = []
        x = y = None
        for px, py in re.findall(point, rest):
            x = x if px == "*" else int(px) / scale
            y = y if py == "*" else int(py) / scale
            points.append((x, y))
        if not points or x is None or y is None:
            raise Unreadable(f"{path}: unparsed route of net {net}: {line.strip()[:80]}")
        tail = rest[rest.rfind(")") + 1:].split()
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if rect:
            dx1, dy1, dx2, dy2 = (int(v) / scale for v in rect.groups())
            x0, y0 = points[0]
            wires.append((net, layer, (x0 + dx1, y0 + dy1, x0 + dx2, y0 + dy2), 0.0))
            continue
        if len(points) > 1:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            wires.append((net, layer, (min(xs), min(ys), max(xs), max(ys)), width))
        if tail and tail[0] not in ("+", ";"):
            vias.append((net, tail[0], points[-1][0], points[-1][1]))
    return wires, vias


def wire_box(wire, widths):
    _net, layer, (x1, y1, x2, y2), width = wire
    if width is None:
        half = widths.get(layer, 0.0) / 2
        return (x1 - half, y1 - half, x2 + half, y2 + half)

    # Special wires end flush at their points, as the slice's own straps show against its LEF.
    half = width / 2
    if y1 == y2:
        return (x1, y1 - half, x2, y2 + half)
    return (x1 - half, y1, x2 + half, y2)


# Bus stripes
def stripes_of_row(low, high, group, period):
    middle = (low + high) / 2
    stripes = []
    steps = int((high - low) / 2 / period) + 2
    for step in range(-steps, steps + 1):
        a = max(low, middle + step * period - group / 2)
        b = min(high, middle + step * period + group / 2)
        if b > a + 1e-9:
            stripes.append((a, b))
    return stripes


def uncovered(rects, region, skip=()):
    """The first point of region that no rectangle covers, leaving out the y ranges in skip."""
    x1, y1, x2, y2 = region
    cuts = sorted({y1, y2} | {v for r in rects for v in (r[1], r[3]) if y1 < v < y2} |
                  {v for s in skip for v in s if y1 < v < y2})
    for a, b in zip(cuts, cuts[1:]):
        if b - a < 1e-9 or any(s[0] <= a + 1e-9 and b <= s[1] + 1e-9 for s in skip):
            continue
        spans = sorted((r[0], r[2]) for r in rects if r[1] <= a + 1e-9 and r[3] >= b - 1e-9)
        reach = x1
        for left, right in spans:
            if left > reach + 1e-9:
                break
            reach = max(reach, right)
        if reach < x2 - 1e-9:
            return (reach, (a + b) / 2)
    return None


def layer_shapes(design, layer, widths, tech_vias, path):
    """Every shape of the design on one layer: (owner, box)."""
    shapes = []
    for wires in (design["wires"], design["special_wires"]):
        shapes += [(w[0], wire_box(w, widths)) for w in wires if w[1] == layer]
    for vias in (design["vias"], design["special_vias"]):
        for net, name, x, y in vias:
            geometry = design["via_defs"].get(name) or tech_vias.get(name)
            if geometry is None:
                raise Unreadable(f"{path}: via {name} of net {net} is defined nowhere")
            shapes += [(net, (x + b[0], y + b[1], x + b[2], y + b[3])) for b in geometry.get(layer, [])]
    shapes += [(f"pin {p}", box) for p, l, box in design["pin_shapes"] if l == layer]
    return shapes


def placed(box, component, size):
    """A shape of a block in the coordinates of the level that places it."""
    turned = turn(box, component["def_orient"])
    frame = turn((0.0, 0.0) + size, component["def_orient"])
    dx = component["box"][0] - frame[0]
    dy = component["box"][1] - frame[1]
    return (turned[0] + dx, turned[1] + dy, turned[2] + dx, turned[3] + dy)


# Bus geometry, in integer nm
def nm(value):
    return round(value * 1000)


def platform_lefs(slice_lef):
    folder = os.path.join(os.environ.get("PLATFORM_DIR") or
                          os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"), "lef")
    return [os.path.join(folder, f) for f in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef",
        "fakeregfile_64x64.lef")] + [slice_lef]


def read_layer_rules(paths, layer):
    """Width, pitch and spacing table of a routing layer, and the library's USEMINSPACING OBS."""
    min_spacing_obs = None
    rules = None
    for path in paths:
        text = re.sub(r"#[^\n]*", "", re.sub(r'"[^"]*"', '""', read_text(path)))
        found = re.search(r"^\s*USEMINSPACING\s+OBS\s+(ON|OFF)\s*;", text, re.M)
        if found and min_spacing_obs is None:
            min_spacing_obs = found.group(1) == "ON"
        block = re.search(rf"^\s*LAYER\s+{re.escape(layer)}\s*$(.*?)^\s*END\s+{re.escape(layer)}\s*$", text, re.M | re.S)
        if rules or not block or not re.search(r"\bTYPE\s+ROUTING\s*;", block.group(1)):
            continue
        rules = {"layer": layer, "source": path, "width": None, "pitch": None, "spacing": None, "table": []}
        for statement in block.group(1).split(";"):
            words = statement.split()
            try:
                if words[:1] == ["WIDTH"] and len(words) == 2:
                    rules["width"] = nm(float(words[1]))
                elif words[:1] == ["PITCH"]:
                    rules["pitch"] = nm(float(words[1]))
                elif words[:1] == ["SPACING"] and len(words) == 2:
                    rules["spacing"] = nm(float(words[1]))
                elif words[:1] == ["SPACINGTABLE"]:
                    if words[1] != "PARALLELRUNLENGTH" or "WIDTH" not in words:
                        raise Unreadable(f"{path}: LAYER {layer} has a SPACINGTABLE {words[1]}, which is not read")
                    runs = [nm(float(v)) for v in words[2:words.index("WIDTH")]]
                    rows = " ".join(words[words.index("WIDTH"):]).split("WIDTH")[1:]
                    for row in rows:
                        values = [nm(float(v)) for v in row.split()]
                        if len(values) != len(runs) + 1:
                            raise Unreadable(f"{path}: LAYER {layer} SPACINGTABLE row WIDTH{row} does not match its runs")
                        rules["table"].append((values[0], list(zip(runs, values[1:]))))
            except (IndexError, ValueError):
                raise Unreadable(f"{path}: LAYER {layer}: unparsed statement {' '.join(words)[:80]}")
    if rules is None:
        raise Unreadable(f"no routing LAYER {layer} in {' '.join(paths)}")
    if not rules["width"] or not rules["pitch"] or not (rules["spacing"] or rules["table"]):
        raise Unreadable(f"{rules['source']}: LAYER {layer} has no WIDTH, PITCH or spacing")
    # LEF takes obstructions as minimum-width wires unless the library says otherwise.
    rules["min_spacing_obs"] = True if min_spacing_obs is None else min_spacing_obs
    return rules


def layer_spacing(rules, width, run=None):
    """Spacing that a shape of this width needs from a wire of the layer's width that runs past it."""
    wider = max(width, rules["width"])
    spacing = rules["spacing"] or 0
    if rules["table"]:
        row = rules["table"][0][1]
        for row_width, columns in rules["table"][1:]:
            if wider > row_width:
                row = columns
        value = row[0][1]
        for column_run, column_value in row[1:]:
            if run is None or run > column_run:
                value = column_value
        spacing = max(spacing, value)
    return spacing


def widest_spacing(rules):
    return max([layer_spacing(rules, rules["width"])] + [row[-1][1] for _width, row in rules["table"]])


def obstruction_bands(abstract, layer, die, rules, min_spacing_obs=None):
    """The layer's obstructions across the die as (low, high, spacing) in nm, where spacing is what a
    wire of the layer's width keeps from the band."""
    use_min = rules["min_spacing_obs"] if min_spacing_obs is None else min_spacing_obs
    x0, x1 = nm(die[0]), nm(die[2])
    groups = {}
    for box, rule in zip(abstract["obs"].get(layer, []), abstract["obs_rules"].get(layer, [])):
        box = tuple(nm(v) for v in box)
        if box[0] < x1 and box[2] > x0:
            groups.setdefault((box[0], box[2], rule), []).append((box[1], box[3]))

    # Touching rectangles of one extent and rule merge, and the merged shape sets the width.
    bands = []
    for (left, right, rule), spans in groups.items():
        merged = []
        for low, high in sorted(spans):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            if rule and rule[0] == "SPACING":
                spacing = nm(rule[1])
            elif rule:
                spacing = layer_spacing(rules, nm(rule[1]))
            elif use_min:
                spacing = layer_spacing(rules, rules["width"])
            else:
                spacing = layer_spacing(rules, min(right - left, high - low))
            bands.append((low, high, spacing))
    return sorted(bands)


def bus_openings(bands, die):
    """Gaps between the bands inside the die, each with the lowest and highest edge that a wire may reach."""
    bottom, top = nm(die[1]), nm(die[3])
    openings = []
    low = bottom
    for band_low, band_high, _spacing in sorted(bands) + [(top, top, 0)]:
        if band_low > low and low < top:
            high = min(band_low, top)
            floor = max([b[1] + b[2] for b in bands if b[1] <= low] + [bottom])
            ceiling = min([b[0] - b[2] for b in bands if b[0] >= high] + [top])
            openings.append({"low": low, "high": high, "floor": floor, "ceiling": ceiling})
        low = max(low, band_high)
    return openings


def track_count(tracks, floor, ceiling, half, pitch):
    """Tracks whose wire fits between floor and ceiling, and the fewest and most at any grid phase."""
    fits = sum(1 for y in tracks if y - half >= floor and y + half <= ceiling)
    room = ceiling - floor - 2 * half
    if room < 0:
        return fits, 0, 0
    return fits, room // pitch, room // pitch + 1


def bus_shapes(top, slice_design, boxes, masters, widths, tech_vias, layer, paths):
    """Every real shape on the layer, the top's and each placed slice's: (level, owner, box in nm)."""
    shapes = [("top", owner, tuple(nm(v) for v in box))
              for owner, box in layer_shapes(top, layer, widths, tech_vias, paths["top"])]
    size = masters["rpm_slice"]["size"]
    own = layer_shapes(slice_design, layer, widths, tech_vias, paths["slice"])
    for name in sorted(boxes):
        component = top["components"][name]
        shapes += [("slice", f"{name}/{owner}", tuple(nm(v) for v in placed(box, component, size))) for owner, box in own]
    return shapes


def shape_widths(shapes, chosen):
    """Width of each chosen shape for the spacing table: its shorter side, or more where another
    rectangle of the same owner widens it."""
    by_owner = {}
    for index, (_level, owner, _box) in enumerate(shapes):
        by_owner.setdefault(owner, []).append(index)
    result = {}
    for index in chosen:
        _level, owner, box = shapes[index]
        width = min(box[2] - box[0], box[3] - box[1])
        for other in by_owner[owner]:
            near = shapes[other][2]
            run = min(box[2], near[2]) - max(box[0], near[0])
            if other != index and run > 0 and near[1] <= box[3] and near[3] >= box[1]:
                width = max(width, min(run, max(box[3], near[3]) - min(box[1], near[1])))
        result[index] = width
    return result


def stripe_limits(stripes, shapes, rules, die):
    """For each stripe (low, high in nm): the shapes that overlap it, the nearest shape of each level
    below and above, and the lowest and highest edge a wire may reach beside the shapes."""
    most = widest_spacing(rules)

    def area(box):
        return (box[2] - box[0]) * (box[3] - box[1])

    # On equal edges the larger shape is named, which for a strap is the strap and not a via on it.
    by_top = sorted(range(len(shapes)), key=lambda i: (shapes[i][2][3], area(shapes[i][2])))
    tops = [shapes[i][2][3] for i in by_top]
    by_bottom = sorted(range(len(shapes)), key=lambda i: (shapes[i][2][1], -area(shapes[i][2])))
    bottoms = [shapes[i][2][1] for i in by_bottom]
    bottom, top = nm(die[1]), nm(die[3])

    # Shapes within reach of a stripe, with their widths
    reach = set()
    for low, high in stripes:
        nearest = bisect.bisect_right(tops, low)
        if nearest:
            reach.update(by_top[bisect.bisect_left(tops, tops[nearest - 1] - most):nearest])
        nearest = bisect.bisect_left(bottoms, high)
        if nearest < len(bottoms):
            reach.update(by_bottom[nearest:bisect.bisect_right(bottoms, bottoms[nearest] + most)])
    widths = shape_widths(shapes, reach)

    def nearest_of(order, start, step, level):
        index = start
        while 0 <= index < len(order):
            if shapes[order[index]][0] == level:
                return order[index]
            index += step
        return None

    result = []
    for low, high in stripes:
        limit = {"low": low, "high": high, "below": {}, "above": {}, "widths": widths,
                 "inside": [i for i in by_bottom[:bisect.bisect_left(bottoms, high)] if shapes[i][2][3] > low]}
        below = bisect.bisect_right(tops, low)
        above = bisect.bisect_left(bottoms, high)
        for level in ("slice", "top"):
            limit["below"][level] = nearest_of(by_top, below - 1, -1, level)
            limit["above"][level] = nearest_of(by_bottom, above, 1, level)
        floors = [(shapes[i][2][3] + layer_spacing(rules, widths[i]), i) for i in reach
                  if shapes[i][2][3] <= low]
        ceilings = [(shapes[i][2][1] - layer_spacing(rules, widths[i]), i) for i in reach
                    if shapes[i][2][1] >= high]
        limit["floor"], limit["floor_shape"] = max(floors) if floors else (bottom, None)
        limit["ceiling"], limit["ceiling_shape"] = min(ceilings) if ceilings else (top, None)
        result.append(limit)
    return result


def check_bus(top, slice_design, boxes, masters, widths, tech_vias, abstract, bus, rules, paths, figures, fail):
    layer, group, pitch = bus["layer"], bus["tracks"] * bus["pitch"], bus["pitch"]
    period = 3 * group
    die = top["die"]
    rows = sorted({(b[1], b[3]) for b in boxes.values()})
    stripes = [s for low, high in rows for s in stripes_of_row(low, high, group, period)]
    tracks = [y for y in top["tracks"].get(layer, []) if any(a <= y - pitch / 4 and y + pitch / 4 <= b for a, b in stripes)]
    figures.append(("bus_tracks", "bus_stripes", f"{len(stripes)} over {len(rows)} rows, "
                    f"{len(tracks)} {layer} tracks from x {die[0]:.3f} to {die[2]:.3f}", bool(tracks)))
    if not tracks:
        fail("bus_tracks", f"no {layer} track of the top lies in a bus stripe")

    def on_stripe(box):
        return box[0] < die[2] and box[2] > die[0] and any(box[1] < b - 5e-4 and box[3] > a + 5e-4 for a, b in stripes)

    # Shapes of the top and of each placed slice
    top_hits = [(o, b) for o, b in layer_shapes(top, layer, widths, tech_vias, paths["top"]) if on_stripe(b)]
    slice_shapes = layer_shapes(slice_design, layer, widths, tech_vias, paths["slice"])
    size = masters["rpm_slice"]["size"]
    slice_hits = []
    for name in sorted(boxes):
        component = top["components"][name]
        slice_hits += [(f"{name}/{o}", p) for o, b in slice_shapes for p in [placed(b, component, size)] if on_stripe(p)]
    figures.append(("bus_tracks", "bus_stripe_shapes", f"{len(top_hits)} of the top, {len(slice_hits)} of the slices "
                    f"({len(slice_shapes)} {layer} shapes a slice)", not top_hits and not slice_hits))
    for level, hits in (("top", top_hits), ("slice", slice_hits)):
        if hits:
            owner, box = hits[0]
            fail("bus_tracks", f"{len(hits)} {level} shapes on {layer} bus stripes, such as {owner} at "
                               f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")

    # Routing blockages over every stripe from edge to edge
    blockages = [b[1:] for b in top["blockages"] if b[0] == layer]
    open_stripes = [s for s in stripes if uncovered(blockages, (die[0], s[0], die[2], s[1]))]
    figures.append(("bus_tracks", "bus_stripe_blockages", f"{len(stripes) - len(open_stripes)} of {len(stripes)} "
                    f"stripes blocked from edge to edge", not open_stripes))
    for a, b in open_stripes[:3]:
        point = uncovered(blockages, (die[0], a, die[2], b))
        fail("bus_tracks", f"no {layer} routing blockage at ({point[0]:.3f}, {point[1]:.3f}) on the stripe at y {a:.3f}")

    # The abstract: the stripes open on the bus layer, everything else obstructed
    if abs(abstract["size"][0] - (die[2] - die[0])) > 1e-3 or abs(abstract["size"][1] - (die[3] - die[1])) > 1e-3:
        fail("bus_tracks", f"the abstract is {abstract['size'][0]} x {abstract['size'][1]} um, the die "
                           f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
    closed = [s for s in stripes for r in abstract["obs"].get(layer, []) if
              r[0] < die[2] and r[2] > die[0] and r[1] < s[1] - 5e-4 and r[3] > s[0] + 5e-4]

    # An opening may reach past its stripe towards the nearest real shapes, but holds one stripe.
    openings = bus_openings(obstruction_bands(abstract, layer, die, rules), die)
    held = {}
    for opening in openings:
        opening["stripes"] = [i for i, (a, b) in enumerate(stripes) if opening["low"] <= nm(a) and nm(b) <= opening["high"]]
        if len(opening["stripes"]) == 1:
            held[opening["stripes"][0]] = opening
    opened = uncovered(abstract["obs"].get(layer, []), die,
                       skip=stripes + [(held[i]["low"] / 1000, held[i]["high"] / 1000) for i in held])
    pins = [(p, b) for p, l, b in abstract["pins"] if l == layer and on_stripe(b)]
    other = {}
    for number in range(1, 10):
        name = f"M{number}"
        if name != layer:
            gap = uncovered(abstract["obs"].get(name, []), die)
            if gap:
                other[name] = gap
    figures.append(("bus_tracks", "abstract_bus_layer", f"{len(stripes) - len({s for s in closed})} of {len(stripes)} "
                    f"stripes open, {'open' if opened else 'obstructed'} elsewhere, {len(pins)} pins on stripes, "
                    f"other layers {'open at ' + ' '.join(other) if other else 'obstructed'}",
                    not closed and not opened and not pins and not other))
    for stripe in sorted(set(closed))[:3]:
        fail("bus_tracks", f"the abstract obstructs {layer} on the stripe at y {stripe[0]:.3f}")
    if opened:
        fail("bus_tracks", f"the abstract leaves {layer} open at ({opened[0]:.3f}, {opened[1]:.3f}), off the stripes")
    if pins:
        fail("bus_tracks", f"{len(pins)} pin shapes of the abstract on {layer} bus stripes, such as {pins[0][0]}")
    for name, gap in other.items():
        fail("bus_tracks", f"the abstract leaves {name} open at ({gap[0]:.3f}, {gap[1]:.3f})")

    # Usable tracks of the top's grid in each opening, with the spacing the abstract states
    grid = sorted(nm(y) for y in top["tracks"].get(layer, []))
    half, step, need = rules["width"] // 2, nm(pitch), bus["tracks"]
    names = {(b[1], b[3]): SLICES[n][1] for n, b in boxes.items()}
    for low, high in rows:
        row = [i for i, s in enumerate(stripes) if low <= s[0] and s[1] <= high]
        counts = {i: track_count(grid, held[i]["floor"], held[i]["ceiling"], half, step)[0] if i in held else 0
                  for i in row}
        whole = [i for i in row if nm(stripes[i][1]) - nm(stripes[i][0]) == nm(group)]
        part = [i for i in row if i not in whole]
        short = [i for i in whole if counts[i] < need]
        row_tracks = sum(1 for y in grid if y - half >= nm(low) and y + half <= nm(high))
        spread = sorted({counts[i] for i in whole})
        figures.append(("bus_openings", f"bus_usable_{names[(low, high)]}",
                        f"{len(whole)} whole stripes {'/'.join(map(str, spread))} each, part stripes "
                        f"{' and '.join(str(counts[i]) for i in part)}, {sum(counts.values())} in the row beside a third "
                        f"of its {row_tracks} {layer} tracks, {row_tracks / 3:.1f}", bool(whole) and not short))
        if not whole:
            fail("bus_openings", f"no whole stripe over the {names[(low, high)]} row")
        if short:
            fail("bus_openings", f"{len(short)} of {len(whole)} whole stripes over the {names[(low, high)]} row give fewer "
                               f"than {need} usable {layer} tracks ({'/'.join(str(c) for c in sorted({counts[i] for i in short}))}), "
                               f"such as the stripe at y {stripes[short[0]][0]:.3f}")

    # Real shapes of either level within spacing of an opening's reach
    shapes = bus_shapes(top, slice_design, boxes, masters, widths, tech_vias, layer, paths)
    most = widest_spacing(rules)
    reach = sorted(held.values(), key=lambda opening: opening["floor"])
    floors = [opening["floor"] for opening in reach]
    left, right = nm(die[0]), nm(die[2])
    near = {}
    for index, (_level, _owner, box) in enumerate(shapes):
        if box[0] >= right or box[2] <= left:
            continue
        for opening in reach[max(0, bisect.bisect_left(floors, box[1] - most) - 1):]:
            if opening["floor"] - most >= box[3]:
                break
            if box[1] < opening["ceiling"] + most:
                near[index] = opening
    sizes = shape_widths(shapes, near)
    hits = {"top": [], "slice": []}
    for index, opening in near.items():
        level, owner, box = shapes[index]
        spacing = layer_spacing(rules, sizes[index])
        if box[1] < opening["ceiling"] + spacing and box[3] > opening["floor"] - spacing:
            hits[level].append((owner, box, opening))
    figures.append(("bus_openings", "bus_opening_shapes", f"{len(hits['top'])} of the top, {len(hits['slice'])} of the "
                    f"slices within spacing of {len(held)} openings", not hits["top"] and not hits["slice"]))
    for level, found in hits.items():
        if found:
            owner, box, opening = min(found, key=lambda hit: hit[1][1])
            fail("bus_openings", f"{len(found)} {level} shapes inside the abstract's {layer} openings, spacing included, "
                               f"such as {owner} at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) to ({box[2] / 1000:.3f}, "
                               f"{box[3] / 1000:.3f}) in the opening at y {opening['low'] / 1000:.3f} to "
                               f"{opening['high'] / 1000:.3f}")


# SLVT share
def vt_count(design, masters):
    counted = slvt = 0
    for component in design["components"].values():
        master = component["master"]
        if not masters[master]["class"].startswith("CORE") or master.startswith(NOT_COUNTED):
            continue
        counted += 1
        slvt += master.endswith("_SL")
    return slvt, counted


# The slice's reserved stripes, which the top's bus stripes must repeat
def read_slice_bus(path):
    text = read_text(path)
    bus = {}
    for key, name in (("layer", "reserved_layer"), ("tracks", "reserved_group_tracks"), ("pitch", "reserved_track_pitch")):
        found = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.M)
        if not found:
            raise Unreadable(f"{path}: no {name}")
        bus[key] = found.group(1)
    return bus


def check(top, slice_design, masters, widths, pitches, flow, limits, figures, failures, extra):
    def fail(check_name, text):
        failures.append((check_name, text))

    components = top["components"]
    die = top["die"]

    # Flow settings against the targets
    if flow["channel"] > limits.channel + 1e-9:
        fail("channels", f"the floorplan sets a {flow['channel']} um channel")

    # The macros block M1 to M4, so the fwd_in and rev_out wires pass the chain map on M4 in the
    # spine beside it, one track each.
    if "M4" not in pitches or CHAIN_MAP not in masters:
        raise Unreadable(f"no M4 pitch or no {CHAIN_MAP} in the LEF files")
    west_wires = len([n for n, p in top["pins"].items() if not p["special"] and
                      any(fnmatch.fnmatchcase(n, pattern) for pattern in SIDES["west"])])
    tracks = int(max(0.0, flow["spine"] - masters[CHAIN_MAP]["size"][1]) / pitches["M4"] + 1e-6)
    if tracks < west_wires:
        fail("channels", f"the floorplan's {flow['spine']} um spine leaves {tracks} M4 tracks beside the "
                         f"chain map for {west_wires} fwd_in and rev_out wires")
    for name, (column, row, orient) in SLICES.items():
        if flow["places"].get(name) != (column, row, orient):
            fail("orientation", f"the floorplan places {name} at {flow['places'].get(name)}, "
                                f"required {column} {row} {orient}")
    if flow["top_signal_layer"] > limits.signal_layer:
        fail("layers", f"the flow routes signals up to M{flow['top_signal_layer']}")
    if not flow["m6_blocked"]:
        fail("m6_over_slices", "the floorplan puts no M6 obstruction over the slices")
    for side, patterns in SIDES.items():
        if sorted(flow["sides"].get(side, [])) != sorted(patterns):
            fail("pin_sides", f"the flow's {side} pins are {flow['sides'].get(side)}, required {patterns}")

    # SLVT share
    top_slvt, top_cells = vt_count(top, masters)
    slice_slvt, slice_cells = vt_count(slice_design, masters)
    engine_slvt, engine_cells = top_slvt + 4 * slice_slvt, top_cells + 4 * slice_cells
    for level, slvt, cells in (("top", top_slvt, top_cells), ("slice", slice_slvt, slice_cells),
                               ("engine", engine_slvt, engine_cells)):
        if cells == 0:
            raise Unreadable(f"no standard cells counted at the {level} level")
        share = 100.0 * slvt / cells
        ok = share <= limits.slvt + 1e-9
        figures.append(("slvt_share", f"slvt_{level}", f"{share:.2f}% ({slvt} of {cells} cells)", ok))
        if not ok:
            fail("slvt_share", f"{level} {share:.2f}% SLVT, limit {limits.slvt}%")

    # Slices and their orientation
    boxes = {}
    for name, (column, row, orient) in SLICES.items():
        component = components.get(name)
        if component is None or component["master"] != "rpm_slice":
            fail("orientation", f"{name} is no rpm_slice instance")
            continue
        if component["box"] is None:
            fail("orientation", f"{name} is not placed")
            continue
        boxes[name] = component["box"]
        figures.append(("orientation", f"orient_{name}", f"{component['orient']} ({component['def_orient']}) at "
                        f"({component['box'][0]:.3f}, {component['box'][1]:.3f})", component["orient"] == orient))
        if component["orient"] != orient:
            fail("orientation", f"{name} is {component['orient']}, required {orient}")
    others = sorted(n for n, c in components.items() if c["master"] == "rpm_slice" and n not in SLICES)
    if others:
        fail("orientation", f"rpm_slice instances beyond the four: {' '.join(others)}")
    if len(boxes) < 4:
        return

    # Channels and spine
    rows = (("north", "u_slice0", "u_slice1"), ("south", "u_slice2", "u_slice3"))
    for row, west, east in rows:
        gap = boxes[east][0] - boxes[west][2]
        ok = 0 <= gap <= limits.channel + 1e-6
        figures.append(("channels", f"channel_{row}_um", f"{gap:.3f} ({west} to {east})", ok))
        if not ok:
            fail("channels", f"{row} channel {gap:.3f} um, limit {limits.channel} um")
        if abs(boxes[west][1] - boxes[east][1]) > 1e-6:
            fail("channels", f"{west} and {east} stand at different heights")
    south_top = max(boxes["u_slice2"][3], boxes["u_slice3"][3])
    north_bottom = min(boxes["u_slice0"][1], boxes["u_slice1"][1])
    spine = (south_top, north_bottom)
    figures.append(("channels", "spine_um", f"{north_bottom - south_top:.3f} (y {south_top:.3f} to {north_bottom:.3f})",
                    north_bottom > south_top))
    for west, east in (("u_slice0", "u_slice2"), ("u_slice1", "u_slice3")):
        if abs(boxes[west][0] - boxes[east][0]) > 1e-6:
            fail("channels", f"{west} and {east} are not in one column")
    if north_bottom <= south_top:
        fail("channels", "the slice rows overlap")
    chain_maps = [c["box"] for c in components.values() if c["master"] == CHAIN_MAP and c["box"]]
    if len(chain_maps) != 1:
        fail("channels", f"{len(chain_maps)} placed chain map macros, expected one")
    else:
        beside = max(0.0, north_bottom - south_top - (chain_maps[0][3] - chain_maps[0][1]))
        tracks = int(beside / pitches["M4"] + 1e-6)
        figures.append(("channels", "m4_beside_chain_map", f"{beside:.3f} um, {tracks} tracks for {west_wires} wires",
                        tracks >= west_wires))
        if tracks < west_wires:
            fail("channels", f"{beside:.3f} um of M4 beside the chain map gives {tracks} tracks for "
                             f"{west_wires} fwd_in and rev_out wires")

    # SRAMs in the spine
    srams = sorted(n for n, c in components.items()
                   if masters[c["master"]]["class"].startswith("BLOCK") and c["master"] != "rpm_slice")
    off_row = [n for n in srams if components[n]["box"] is None or not
               (components[n]["box"][1] >= spine[0] - 1e-6 and components[n]["box"][3] <= spine[1] + 1e-6)]
    figures.append(("orientation", "srams_in_spine", f"{len(srams) - len(off_row)} of {len(srams)}",
                    bool(srams) and not off_row))
    if not srams:
        fail("orientation", "the top has no SRAM instance")
    for name in off_row:
        fail("orientation", f"SRAM {name} is unplaced or outside the spine")

    # Pin sides
    signal = {n: p for n, p in top["pins"].items() if not p["special"]}
    counts = dict.fromkeys(SIDES, 0)
    misses = len(failures)
    for name, pin in sorted(signal.items()):
        sides = [s for s, patterns in SIDES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(sides) != 1:
            fail("pin_sides", f"{name} belongs to {len(sides)} sides")
            continue
        side = sides[0]
        if pin["place"] is None:
            fail("pin_sides", f"{name} is not placed")
            continue
        x, y = pin["place"]
        at = {"west": abs(x - die[0]) <= EDGE, "east": abs(x - die[2]) <= EDGE,
              "north": abs(y - die[3]) <= EDGE, "south": abs(y - die[1]) <= EDGE}[side]
        if side in ("north", "south"):
            row = ("u_slice0", "u_slice1") if side == "north" else ("u_slice2", "u_slice3")
            at = at and boxes[row[0]][2] <= x <= boxes[row[1]][0]
        if at:
            counts[side] += 1
        else:
            fail("pin_sides", f"{name} at ({x:.3f}, {y:.3f}) is off the {side} side"
                 + (" channel" if side in ("north", "south") else ""))
    figures.append(("pin_sides", "pins_per_side", ", ".join(f"{s} {counts[s]}" for s in SIDES),
                    len(failures) == misses))

    # Routing layers
    high = [w for w in top["wires"] if layer_number(w[1]) > limits.signal_layer]
    high += [v for v in top["vias"] if max(via_layers(v[1])) > limits.signal_layer]
    high_pins = [n for n, p in signal.items() if any((layer_number(l) or 0) > limits.signal_layer for l in p["layers"])]
    used = {layer_number(w[1]) for w in top["wires"]} | {max(via_layers(v[1])) for v in top["vias"]}
    figures.append(("layers", "highest_signal_layer", f"M{max(used)}" if used else "none",
                    not high and not high_pins))
    if high:
        fail("layers", f"{len(high)} signal shapes above M{limits.signal_layer}, such as net {high[0][0]}")
    if high_pins:
        fail("layers", f"{len(high_pins)} signal pins above M{limits.signal_layer}, such as {high_pins[0]}")
    not_power = sorted({n for n, _l, _b, _w in top["special_wires"] if top["special_use"].get(n) not in ("POWER", "GROUND")})
    figures.append(("layers", "special_nets", " ".join(f"{n} {u}" for n, u in sorted(top["special_use"].items())), not not_power))
    if not_power:
        fail("layers", f"special wires of nets that are not supplies: {' '.join(not_power[:5])}")

    # M6 over the slices
    slice_boxes = list(boxes.values())
    m6_reach = widths.get("M6", 0.032) / 2

    def over_slice(box):
        return any(overlap(box, s) for s in slice_boxes)

    def point_box(x, y):
        return (x - m6_reach, y - m6_reach, x + m6_reach, y + m6_reach)

    signal_m6 = [w[0] for w in top["wires"] if w[1] == "M6" and over_slice(wire_box(w, widths))]
    signal_m6 += [v[0] for v in top["vias"] if 6 in via_layers(v[1]) and over_slice(point_box(v[2], v[3]))]
    power_m6 = [w for w in top["special_wires"] if w[1] == "M6" and over_slice(wire_box(w, widths))]
    power_m6 += [v for v in top["special_vias"] if via_layers(v[1]) == (5, 6) and over_slice(point_box(v[2], v[3]))]

    # The top's M7 straps land on the slices' own M6 supply straps, and only there.
    straps = []
    for name, box in boxes.items():
        orient = components[name]["orient"]
        height = box[3] - box[1]
        for pin, x1, y1, x2, y2 in masters["rpm_slice"]["straps"]:
            if orient == "MX":
                y1, y2 = height - y2, height - y1
            straps.append((pin, box[0] + x1, box[1] + y1, box[0] + x2, box[1] + y2))
    landings = stray = 0
    for net, via, x, y in top["special_vias"]:
        if via_layers(via) != (6, 7) or not over_slice(point_box(x, y)):
            continue
        if any(pin == net and s[0] <= x <= s[2] and s[1] <= y <= s[3] for pin, *s in straps):
            landings += 1
        else:
            stray += 1
    figures.append(("m6_over_slices", "m6_over_slices",
                    f"{len(signal_m6)} signal shapes, {len(power_m6)} power shapes, "
                    f"{landings} M6-M7 vias onto the slices' supply straps",
                    not signal_m6 and not power_m6 and not stray))
    if signal_m6:
        fail("m6_over_slices", f"{len(signal_m6)} top signal shapes on M6 over a slice, such as net {signal_m6[0]}")
    if power_m6:
        fail("m6_over_slices", f"{len(power_m6)} top power shapes on M6 over a slice, such as {power_m6[0][:2]}")
    if stray:
        fail("m6_over_slices", f"{stray} M6-M7 vias over a slice off its supply straps")
    for name, box in boxes.items():
        if not any(b[0] == "M6" and inside(box, b[1:]) for b in top["blockages"]):
            fail("m6_over_slices", f"no M6 routing blockage covers {name}")

    # Die outline
    outside = [n for n, c in components.items() if c["box"] is None or not inside(c["box"], die)]
    outside += [n for n, p in top["pins"].items() if p["place"] and not inside(p["place"] * 2, die)]
    corners = {"u_slice0": (die[0], None, None, die[3]), "u_slice1": (None, None, die[2], die[3]),
               "u_slice2": (die[0], die[1], None, None), "u_slice3": (None, die[1], die[2], None)}
    # The east column may end up to a site short of the die's east edge, which is on the site grid.
    loose = [n for n, edges in corners.items() if any(
        e is not None and abs(boxes[n][i] - e) > limits.site for i, e in enumerate(edges))]
    figures.append(("die", "die_um", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}, "
                    f"{len(components)} instances, {len(outside)} outside", not outside and not loose))
    for name in outside[:5]:
        fail("die", f"{name} is unplaced or not inside the die")
    if len(outside) > 5:
        fail("die", f"{len(outside) - 5} more instances or pins not inside the die")
    for name in loose:
        fail("die", f"{name} does not stand in its corner of the die")

    # Bus stripes of the neighbouring engines, across both rows
    if flow["bus"] != extra["slice_bus"]:
        fail("bus_tracks", f"the top's bus stripes {flow['bus']} differ from the slice's reserved stripes {extra['slice_bus']}")
    bus = {"layer": flow["bus"]["layer"], "tracks": int(flow["bus"]["tracks"]), "pitch": float(flow["bus"]["pitch"])}
    check_bus(top, slice_design, boxes, masters, widths, extra["tech_vias"], extra["abstract"], bus,
              read_layer_rules(extra["lefs"], bus["layer"]), extra["paths"], figures, fail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's final or placed DEF")
    parser.add_argument("--slice-def", default="build/rpm_slice/final.def")
    parser.add_argument("--slice-lef", default="build/rpm_slice/views/rpm_slice.lef")
    parser.add_argument("--flow", default="flow/rpm_engine")
    parser.add_argument("--abstract", default="build/rpm_engine/views/rpm_engine.lef", help="the engine's abstract")
    parser.add_argument("--slice-settings", default="flow/rpm_slice/settings.tcl")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slvt", type=float, default=25.0, help="SLVT share limit, percent of the standard cells other than fill, decap and tap")
    parser.add_argument("--channel", type=float, default=10.0, help="channel width limit, um")
    parser.add_argument("--signal-layer", type=int, default=7, help="highest signal layer")
    parser.add_argument("--site", type=float, default=0.054)
    parser.add_argument("--pending", help="open items; a row rpm_engine_CHECK lets that check stand open")
    parser.add_argument("--name", default="rpm_engine")
    args = parser.parse_args()

    lefs = args.lef + [args.slice_lef] if args.lef else platform_lefs(args.slice_lef)
    checks = ("slvt_share", "channels", "pin_sides", "orientation", "layers", "m6_over_slices", "die", "bus_tracks",
              "bus_openings")
    figures = []
    failures = []
    try:
        for path in lefs + [args.def_file, args.slice_def, args.abstract, args.slice_settings]:
            if not os.path.isfile(path):
                raise Unreadable(f"{path}: no such file")
        flow = read_flow(args.flow)
        masters, widths, pitches, tech_vias = read_lef(lefs)
        if "rpm_slice" not in masters or not masters["rpm_slice"]["straps"]:
            raise Unreadable(f"{args.slice_lef}: no rpm_slice macro with M6 supply straps")
        slice_design = read_def(args.slice_def, masters)
        top = read_def(args.def_file, masters)
        extra = {"slice_bus": read_slice_bus(args.slice_settings), "tech_vias": tech_vias,
                 "abstract": read_abstract(args.abstract, args.name), "lefs": lefs,
                 "paths": {"top": args.def_file, "slice": args.slice_def}}
        check(top, slice_design, masters, widths, pitches, flow, args, figures, failures, extra)
    except Unreadable as error:
        print(f"check_engine: ERROR {error}")
        return 2

    pending = set()
    if args.pending:
        if not os.path.isfile(args.pending):
            print(f"check_engine: ERROR {args.pending}: no such file")
            return 2
        for line in open(args.pending):
            words = line.split()
            if words and words[0].startswith(args.name + "_") and words[0][len(args.name) + 1:] in checks:
                pending.add(words[0][len(args.name) + 1:])

    failed = {c for c, _ in failures}

    def verdict(check_name):
        return "PASS" if check_name not in failed else "OPEN" if check_name in pending else "FAIL"

    for check_name, key, value, ok in figures:
        print(f"check_engine: {key} {value} {'PASS' if ok else verdict(check_name)}")
    for check_name, text in failures:
        print(f"check_engine: {verdict(check_name)} {check_name}: {text}")
    stale = sorted(pending - failed)
    for check_name in stale:
        print(f"check_engine: FAIL pending row {args.name}_{check_name} covers a check that passes")
    hard = [c for c, _ in failures if c not in pending] + stale
    print("check_engine: " + ("FAIL" if hard else "OPEN" if failures else "PASS"))
    return 1 if hard else 0


if __name__ == "__main__":
    sys.exit(main())
