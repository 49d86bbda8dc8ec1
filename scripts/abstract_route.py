#!/usr/bin/env python3
"""Check of a routed abstract fixture (flow/abstract_route/fixture.tcl), and the inputs of its failing
cases.

check RUN: reads the fixture's plan, the router's stage summaries and violation reports, the routed
DEF and its SPEF, the abstract and the technology LEF. It fails on a global route with overflow, on
any violation left by the detailed router, on a net whose pins the routed metal does not join, on a
bus wire off M6 or off an opening over an engine, on a via inside an engine's outline on a bus net,
on a bus net that does not cross an engine that it must cross in an opening, on an engine's signal
pin that is in no net or off the chip's tracks, and on any missing or unparsed input. It writes
RUN/check.txt with the figures of the record: the pins of each engine by edge and layer (off the
tracks, not connected), the tracks used in each gap by layer against those there, the tracks used
on each stripe over each engine, and the wire delays.

close-stripe LEF OUT: a copy of an abstract with one whole stripe's opening closed on M6.
plant RUN OUT CASE: a copy of a checked run with one fault planted, for the check's failing cases.
"""

import argparse
import math
import os
import re
import shutil
import sys
from collections import defaultdict

VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
# The platform's track grids (offset, pitch) in nm across each layer's direction
TRACKS = {"M2": (45, 36), "M3": (9, 36), "M4": (12, 48), "M5": (12, 48), "M6": (16, 64), "M7": (16, 64)}


class Fault(Exception):
    """An input that is missing or cannot be read"""


def die(message):
    sys.exit(f"abstract_route: {message}")


def read_text(path):
    if not os.path.isfile(path):
        raise Fault(f"{path}: missing")
    with open(path) as handle:
        return handle.read()


def nm(value):
    return int(round(float(value) * 1000))


# Technology LEF: wire widths and the vias' metal shapes
def read_tech(path):
    text = read_text(path)
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        match = re.search(r"^\s*TYPE ROUTING", body, re.M) and re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if match:
            widths[name] = nm(match.group(1))
    vias = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
        shapes = []
        layer = None
        for line in body.split("\n"):
            line = line.strip()
            found = re.match(r"LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found and layer:
                shapes.append((layer, *[nm(v) for v in found.groups()]))
        vias[name] = shapes
    if not widths or not vias:
        raise Fault(f"{path}: no routing layers or vias")
    return widths, vias


# The abstract: outline, signal pins and the M6 openings inside the outline
def read_abstract(path):
    text = read_text(path)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        raise Fault(f"{path}: no SIZE")
    width, height = nm(size.group(1)), nm(size.group(2))
    pins = {}
    supplies = set()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        if re.search(r"^\s*USE (POWER|GROUND) ;", body, re.M):
            supplies.add(name)
        shapes = []
        layer = None
        for line in body.split("\n"):
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found and layer:
                shapes.append((layer, *[nm(v) for v in found.groups()]))
        pins[name] = shapes
    obstruction = text[text.find("\n  OBS"):]
    bands = []
    current = None
    for line in obstruction.split("\n"):
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            current = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if found and current == "M6":
            x0, y0, x1, y1 = [nm(v) for v in found.groups()]
            bands.append((y0, y1))
    if not bands:
        raise Fault(f"{path}: no M6 obstruction")
    openings = []
    reach = 0
    for low, high in sorted(bands):
        if low > reach and reach < height:
            openings.append((reach, min(low, height)))
        reach = max(reach, high)
    if reach < height:
        openings.append((reach, height))
    return {"width": width, "height": height, "pins": pins, "supplies": supplies, "openings": openings}


# Routed DEF: components, pins, nets with their wiring
def read_def(path):
    text = read_text(path)
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise Fault(f"{path}: no COMPONENTS")
    for name, master, x, y in re.findall(r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", section.group(1)):
        components[name] = (master, int(x), int(y))
    pins = {}
    section = re.search(r"\nPINS \d+ ;\n(.*?)\nEND PINS", text, re.S)
    if not section:
        raise Fault(f"{path}: no PINS")
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", entry)
        if not (name and layer and place):
            raise Fault(f"{path}: unparsed pin: {entry[:80]}")
        px, py = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = [int(v) for v in layer.groups()[1:]]
        pins[name.group(1)] = (layer.group(1), px + x0, py + y0, px + x1, py + y1)
    vias = {}
    section = re.search(r"\nVIAS \d+ ;\n(.*?)\nEND VIAS", text, re.S)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            vias[name] = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                          re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
    nets = {}
    section = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S)
    if not section:
        raise Fault(f"{path}: no NETS")
    for entry in re.split(r";\s*\n", section.group(1) + "\n"):
        entry = entry.strip()
        if entry.endswith(";"):
            entry = entry[:-1].strip()
        if not entry:
            continue
        head = re.match(r"- (\S+)((?:\s*\( [^)]* \))*)", entry)
        if not head:
            raise Fault(f"{path}: unparsed net: {entry[:80]}")
        name = head.group(1)
        terms = re.findall(r"\( (\S+) (\S+) \)", head.group(2))
        rest = entry[head.end():]
        wiring = []
        routed = re.search(r"\+ ROUTED (.*)", rest, re.S)
        other = rest[:routed.start()] if routed else rest
        if re.sub(r"\+ USE \S+", "", other).strip():
            raise Fault(f"{path}: unparsed net {name}: {other.strip()[:80]}")
        if routed:
            for piece in re.split(r"\s+NEW\s+", routed.group(1)):
                wiring.append(parse_wire(path, name, piece.strip()))
        nets[name] = {"terms": terms, "wiring": wiring}
    return {"components": components, "pins": pins, "nets": nets, "vias": vias}


def parse_wire(path, net, piece):
    tokens = re.findall(r"\(|\)|[^\s()]+", piece)
    if not tokens:
        raise Fault(f"{path}: empty wire of {net}")
    layer = tokens[0]
    points = []
    via = None
    rect = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise Fault(f"{path}: unparsed point of {net}: {piece[:80]}")
            previous = points[-1] if points else (None, None, None)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            points.append((x, y, extension))
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index + 1)
            values = [int(v) for v in tokens[index + 2:close]]
            if len(values) != 4:
                raise Fault(f"{path}: unparsed patch of {net}: {piece[:80]}")
            rect = values
            index = close + 1
        elif re.match(r"^[A-Za-z_][\w\[\]]*$", token) and via is None and points:
            via = token
            index += 1
        else:
            raise Fault(f"{path}: unparsed wire of {net}: {piece[:80]}")
    if not points or (len(points) > 2) or (rect and len(points) != 1):
        raise Fault(f"{path}: unparsed wire of {net}: {piece[:80]}")
    return {"layer": layer, "points": points, "via": via, "rect": rect}


def net_shapes(net, widths, tech_vias, def_vias):
    """Metal rectangles of a net's wiring, and its via cuts as (x, y, name, layers)."""
    shapes = []
    cuts = []
    for wire in net["wiring"]:
        layer = wire["layer"]
        width = widths.get(layer)
        if width is None:
            raise Fault(f"no width for layer {layer}")
        points = wire["points"]
        if wire["rect"]:
            x, y, _ = points[0]
            a, b, c, d = wire["rect"]
            shapes.append((layer, x + a, y + b, x + c, y + d))
        elif len(points) == 2:
            (x0, y0, e0), (x1, y1, e1) = points
            half = width // 2
            e0 = half if e0 is None else e0
            e1 = half if e1 is None else e1
            if y0 == y1:
                low, high = (x0, e0), (x1, e1)
                if x1 < x0:
                    low, high = high, low
                shapes.append((layer, low[0] - low[1], y0 - half, high[0] + high[1], y0 + half))
            elif x0 == x1:
                low, high = (y0, e0), (y1, e1)
                if y1 < y0:
                    low, high = high, low
                shapes.append((layer, x0 - half, low[0] - low[1], x0 + half, high[0] + high[1]))
            else:
                raise Fault(f"diagonal wire on {layer}")
        if wire["via"]:
            x, y, _ = points[-1]
            definition = def_vias.get(wire["via"]) or tech_vias.get(wire["via"])
            if definition is None:
                raise Fault(f"unknown via {wire['via']}")
            layers = []
            for via_layer, a, b, c, d in definition:
                if via_layer in widths:
                    shapes.append((via_layer, x + a, y + b, x + c, y + d))
                    layers.append(via_layer)
            cuts.append((x, y, wire["via"], layers))
    return shapes, cuts


def overlaps(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def connected(pin_shapes, shapes, cuts):
    """Whether the metal joins every pin: pin_shapes is a list of shape lists, one for each pin."""
    nodes = list(shapes)
    owner = list(range(len(nodes)))
    pin_nodes = []
    for pin in pin_shapes:
        first = len(nodes)
        nodes.extend(pin)
        owner.extend(range(first, first + len(pin)))
        pin_nodes.append(list(range(first, first + len(pin))))

    def find(i):
        while owner[i] != i:
            owner[i] = owner[owner[i]]
            i = owner[i]
        return i

    def union(i, j):
        owner[find(i)] = find(j)

    for nodes_of_pin in pin_nodes:
        for i in nodes_of_pin[1:]:
            union(nodes_of_pin[0], i)
    by_layer = defaultdict(list)
    for i, shape in enumerate(nodes):
        by_layer[shape[0]].append(i)
    for members in by_layer.values():
        members.sort(key=lambda i: nodes[i][1])
        for position, i in enumerate(members):
            a = nodes[i]
            for j in members[position + 1:]:
                b = nodes[j]
                if b[1] > a[3]:
                    break
                if overlaps(a, b):
                    union(i, j)
    # a via's metal shapes are one piece
    for x, y, _name, layers in cuts:
        touching = [i for i, shape in enumerate(nodes) if shape[0] in layers and
                    shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]]
        for i in touching[1:]:
            union(touching[0], i)
    roots = {find(nodes_of_pin[0]) for nodes_of_pin in pin_nodes}
    return len(roots) == 1


def read_plan(path):
    plan = {"engines": {}, "stripes": [], "gaps": [], "edges": {}}
    for line in read_text(path).split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "engine":
            plan["engines"][fields[1]] = (nm(fields[2]), nm(fields[3]))
        elif fields[0] == "stripe":
            index, kind, row = int(fields[1]), fields[2], fields[3]
            plan["stripes"].append({"index": index, "kind": kind, "row": row, "count": int(fields[6]),
                                    "e0_usable": int(fields[7]), "e2_usable": int(fields[8]),
                                    "through": int(fields[9]), "whole_through": fields[10] == "1"})
        elif fields[0] == "gap":
            plan["gaps"].append({"name": fields[1], "left": fields[2], "right": fields[3], "end": fields[4],
                                 "x0": nm(fields[5]), "x1": nm(fields[6]), "pins": int(fields[7]) + int(fields[8])})
        elif fields[0] == "edge":
            plan["edges"][fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[0] in ("abstract", "die_um", "exits", "nets", "placement"):
            plan[fields[0]] = fields[1:]
        else:
            raise Fault(f"{path}: unparsed line: {line}")
    if len(plan["engines"]) != 3 or not plan["stripes"]:
        raise Fault(f"{path}: no engines or stripes")
    if sorted(plan["edges"]) != ["east", "north", "south", "west"] or "placement" not in plan:
        raise Fault(f"{path}: not every edge or no placement")
    return plan


def read_summary(path):
    summary = {}
    for line in read_text(path).split("\n"):
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        if key not in ("global_route", "global_route_seconds", "detailed_route_seconds", "detailed_route_calls",
                       "detailed_route", "extraction"):
            raise Fault(f"{path}: unparsed line: {line}")
        summary[key] = value
    for key in ("global_route", "detailed_route_seconds", "detailed_route", "extraction"):
        if key not in summary:
            raise Fault(f"{path}: no {key}")
    return summary


def count_violations(path):
    """Violations of a detailed routing report by kind and by the group of their first net; every
    line must be one of its four kinds."""
    text = read_text(path)
    count = 0
    kinds = {}
    groups = defaultdict(int)
    for line in text.split("\n"):
        if not line.strip():
            continue
        found = re.match(r"violation type: (.*)$", line)
        if found:
            count += 1
            kinds[found.group(1)] = kinds.get(found.group(1), 0) + 1
            continue
        found = re.match(r"\s+srcs:\s*(\S*)", line)
        if found:
            net = re.match(r"net:([a-z]+)_", found.group(1))
            groups[net.group(1) if net else "other"] += 1
        elif not re.match(r"\s+(comment:|bbox = )", line):
            raise Fault(f"{path}: unparsed line: {line[:80]}")
    return count, kinds, groups


# Wire delay: Elmore delay of the extracted wire from one node to another, couplings taken to ground
def elmore(spef_net, source, target):
    caps = defaultdict(float)
    edges = defaultdict(list)
    for node, value in spef_net["caps"]:
        caps[node] += value
    for a, b, value in spef_net["res"]:
        edges[a].append((b, value))
        edges[b].append((a, value))
    if source not in edges or target not in edges:
        raise Fault(f"net {spef_net['name']}: no node {source if source not in edges else target}")
    parent = {source: (None, 0.0)}
    order = [source]
    for node in order:
        for other, value in edges[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = dict(caps)
    for node in reversed(order[1:]):
        downstream[parent[node][0]] = downstream.get(parent[node][0], 0.0) + downstream.get(node, 0.0)
    delay = 0.0
    resistance = 0.0
    node = target
    if node not in parent:
        raise Fault(f"net {spef_net['name']}: {target} not reached from {source}")
    while parent[node][0] is not None:
        up, value = parent[node]
        delay += value * downstream.get(node, 0.0)
        resistance += value
        node = up
    total = sum(caps.values())
    return delay, resistance, total


def read_spef(path, wanted):
    text = read_text(path)
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.find("*D_NET")], re.M))
    result = {}
    for match in re.finditer(r"^\*D_NET \*(\d+) \S+\n(.*?)^\*END", text, re.S | re.M):
        name = names.get(match.group(1))
        if name not in wanted:
            continue
        body = match.group(2)
        caps = []
        res = []
        section = None
        for line in body.split("\n"):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
                continue
            if section == "*CAP":
                if len(fields) == 3:
                    caps.append((fields[1], float(fields[2])))
                elif len(fields) == 4:
                    caps.append((fields[1], float(fields[3])))
            elif section == "*RES" and len(fields) == 4:
                res.append((fields[1], fields[2], float(fields[3])))
        result[name] = {"name": name, "caps": caps, "res": res}
    return result, names


def check(args):
    run = args.run
    plan = read_plan(os.path.join(run, "plan.txt"))
    widths, tech_vias = read_tech(args.tech)
    abstract = read_abstract(args.lef)
    failures = []
    lines = []

    # Router's own summaries and reports
    for stage in ("bus", "ports"):
        summary = read_summary(os.path.join(run, f"route_{stage}.txt"))
        violations, kinds, groups = count_violations(os.path.join(run, f"drt_{stage}.rpt"))
        lines.append(f"{stage}_global_route {summary['global_route']}")
        lines.append(f"{stage}_detailed_route_seconds {summary['detailed_route_seconds']}")
        lines.append(f"{stage}_violations {violations}" + (f" ({', '.join(f'{k}: {v}' for k, v in sorted(kinds.items()))})" if kinds else ""))
        if groups:
            lines.append(f"{stage}_violations_by_net " + " ".join(f"{k} {v}" for k, v in sorted(groups.items())))
        if summary["global_route"] != "ok" and not (stage == "bus" and summary["global_route"] == "planned"):
            failures.append(f"{stage} stage: global route with overflow ({summary['global_route']})")
        if summary["detailed_route"] != "ok":
            failures.append(f"{stage} stage: the detailed router {summary['detailed_route']} (log_{stage}.txt)")
        if violations:
            failures.append(f"{stage} stage: {violations} routing violations")
        if stage == "ports" and summary["extraction"] != "ok":
            failures.append(f"extraction: {summary['extraction']}")

    design = read_def(os.path.join(run, "routed.def"))
    engines = {}
    for name, (x, y) in plan["engines"].items():
        component = design["components"].get(name)
        if component is None or component[1:] != (x, y):
            raise Fault(f"routed.def: engine {name} not at its planned place")
        engines[name] = (x, y, x + abstract["width"], y + abstract["height"])

    def pin_shapes(term):
        kind, pin = term
        if kind == "PIN":
            if pin not in design["pins"]:
                raise Fault(f"routed.def: no pin {pin}")
            return [design["pins"][pin]]
        x0, y0, _, _ = engines[kind]
        if pin not in abstract["pins"]:
            raise Fault(f"abstract: no pin {pin}")
        return [(layer, x0 + a, y0 + b, x0 + c, y0 + d) for layer, a, b, c, d in abstract["pins"][pin]]

    stripes = {stripe["index"]: stripe for stripe in plan["stripes"]}
    openings = abstract["openings"]
    planned = read_abstract(args.plan_lef)["openings"] if args.plan_lef else openings
    if len(planned) != len(stripes):
        raise Fault(f"the plan's abstract has {len(planned)} openings, the plan {len(stripes)} stripes")
    opens = []
    bus_faults = []
    stripe_tracks = defaultdict(set)
    all_shapes = []
    bus_nets = 0
    for name, net in design["nets"].items():
        shapes, cuts = net_shapes(net, widths, tech_vias, design["vias"])
        all_shapes.append((name, shapes))
        if len(net["terms"]) < 2:
            raise Fault(f"routed.def: net {name} has {len(net['terms'])} pins")
        if not connected([pin_shapes(term) for term in net["terms"]], shapes, cuts):
            opens.append(name)
        found = re.match(r"bus_s(\d+)_n(\d+)(_[jc])?$", name)
        if not found:
            continue
        bus_nets += 1
        stripe = stripes[int(found.group(1))]
        suffix = found.group(3)
        must_cross = {None: ["e0", "e1"], "_c": ["e2"], "_j": ["e2"] if stripe["whole_through"] and any(
            term == ("PIN", f"bus_s{stripe['index']}_n{found.group(2)}_e") for term in net["terms"]) else []}[suffix]
        for engine, (x0, y0, x1, y1) in engines.items():
            inside = [s for s in shapes if s[1] < x1 and s[3] > x0 and s[2] < y1 and s[4] > y0]
            for x, y, via, _layers in cuts:
                if x0 < x < x1 and y0 < y < y1:
                    bus_faults.append(f"{name}: via {via} inside {engine} at ({x / 1000:.3f}, {y / 1000:.3f})")
            covered = defaultdict(list)
            for layer, a, b, c, d in inside:
                if layer != "M6":
                    bus_faults.append(f"{name}: {layer} inside {engine} at ({a / 1000:.3f}, {b / 1000:.3f})")
                    continue
                if not any(y0 + low <= b and d <= y0 + high for low, high in openings):
                    bus_faults.append(f"{name}: M6 off the openings of {engine} at y {b / 1000:.3f} to {d / 1000:.3f}")
                    continue
                home = [k for k, (low, high) in enumerate(planned) if y0 + low <= b and d <= y0 + high]
                if not home:
                    raise Fault(f"{name}: M6 over {engine} in an opening that the plan does not have")
                covered[home[0]].append((a, c))
                stripe_tracks[(engine, home[0])].add((b + d) // 2)
            if engine in must_cross:
                crossed = False
                for spans in covered.values():
                    reach = x0
                    for a, c in sorted(spans):
                        if a <= reach:
                            reach = max(reach, c)
                    crossed = crossed or reach >= x1
                if not crossed:
                    bus_faults.append(f"{name}: does not cross {engine} in an opening")
    if opens:
        failures.append(f"{len(opens)} nets not connected: {' '.join(sorted(opens)[:5])}")
    if bus_faults:
        failures.append(f"{len(bus_faults)} bus faults: {'; '.join(bus_faults[:5])}")
    lines.append(f"nets {len(design['nets'])} bus {bus_nets} not_connected {len(opens)} bus_faults {len(bus_faults)}")

    # Every signal pin of every edge: in a net, on the chip's tracks, and reached
    net_of = {}
    for name, net in design["nets"].items():
        for kind, pin in net["terms"]:
            if kind in engines:
                net_of[(kind, pin)] = name
    open_nets = set(opens)
    tally = defaultdict(lambda: [0, 0, 0, 0])
    for engine, (x0, y0, _x1, _y1) in sorted(engines.items()):
        for pin, shapes in sorted(abstract["pins"].items()):
            if pin in abstract["supplies"]:
                continue
            for layer, a, b, c, d in shapes:
                edge = ("west" if a == 0 else "east" if c == abstract["width"] else
                        "south" if b == 0 else "north" if d == abstract["height"] else None)
                if edge is None:
                    raise Fault(f"abstract: pin {pin} is on no edge")
                if layer not in TRACKS:
                    raise Fault(f"abstract: pin {pin} on {layer}, which has no track grid here")
                offset, pitch = TRACKS[layer]
                centre = x0 + (a + c) // 2 if layer in VERTICAL else y0 + (b + d) // 2
                counts = tally[(engine, edge, layer)]
                counts[0] += 1
                counts[1] += (centre - offset) % pitch != 0
                counts[2] += (engine, pin) not in net_of
                counts[3] += net_of.get((engine, pin)) in open_nets
    for (engine, edge, layer), counts in sorted(tally.items()):
        lines.append(f"pins {engine} {edge} {layer} total {counts[0]} off_track {counts[1]} in_no_net {counts[2]} "
                     f"not_connected {counts[3]}")
    off_track = sum(counts[1] for counts in tally.values())
    unrouted = sum(counts[2] for counts in tally.values())
    if unrouted:
        failures.append(f"{unrouted} engine pins in no net")
    if off_track:
        failures.append(f"{off_track} engine pins off the chip's tracks")

    # Tracks used on each stripe over each engine
    for index, stripe in sorted(stripes.items()):
        used = [len(stripe_tracks[(engine, index)]) for engine in ("e0", "e1", "e2")]
        expected = [stripe["count"], stripe["count"], stripe["through"]]
        lines.append(f"stripe {index} {stripe['kind']} {stripe['row']} used {used[0]} {used[1]} {used[2]} "
                     f"planned {expected[0]} {expected[1]} {expected[2]}")
        if used != expected:
            failures.append(f"stripe {index}: tracks used {used} over e0, e1, e2, planned {expected}")

    # Use of each gap: wires that cross its densest cut, by layer, against the tracks there
    for gap in plan["gaps"]:
        left, right = engines[gap["left"]], engines[gap["right"]]
        gx0, gx1 = gap["x0"], gap["x1"]
        gy0, gy1 = max(left[1], right[1]), min(left[3], right[3])
        verticals = defaultdict(list)
        horizontals = defaultdict(set)
        middle = (gx0 + gx1) // 2
        for name, shapes in all_shapes:
            for layer, a, b, c, d in shapes:
                if layer not in TRACKS or c <= gx0 or a >= gx1:
                    continue
                if layer in VERTICAL and d - b > c - a:
                    verticals[layer].append(((a + c) // 2, b, d))
                elif layer not in VERTICAL and c - a > d - b and a <= middle <= c and gy0 < b and d < gy1:
                    horizontals[layer].add((b + d) // 2)
        best = (0, None, {})
        for y in range(gy0 + 250, gy1, 500):
            counts = {layer: len({x for x, b, d in wires if b <= y <= d}) for layer, wires in verticals.items()}
            total = sum(counts.values())
            if total > best[0]:
                best = (total, y, counts)
        parts = []
        for layer in ("M3", "M5", "M7"):
            offset, pitch = TRACKS[layer]
            available = (gx1 - offset) // pitch - (gx0 - offset + pitch - 1) // pitch + 1
            parts.append(f"{layer} {best[2].get(layer, 0)}/{available}")
        lines.append(f"gap {gap['name']} width_um {(gx1 - gx0) / 1000:.2f} pins {gap['pins']} densest_cut_y_um "
                     f"{(best[1] or 0) / 1000:.2f} wires {best[0]} " + " ".join(parts))
        parts = []
        for layer in ("M2", "M4", "M6"):
            offset, pitch = TRACKS[layer]
            available = (gy1 - offset) // pitch - (gy0 - offset + pitch - 1) // pitch + 1
            parts.append(f"{layer} {len(horizontals[layer])}/{available}")
        lines.append(f"gap {gap['name']} across_middle " + " ".join(parts))

    # Wire delays from the router's extraction: the Elmore delay of the wire alone (no driver, no
    # pin load), from the repeater pin 2 um west of e2 to the die's east edge for a bit across e2,
    # and from the engine's pin to the fixture's pin beyond the gap's end for a port
    lengths = {name: sum(max(c - a, d - b) for layer, a, b, c, d in shapes if layer in TRACKS)
               for name, shapes in all_shapes}
    port_nets = [name for name in design["nets"] if re.match(r"(wide|narrow|north|south|west|east)_e\d_", name)]
    cross_nets = [name for name in design["nets"] if re.match(r"bus_s\d+_n\d+_c$", name)]
    try:
        spef, names = read_spef(os.path.join(run, "routed.spef"), set(port_nets + cross_nets))
        if len(spef) != len(port_nets) + len(cross_nets):
            raise Fault(f"routed.spef: {len(port_nets) + len(cross_nets) - len(spef)} nets missing")
    except Fault as error:
        failures.append(f"no wire delays: {error}")
        spef = None
    worst = {}
    if spef is not None:
        index_of = {name: index for index, name in names.items()}
        for name in cross_nets:
            net = design["nets"][name]
            source = [pin for kind, pin in net["terms"] if kind == "PIN" and pin.endswith("_b2")]
            target = [pin for kind, pin in net["terms"] if kind == "PIN" and pin.endswith("_e")]
            delay, resistance, cap = elmore(spef[name], source[0], target[0])
            if delay > worst.get("bus", (0,))[0]:
                worst["bus"] = (delay, name, resistance, cap)
        for name in port_nets:
            net = design["nets"][name]
            engine_term = [f"*{index_of[kind]}:{pin}" for kind, pin in net["terms"] if kind != "PIN"]
            fixture_term = [pin for kind, pin in net["terms"] if kind == "PIN"]
            delay, resistance, cap = elmore(spef[name], engine_term[0], fixture_term[0])
            key = name.split("_")[0]
            if delay > worst.get(key, (0,))[0]:
                worst[key] = (delay, name, resistance, cap)
    for key, (delay, name, resistance, cap) in sorted(worst.items()):
        lines.append(f"wire_delay {key} {name} length_um {lengths[name] / 1000:.1f} elmore_ps {delay:.1f} "
                     f"resistance_ohm {resistance:.0f} capacitance_ff {cap * 1000:.1f}")

    lines.append("result " + ("FAIL" if failures else "PASS"))
    with open(os.path.join(run, "check.txt"), "w") as out:
        out.write("# Written by scripts/abstract_route.py check\n" + "\n".join(lines) + "\n")
        for failure in failures:
            out.write(f"fail {failure}\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"abstract_route: FAIL {failure}")
    return 1 if failures else 0


def close_stripe(args):
    text = read_text(args.lef)
    abstract = read_abstract(args.lef)
    low, high = abstract["openings"][args.stripe]
    if high - low < 1000:
        die(f"opening {args.stripe} is a part stripe")
    band = f"     RECT 0 {low / 1000:.3f} {abstract['width'] / 1000:g} {high / 1000:.3f} ;\n"
    marker = "    LAYER M6 DESIGNRULEWIDTH 0.032 ;\n"
    if marker not in text:
        marker = "    LAYER M6 ;\n"
    first = text.find(marker, text.find("\n  OBS"))
    if first < 0:
        die(f"{args.lef}: no M6 obstruction")
    text = text[:first + len(marker)] + band + text[first + len(marker):]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"close-stripe: {args.out} closes opening {args.stripe} ({low / 1000:.3f} to {high / 1000:.3f} um)")


def plant(args):
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.run, args.out)
    routed = os.path.join(args.out, "routed.def")
    text = read_text(routed)
    if args.case == "violation":
        with open(os.path.join(args.out, "drt_ports.rpt"), "a") as out:
            out.write("violation type: Short\n\tsrcs: net:bus_s8_n0 net:bus_s8_n1\n"
                      "\tbbox = (100.0000, 67.0000) - (100.0320, 67.0320) on Layer M6\n")
    elif args.case == "open":
        # the first wire of the first port net goes
        found = re.search(r"\n    - (wide_\S+) .*?\+ ROUTED (\S+ \( [^)]* \) \( [^)]* \))\s*\n\s*NEW ", text, re.S)
        if not found:
            die("plant open: no port net with two wires")
        start, end = found.span(2)
        newline = text.index("NEW ", end)
        text = text[:start] + text[newline + 4:]
    elif args.case in ("off-opening", "via-inside"):
        # on bus_s8_n0's long M6 wire over e0 and e1
        block = re.search(r"\n    - bus_s8_n0 .*?(?=\n    - )", text, re.S)
        wires = re.findall(r"M6 \( (\d+) (\d+) \) \( (\d+) \* \)", block.group(0)) if block else []
        wires = [(int(a), int(b), int(c)) for a, b, c in wires if int(c) - int(a) > 100000]
        if not wires:
            die(f"plant {args.case}: bus_s8_n0 has no long M6 wire")
        x0, y, x1 = wires[0]
        middle = 170000  # over e0, which spans x 19.15 to 321.82 um
        if not x0 < middle < x1:
            die(f"plant {args.case}: bus_s8_n0's wire does not reach x 170 um")
        if args.case == "off-opening":
            addition = f"\n      NEW M6 ( {middle} {y} ) ( * {y + 3000} )"
        else:
            addition = f"\n      NEW M6 ( {middle} {y} ) VIA56"
        end = block.end()
        text = text[:end].rstrip(" ;\n") + addition + " ;" + text[end:]
    elif args.case == "no-net":
        # the north edge's core_clk of e0 leaves the fixture
        found = re.search(r"\n    - north_e0_core_clk \( .*?;(?=\n)", text, re.S)
        if not found:
            die("plant no-net: no net north_e0_core_clk")
        text = text[:found.start()] + text[found.end():]
    elif args.case == "missing-report":
        os.remove(os.path.join(args.out, "drt_ports.rpt"))
    elif args.case == "unparsed-report":
        with open(os.path.join(args.out, "drt_bus.rpt"), "a") as out:
            out.write("the report goes on in a form that the check does not know\n")
    with open(routed, "w") as out:
        out.write(text)
    print(f"plant: {args.out} with {args.case}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("check")
    run.add_argument("run")
    run.add_argument("--lef", required=True)
    run.add_argument("--tech", required=True)
    run.add_argument("--plan-lef", help="abstract of the plan's stripes, where it is not the routed one")
    closing = sub.add_parser("close-stripe")
    closing.add_argument("lef")
    closing.add_argument("out")
    closing.add_argument("--stripe", type=int, default=8)
    planting = sub.add_parser("plant")
    planting.add_argument("run")
    planting.add_argument("out")
    planting.add_argument("case", choices=["violation", "open", "off-opening", "via-inside", "no-net",
                                           "missing-report", "unparsed-report"])
    args = parser.parse_args()
    try:
        if args.command == "check":
            sys.exit(check(args))
        elif args.command == "close-stripe":
            close_stripe(args)
        else:
            plant(args)
    except (Fault, ValueError, KeyError, IndexError) as error:
        die(f"FAIL cannot check: {error}")


if __name__ == "__main__":
    main()
