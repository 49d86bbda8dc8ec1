#!/usr/bin/env python3
"""Shapes of a final GDS, or of an abstract, that reach outside the block's outline."""

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter
from decimal import Decimal, InvalidOperation

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
EDGES = ("north", "south", "east", "west")
CORNERS = {("north", "east"): "north-east", ("north", "west"): "north-west",
           ("south", "east"): "south-east", ("south", "west"): "south-west"}
# The platform's technology file has the DEF reader write a wire's net and an instance's name as
# property 1.
NAME_KEY = 1
# DIEAREA of a block, BOUNDARY of a library cell
FOOTPRINT_LAYERS = ((235, 0), (100, 0))
ORIENTS = {0: "N", 1: "W", 2: "S", 3: "E", 4: "FS", 5: "FW", 6: "FN", 7: "FE"}
SUPPLY_SHAPES = {"FOLLOWPIN": "supply rail", "STRIPE": "supply strap", "DRCFILL": "supply fill",
                 "RING": "supply ring"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def to_units(text, units, path):
    """A LEF number in microns as a whole count of the file's database units"""
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise Unreadable(f"{path}: {text} is not a number")
    if value != value.to_integral_value():
        raise Unreadable(f"{path}: {text} is finer than 1/{units} um")
    return int(value)


def dbu_scale(units, dbu, path):
    """GDS database units in one unit of a DEF or LEF with the given units a micron"""
    scale = Decimal(1) / (Decimal(units) * Decimal(str(dbu)))
    if scale != scale.to_integral_value() or scale < 1:
        raise Unreadable(f"{path}: {units} units a micron is no whole multiple of the GDS unit of {dbu} um")
    return int(scale)


# Layer names

def layer_names(technology):
    """(layer, datatype) to name, from the technology's LEF/DEF map and then its layer properties"""
    names = {}
    text = read_text(technology)
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    properties = re.search(r"<layer-properties_file>([^<]+)</layer-properties_file>", text)
    if properties:
        suffixes = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLK"}
        path = os.path.join(os.path.dirname(technology), properties.group(1))
        for layer, datatype, name, purpose in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(\w+)\s+(\w+)</name>",
                                                         read_text(path)):
            suffix = suffixes.get(purpose.lower(), "." + purpose)
            names.setdefault((int(layer), int(datatype)), name + suffix)
    if not names:
        raise Unreadable(f"{technology}: no layer map")
    return names


# DEF

ROUTE_START = re.compile(r"^\s*(?:\+\s*)?(ROUTED|FIXED|COVER|NEW)\b")
ROUTE_SKIP = {"MASK", "DO", "BY", "STEP", "TAPER", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def route(line):
    """Layer, width, points, vias and shape type of one routing statement"""
    words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    start = words.index(ROUTE_START.match(line).group(1)) + 1
    layer = words[start]
    index = start + 1
    width = 0
    if index < len(words) and words[index].isdigit():
        width = int(words[index])
        index += 1
    points = []
    vias = []
    shape = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            points.append(last)
            index = close + 1
        elif word == "+":
            option = words[index + 1] if index + 1 < len(words) else ""
            if option == "SHAPE":
                shape = words[index + 2]
            index += 3 if option in ("SHAPE", "STYLE", "MASK", "TAPERRULE") else 2
        elif word in ("RECT", "VIRTUAL"):
            # Offset rectangles and virtual points hold no via, so their bracket is skipped.
            index = words.index(")", index) + 1 if "(" in words[index + 1:index + 2] else index + 1
        elif word in ROUTE_SKIP or re.match(r"^-?\d+$", word) or last is None:
            index += 1
        else:
            vias.append((last, word))
            index += 1
    return layer, width, points, vias, shape


class Design:
    """The outline, placements and supply shapes of a DEF, and the vias of its nets when asked"""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.placements = {}
        self.special_nets = set()
        self.special_wires = {}
        self.special_vias = {}
        self.signal_vias = None
        if not os.path.isfile(path):
            raise Unreadable(f"{path}: missing")
        self.read()
        if self.units is None:
            raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
        if self.die is None:
            raise Unreadable(f"{path}: no DIEAREA")

    def read(self):
        section = None
        statement = []
        net = None
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN" and len(words) > 1:
                        self.name = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = self.die_box(line)
                    elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if words[:2] == ["END", section]:
                    section = None
                elif section == "COMPONENTS":
                    statement.append(line)
                    if ";" in line:
                        self.component(" ".join(statement))
                        statement = []
                elif section == "SPECIALNETS":
                    if words[0] == "-":
                        net = words[1].replace("\\", "")
                        self.special_nets.add(net)
                    elif ROUTE_START.match(line):
                        layer, width, points, vias, shape = route(line)
                        for first, second in zip(points, points[1:]):
                            self.special_wires[(layer, width, min(first, second), max(first, second))] = (net, shape)
                        for point, via in vias:
                            self.special_vias[(point, via)] = (net, shape)

    def die_box(self, line):
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
            raise Unreadable(f"{self.path}: DIEAREA is not a rectangle")
        return xs[0], ys[0], xs[1], ys[1]

    def component(self, text):
        words = text.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{self.path}: unread component {text[:80]}")
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        if placed:
            key = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
            self.placements[key] = words[1].replace("\\", "")

    def signal_via(self, point, via):
        """The regular net of a via. The NETS section is read the first time that one is asked for."""
        if self.signal_vias is None:
            self.signal_vias = {}
            inside = False
            net = None
            with open(self.path) as handle:
                for line in handle:
                    if not inside:
                        inside = line.startswith("NETS ")
                    elif line.startswith("END NETS"):
                        break
                    elif line.lstrip().startswith("- "):
                        net = line.split()[1].replace("\\", "")
                    elif ROUTE_START.match(line):
                        for place, name in route(line)[3]:
                            self.signal_vias[(place, name)] = net
        return self.signal_vias.get((point, via))


# LEF

def read_macro(path, macro):
    """Units, outline and shapes (layer, box, origin, net) of one macro of a LEF"""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: missing")
    text = read_text(path)
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DATABASE MICRONS")
    units = int(units.group(1))
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise Unreadable(f"{path}: no macro {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: macro {macro} has no SIZE")
    width, height = (to_units(value, units, path) for value in size.groups())
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    left, bottom = (-to_units(value, units, path) for value in origin.groups()) if origin else (0, 0)
    outline = (left, bottom, left + width, bottom + height)

    shapes = []
    owner = None
    use = None
    layer = None
    pending = []
    for line in body.split("\n"):
        words = pending + line.replace(";", " ; ").split()
        pending = []
        if not words:
            continue
        if words[0] in ("RECT", "POLYGON", "VIA") and ";" not in words:
            pending = words
            continue
        if words[0] == "PIN":
            owner, use, layer = ("pin", words[1]), None, None
        elif words[0] == "OBS":
            owner, layer = ("obstruction", ""), None
        elif words[0] == "USE" and owner and owner[0] == "pin":
            use = words[1]
        elif words[0] == "END" and owner and (owner[0] == "obstruction" or words[1:2] == [owner[1]]):
            owner = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON", "VIA") and owner:
            values = words[1:words.index(";")]
            if values[:1] == ["MASK"]:
                values = values[2:]
            shape_layer = layer
            if words[0] == "VIA":
                # A via is taken at its point, on a layer named after the via.
                if len(values) != 3:
                    raise Unreadable(f"{path}: macro {macro}, unread via: {' '.join(words)}")
                shape_layer = values[2]
                values = values[:2] * 2
            if len(values) < 4 or len(values) % 2 or (words[0] == "RECT" and len(values) != 4):
                raise Unreadable(f"{path}: macro {macro}, unread shape: {' '.join(words)}")
            numbers = [to_units(value, units, path) for value in values]
            xs, ys = numbers[0::2], numbers[1::2]
            if owner[0] == "pin":
                kind = "supply pin" if use in ("POWER", "GROUND") else "pin"
            else:
                kind = "obstruction"
            shapes.append((shape_layer, (min(xs), min(ys), max(xs), max(ys)), kind, owner[1]))
    if pending:
        raise Unreadable(f"{path}: macro {macro}, shape without its end: {' '.join(pending)}")
    if not shapes:
        raise Unreadable(f"{path}: macro {macro} has no pin or obstruction shapes")
    return units, outline, shapes


# Shapes outside

def reaches(box, outline):
    left, bottom, right, top = box
    x1, y1, x2, y2 = outline
    return {"north": top - y2, "south": y1 - bottom, "east": right - x2, "west": x1 - left}


def edge_of(reach):
    """The edge, corner or edges that a shape reaches past, and its farthest reach there"""
    past = tuple(edge for edge in EDGES if reach[edge] > 0)
    if not past:
        return None, 0
    label = past[0] if len(past) == 1 else CORNERS.get(past, "+".join(past))
    return label, max(reach[edge] for edge in past)


class Groups:
    """Shapes outside, grouped by layer, edge, owner, origin and net"""

    def __init__(self):
        self.rows = {}
        self.edges = {edge: [0, 0] for edge in EDGES}

    def add(self, layer, box, reach, block, origin, net, detail):
        edge, farthest = edge_of(reach)
        if edge is None:
            return
        for name in EDGES:
            if reach[name] > 0:
                self.edges[name][0] += 1
                self.edges[name][1] = max(self.edges[name][1], reach[name])
        row = self.rows.setdefault((layer, edge, block, origin, net),
                                   {"count": 0, "reach": 0, "along": [], "detail": Counter()})
        row["count"] += 1
        row["reach"] = max(row["reach"], farthest)
        if edge in ("north", "south"):
            row["along"].append((box[0], box[2]))
        elif edge in ("east", "west"):
            row["along"].append((box[1], box[3]))
        if detail:
            row["detail"][detail] += 1

    def total(self):
        return sum(row["count"] for row in self.rows.values())


def spans(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def cell_class(master, name):
    if master.startswith("TAPCELL"):
        return "tap or endcap"
    if master.startswith(("FILLER", "DECAP")) or "FILL" in master.upper() or "FILL" in (name or "").upper():
        return "fill"
    if name and re.search(r"(^|[./])spare_", name):
        return "spare"
    if master.startswith("TIE"):
        return "tie"
    if "_ASAP7_" in master:
        return "logic cell"
    return "macro"


class Walker:
    """The origin of each shape that the iterators find outside, from its path through the hierarchy"""

    def __init__(self, layout, names, blocks):
        self.layout = layout
        self.names = names
        self.blocks = blocks
        self.scales = {}
        self.footprints = {}
        self.cache = {}
        self.attributed = Counter()
        self.notes = set()
        numbers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                   for index in layout.layer_indexes()}
        self.footprint_indexes = [index for index, number in numbers.items() if number in FOOTPRINT_LAYERS]
        # A hardened block's GDS holds its DIEAREA, which no library cell does.
        self.die_indexes = [index for index, number in numbers.items() if names.get(number) == "DIEAREA"]

    def layer_name(self, index):
        info = self.layout.get_info(index)
        return self.names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")

    def scale(self, design):
        if design.path not in self.scales:
            self.scales[design.path] = dbu_scale(design.units, self.layout.dbu, design.path)
        return self.scales[design.path]

    def footprint(self, cell):
        """The cell's placement box: its DIEAREA or BOUNDARY shape, else its bounding box"""
        if cell.cell_index() not in self.footprints:
            boxes = [cell.bbox(index) for index in self.footprint_indexes if not cell.shapes(index).is_empty()]
            self.footprints[cell.cell_index()] = boxes[0] if boxes else cell.bbox()
        return self.footprints[cell.cell_index()]

    def instance_name(self, element, cell, design):
        """The instance's name property, else the DEF component at its place and orientation"""
        name = element.inst().property(NAME_KEY)
        if name is not None:
            self.attributed["name property"] += 1
            return str(name)
        if design is None:
            self.attributed["unnamed, no DEF"] += 1
            return None
        trans = element.specific_trans()
        placed = trans * self.footprint(cell)
        scale = self.scale(design)
        name = None
        if placed.left % scale == 0 and placed.bottom % scale == 0:
            name = design.placements.get((cell.name, placed.left // scale, placed.bottom // scale, ORIENTS[trans.rot]))
        self.attributed["placement" if name else "unnamed, placed in no DEF component"] += 1
        return name

    def via(self, element, cell, design):
        via = cell.name[4:] if cell.name.startswith("VIA_") else cell.name
        shift = element.specific_trans().disp
        if design is None or shift.x % self.scale(design) or shift.y % self.scale(design):
            return "via", None, via
        point = (shift.x // self.scale(design), shift.y // self.scale(design))
        special = design.special_vias.get((point, via))
        if special:
            return "via stack", special[0], f"{special[1] or 'no shape'} {via}"
        net = design.signal_via(point, via)
        if net:
            return "signal via", net, via
        return "via", None, f"{via} in no net of the DEF"

    def wire(self, shape, layer, design):
        name = shape.property(NAME_KEY)
        net = None if name is None else str(name)
        if shape.is_text():
            return ("pin label" if layer.endswith((".LABEL", ".PIN")) else "text"), net, shape.text_string
        if layer.endswith(".PIN"):
            return "pin", net, None
        if design is None:
            return ("wire" if net else "shape, no net"), net, None
        if net is not None and net not in design.special_nets:
            return "signal wire", net, None
        found = None
        if shape.is_path():
            scale = self.scale(design)
            points = [(point.x, point.y) for point in shape.path.each_point()]
            width = shape.path_width
            if width % scale == 0 and all(x % scale == 0 and y % scale == 0 for x, y in points):
                first = (points[0][0] // scale, points[0][1] // scale)
                last = (points[-1][0] // scale, points[-1][1] // scale)
                found = design.special_wires.get((layer, width // scale, min(first, last), max(first, last)))
        if found:
            return SUPPLY_SHAPES.get(found[1], "supply wire"), found[0], found[1]
        if net:
            return "supply wire", net, "not in SPECIALNETS"
        return "shape, no net", None, None

    def classify(self, path, shape, layer, design):
        """(block, origin, net, detail) of one shape, its path taken one level at a time"""
        if not path:
            return ("",) + self.wire(shape, layer, design)
        element = path[0]
        cell = self.layout.cell(element.cell_inst().cell_index)
        if cell.name.startswith("VIA"):
            return ("",) + self.via(element, cell, design)
        trans = element.specific_trans()
        key = (id(design), cell.cell_index(), trans.rot, trans.disp.x, trans.disp.y)
        if cell.name in self.blocks or any(not cell.shapes(index).is_empty() for index in self.die_indexes):
            if key not in self.cache:
                self.cache[key] = self.instance_name(element, cell, design) or f"{cell.name} at {trans}"
            inner = self.blocks.get(cell.name)
            if inner is None:
                self.notes.add(f"no DEF of {cell.name}: the nets of its vias and the names of its cells are unknown")
            block, origin, net, detail = self.classify(path[1:], shape, layer, inner)
            return "/".join(part for part in (self.cache[key], block) if part), origin, net, detail
        if key not in self.cache:
            name = self.instance_name(element, cell, design)
            self.cache[key] = (cell_class(cell.name, name), f"{name or 'unnamed'} ({cell.name})")
        return ("", self.cache[key][0], None, self.cache[key][1])


def check_gds(args, names):
    if not os.path.isfile(args.gds):
        raise Unreadable(f"{args.gds}: missing")
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise Unreadable(f"{args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        raise Unreadable(f"{args.gds}: no cell {args.top}")
    if top.bbox().empty():
        raise Unreadable(f"{args.gds}: cell {args.top} is empty")

    design = None
    if args.def_file:
        design = Design(args.def_file)
        if design.name != args.top:
            raise Unreadable(f"{args.def_file}: the DEF is of {design.name}, not {args.top}")
        scale = dbu_scale(design.units, layout.dbu, args.def_file)
        outline = tuple(value * scale for value in design.die)
        source = f"DIEAREA of {args.def_file}"
    else:
        units, outline, _ = read_macro(args.lef, args.top)
        scale = dbu_scale(units, layout.dbu, args.lef)
        outline = tuple(value * scale for value in outline)
        source = f"SIZE of {args.lef}"
    blocks = {}
    for path in args.block_def:
        block = Design(path)
        if layout.cell(block.name) is None:
            raise Unreadable(f"{path}: {args.gds} has no cell {block.name}")
        blocks[block.name] = block

    # Four boxes from the outline's edges out past the layout's bounding box. A shape is taken
    # from the first of them that it reaches past, so one at a corner is counted once.
    walker = Walker(layout, names, blocks)
    groups = Groups()
    x1, y1, x2, y2 = outline
    frame = top.bbox().enlarged(1000, 1000) + kdb.Box(*outline).enlarged(1000, 1000)
    regions = {"north": kdb.Box(frame.left, y2, frame.right, frame.top),
               "south": kdb.Box(frame.left, frame.bottom, frame.right, y1),
               "east": kdb.Box(x2, y1 - 1, frame.right, y2 + 1),
               "west": kdb.Box(frame.left, y1 - 1, x1, y2 + 1)}
    layers = list(layout.layer_indexes())
    visited = 0
    for edge, region in regions.items():
        shapes = kdb.RecursiveShapeIterator(layout, top, layers, region, True)
        while not shapes.at_end():
            visited += 1
            found = shapes.shape().bbox().transformed(shapes.trans())
            box = (found.left, found.bottom, found.right, found.top)
            reach = reaches(box, outline)
            past = [name for name in EDGES if reach[name] > 0]
            if past and past[0] == edge:
                layer = walker.layer_name(shapes.layer())
                block, origin, net, detail = walker.classify(list(shapes.path()), shapes.shape(), layer, design)
                groups.add(layer, box, reach, block, origin, net, detail)
            shapes.next()

    header = [f"gds_outline: {args.label or args.gds}: {args.gds}, cell {args.top}",
              f"outline {format_box(outline, layout.dbu)} um from the {source}",
              f"{visited} shapes visited beyond the outline's edges"]
    if walker.attributed:
        header.append("instances named by " + ", ".join(f"{how} ({count})"
                                                        for how, count in sorted(walker.attributed.items())))
    if design:
        header.append("nets of wires from the GDS's net property, of vias from the DEF's routing at the via's point")
    else:
        header.append("nets of wires from the GDS's net property, vias without a net (no DEF)")
    header.extend(sorted(walker.notes))
    return report(args, groups, header, layout.dbu * 1000, args.top)


def check_abstract(args):
    units, outline, shapes = read_macro(args.abstract, args.macro)
    groups = Groups()
    for layer, box, origin, net in shapes:
        groups.add(layer, box, reaches(box, outline), "", origin, net, None)
    header = [f"gds_outline: {args.label or args.abstract}: {args.abstract}, macro {args.macro}",
              f"outline {format_box(outline, 1 / units)} um from its SIZE and ORIGIN",
              f"{len(shapes)} pin and obstruction shapes read"]
    return report(args, groups, header, 1000 / units, args.macro)


# Report

def microns(value, micron):
    return f"{Decimal(value) * Decimal(str(micron)):.3f}"


def format_box(box, micron):
    return "({} {}) ({} {})".format(*(microns(value, micron) for value in box))


def nm(value, nm_per_unit):
    text = f"{Decimal(value) * Decimal(str(nm_per_unit)):f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def describe(row, micron):
    runs = spans(row["along"])
    parts = []
    if runs:
        shown = ", ".join(f"{microns(low, micron)}-{microns(high, micron)}" for low, high in runs[:3])
        parts.append(f"{len(runs)} spans: {shown}" + (" ..." if len(runs) > 3 else ""))
    details = row["detail"].most_common(2)
    if details:
        more = len(row["detail"]) - len(details)
        parts.append(", ".join(name for name, _ in details) + (f" and {more} more" if more > 0 else ""))
    return len(runs), "; ".join(parts)


def print_table(columns, table):
    widths = [max(len(column), *(len(line[index]) for line in table)) for index, column in enumerate(columns)]
    print()
    for line in [columns] + table:
        print("  ".join(value.ljust(width) for value, width in zip(line[:-1], widths)) + "  " + line[-1])
    print()


def report(args, groups, header, nm_per_unit, cell):
    for line in header:
        print(line)
    micron = nm_per_unit / 1000
    order = {edge: index for index, edge in enumerate(EDGES)}

    # By layer and edge
    summary = {}
    for (layer, edge, _block, origin, net), row in groups.rows.items():
        entry = summary.setdefault((layer, edge), {"count": 0, "reach": 0, "nets": set(), "origins": Counter()})
        entry["count"] += row["count"]
        entry["reach"] = max(entry["reach"], row["reach"])
        entry["origins"][origin] += row["count"]
        if net:
            entry["nets"].add(net)
    table = []
    for layer, edge in sorted(summary, key=lambda key: (order.get(key[1], 9), key[1], key[0])):
        entry = summary[(layer, edge)]
        origins = ", ".join(f"{origin} {count}" for origin, count in entry["origins"].most_common())
        table.append((layer, edge, str(entry["count"]), nm(entry["reach"], nm_per_unit),
                      " ".join(sorted(entry["nets"])), origins))
    if table:
        print_table(("layer", "edge", "shapes", "reach_nm", "nets", "origins"), table)

    # By layer, edge, owner, origin and net
    columns = ("layer", "edge", "shapes", "reach_nm", "spans", "net", "origin", "in", "where")
    table = []
    for key in sorted(groups.rows, key=lambda key: (order.get(key[1], 9), key[1], key[2], key[0], key[3],
                                                    key[4] or "")):
        layer, edge, block, origin, net = key
        row = groups.rows[key]
        runs, where = describe(row, micron)
        table.append((layer, edge, str(row["count"]), nm(row["reach"], nm_per_unit), str(runs) if runs else "",
                      net or "", origin, block or cell, where))
    if table:
        print_table(columns, table)
    if args.csv:
        os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("label",) + columns)
            for line in table:
                writer.writerow((args.label or cell,) + line)

    for edge in EDGES:
        count, farthest = groups.edges[edge]
        print(f"{edge}: {count} shapes outside" + (f", up to {nm(farthest, nm_per_unit)} nm" if count else ""))
    if not groups.total():
        print(f"PASS outline: no shape of {cell} outside its outline")
        return 0
    for edge in EDGES:
        count, farthest = groups.edges[edge]
        if count:
            layers = " ".join(sorted({key[0] for key in groups.rows if edge in key[1]}))
            print(f"FAIL outline: {count} shapes outside the {edge} edge of {cell}, "
                  f"up to {nm(farthest, nm_per_unit)} nm ({layers})")
    return 1


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="The outline is the DEF's DIEAREA, or the LEF macro's SIZE placed by its ORIGIN. A shape whose "
               "edge lies on the outline is inside. Exit 0 when no shape lies outside, 1 when any does, "
               "2 when an input can't be read.")
    parser.add_argument("gds", nargs="?", help="final GDS")
    parser.add_argument("--top", help="cell of the GDS to check")
    parser.add_argument("--def", dest="def_file", help="DEF whose DIEAREA is the outline")
    parser.add_argument("--lef", help="LEF whose macro TOP gives the outline")
    parser.add_argument("--block-def", action="append", default=[],
                        help="DEF of a hardened block placed in the layout, to name what lies inside it")
    parser.add_argument("--abstract", help="LEF to check on its own")
    parser.add_argument("--macro", help="macro of the abstract")
    parser.add_argument("--tech", default=os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt"),
                        help="KLayout technology file, for the layer names")
    parser.add_argument("--csv", help="one row a group")
    parser.add_argument("--label", help="name of the run in the report and the CSV")
    args = parser.parse_args()
    if args.abstract:
        if args.gds or not args.macro:
            parser.error("--abstract takes --macro and no GDS")
    elif not (args.gds and args.top) or bool(args.def_file) == bool(args.lef):
        parser.error("a GDS takes --top and exactly one of --def and --lef")

    start = time.time()
    try:
        status = check_abstract(args) if args.abstract else check_gds(args, layer_names(args.tech))
    except Unreadable as error:
        print(f"gds_outline: ERROR {error}")
        return 2
    print(f"gds_outline: {time.time() - start:.1f} s")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        # A crash exits 2, so that it never reads as a layout with shapes outside.
        import traceback
        traceback.print_exc()
        print(f"gds_outline: ERROR {type(error).__name__}: {error}")
        sys.exit(2)
