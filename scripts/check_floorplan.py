#!/usr/bin/env python3
"""Hold a placed slice to its floorplan and scan targets."""

import argparse
import fnmatch
import gzip
import os
import re
import sys

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
ASPECT = (1.45, 1.55)


class Unreadable(Exception):
    pass


# Flow settings
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    for key in ("key_master", "bind_master", "macro_halo", "reserved_layer", "reserved_group_tracks",
                "reserved_track_pitch", "scan_chains", "scan_in_port", "scan_out_port", "scan_clock",
                "signal_layers"):
        if key not in settings:
            raise Unreadable(f"{path}: no setting {key}")
    return settings


# LEF: sizes, classes and pin directions
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# DEF
def statements(text, section):
    match = re.search(rf"^{section}\b[^;]*;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return None
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        text = opener(path, "rt").read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if statements(text, section) is None:
            raise Unreadable(f"{path}: no {section} section")

    design["components"] = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed component: {item[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][name] = {"master": master, "place": location}

    design["pins"] = {}
    for item in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
        if not match:
            raise Unreadable(f"{path}: unparsed pin: {item[:80]}")
        special = "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item
        layers = re.findall(r"LAYER\s+(\w+)", item)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        design["pins"][match.group(1)] = {"net": match.group(2), "special": special, "layers": layers,
                                          "place": location}

    design["nets"] = {}
    design["wires"] = []
    for item in statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed net: {item[:80]}")
        name, rest = match.groups()
        body = rest.split("+", 1)[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        for chunk in re.split(r"\b(?:ROUTED|NEW)\s+", rest)[1:]:
            words = chunk.split()
            layer = words[0]
            points = []
            x = y = None
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", chunk):
                x = x if px == "*" else int(px) / scale
                y = y if py == "*" else int(py) / scale
                points.append((x, y))
            box = None
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", chunk)
            if rect and points:
                dx1, dy1, dx2, dy2 = (int(v) / scale for v in rect.groups())
                box = (points[0][0] + dx1, points[0][1] + dy1, points[0][0] + dx2, points[0][1] + dy2)
            elif points:
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                box = (min(xs), min(ys), max(xs), max(ys))
            design["wires"].append((name, layer, box))
            # A via from M5 lands on M6 at its point.
            if len(points) == 1 and re.search(r"\)\s*(VIA56|via5_6\w*)", chunk):
                x, y = points[0]
                design["wires"].append((name, "M6", (x, y, x, y)))

    design["special"] = []
    for item in statements(text, "SPECIALNETS"):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                item):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design["special"].append((layer, int(width) / scale, int(x1) / scale, int(y1) / scale,
                                      int(x2) / scale, int(y2) / scale))

    design["blockages"] = []
    for item in statements(text, "BLOCKAGES") or []:
        match = re.match(r"-\s+LAYER\s+(\w+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         item, re.S)
        if match:
            layer = match.group(1)
            design["blockages"].append((layer,) + tuple(int(v) / scale for v in match.groups()[1:]))
    return design


def box_of(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else None


# Checks
def check(design, masters, settings, target, tolerance):
    failures = []
    figures = {}
    die = design["die"]
    components = design["components"]
    halo = float(settings["macro_halo"])

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        raise Unreadable("masters without LEF: " + " ".join(unknown[:5]))
    unplaced = [n for n, c in components.items() if c["place"] is None]
    if unplaced:
        failures.append(f"placement: {len(unplaced)} components unplaced, such as {unplaced[0]}")
        return failures, figures

    # Macros and their orientation
    def macros(master):
        return [n for n in sorted(components, key=natural) if components[n]["master"] == master]

    keys = macros(settings["key_master"])
    binds = macros(settings["bind_master"])
    if len(keys) != 4 or len(binds) != 4:
        failures.append(f"macros: {len(keys)} key and {len(binds)} binding macros, expected 4 and 4")
        return failures, figures
    expected = dict(zip(keys, ["MY", "R0", "MY", "R0"]))
    expected.update(zip(binds, ["MY", "MY", "R0", "R0"]))
    for name, orient in expected.items():
        actual = ORIENT.get(components[name]["place"][2], components[name]["place"][2])
        if actual != orient:
            failures.append(f"macros: {name} is {actual}, the floorplan says {orient}")
    boxes = {n: box_of(components[n], masters) for n in keys + binds}
    for name, box in boxes.items():
        if abs(box[3] - die[3]) > 0.1 and name not in (binds[1], binds[3]):
            failures.append(f"macros: {name} is not on the north edge")
        if box[0] < die[0] - 1e-6 or box[2] > die[2] + 1e-6 or box[1] < die[1] - 1e-6 or box[3] > die[3] + 1e-6:
            failures.append(f"macros: {name} lies outside the die")
    order = sorted(keys + binds, key=lambda n: boxes[n][0])
    columns = [order[0:1], order[1:2], order[2:4], order[4:6], order[6:7], order[7:8]]
    want = [[keys[0]], [keys[1]], sorted(binds[0:2]), sorted(binds[2:4]), [keys[2]], [keys[3]]]
    if [sorted(c) for c in columns] != want:
        failures.append("macros: the columns west to east are not K0, K1, B0/B1, B2/B3, K2, K3")

    # Keep-outs
    halos = {n: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for n, b in boxes.items()}
    intruders = []
    cell_area = 0.0
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        box = box_of(component, masters)
        if any(overlap(box, h) for h in halos.values()):
            intruders.append(name)
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        cell_area += (box[2] - box[0]) * (box[3] - box[1])
    if intruders:
        failures.append(f"keep-outs: {len(intruders)} cells within {halo} um of a macro, such as {intruders[0]}")

    # Utilization
    core = (die[2] - die[0]) * (die[3] - die[1])
    clipped = [(max(h[0], die[0]), max(h[1], die[1]), min(h[2], die[2]), min(h[3], die[3])) for h in halos.values()]
    free = core - union_area(clipped)
    utilization = 100.0 * cell_area / free
    figures["utilization_pct"] = round(utilization, 1)
    figures["outline_um"] = f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}"
    if abs(utilization - target) > tolerance:
        failures.append(f"utilization: {utilization:.1f}% of the area left after macros and halos, target {target}% +- {tolerance}")

    # Outline about 2:3, long edge to the south
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    figures["aspect"] = round(aspect, 3)
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        failures.append(f"outline: width over height {aspect:.3f}, outside {ASPECT[0]} to {ASPECT[1]}")

    # Pins on the south edge
    signal_pins = {n: p for n, p in design["pins"].items() if not p["special"]}
    off_edge = [n for n, p in signal_pins.items() if p["place"] is None or abs(p["place"][1] - die[1]) > 0.5]
    if off_edge:
        failures.append(f"pins: {len(off_edge)} pins off the south edge, such as {off_edge[0]}")

    # Routing layers
    top_layer = layer_number(settings["signal_layers"].split("-")[-1])
    high = [w for w in design["wires"] if (layer_number(w[1]) or 0) > top_layer]
    high += [("special",) + s for s in design["special"] if (layer_number(s[0]) or 0) > top_layer]
    high += [(n, l) for n, p in design["pins"].items() for l in p["layers"] if (layer_number(l) or 0) > top_layer]
    if high:
        failures.append(f"layers: {len(high)} shapes above M{top_layer}, such as {high[0][:2]}")

    # Reserved M6 stripes
    layer = settings["reserved_layer"]
    group = int(settings["reserved_group_tracks"]) * float(settings["reserved_track_pitch"])
    period = 3 * group
    middle = (die[1] + die[3]) / 2
    stripes = []
    step = -int((middle - die[1]) / period) - 1
    while middle + step * period - group / 2 < die[3]:
        low = max(die[1], middle + step * period - group / 2)
        top = min(die[3], middle + step * period + group / 2)
        if top > low:
            stripes.append((die[0], low, die[2], top))
        step += 1
    figures["reserved_stripes"] = len(stripes)
    blocked = [b for b in design["blockages"] if b[0] == layer]
    for stripe in stripes:
        if not any(b[1] <= stripe[0] + 0.01 and b[2] <= stripe[1] + 0.01 and b[3] >= stripe[2] - 0.01
                   and b[4] >= stripe[3] - 0.01 for b in blocked):
            failures.append(f"reserved: no {layer} routing blockage covers the stripe at y {stripe[1]:.3f}")
    for shape in design["special"]:
        if shape[0] != layer:
            continue
        _, width, x1, y1, x2, y2 = shape
        box = (min(x1, x2) - (width / 2 if y1 == y2 else 0), min(y1, y2) - (width / 2 if x1 == x2 else 0),
               max(x1, x2) + (width / 2 if y1 == y2 else 0), max(y1, y2) + (width / 2 if x1 == x2 else 0))
        if any(overlap(box, s) for s in stripes):
            failures.append(f"reserved: a {layer} strap at y {y1:.3f} lies in a reserved stripe")
            break
    # Half a wire width or a via's landing beside a stripe already counts.
    reach = 0.04
    on_layer = [w for w in design["wires"] if w[1] == layer and (w[2] is None or any(
        overlap((w[2][0] - reach, w[2][1] - reach, w[2][2] + reach, w[2][3] + reach), s) for s in stripes))]
    figures["signal_wires_" + layer] = len([w for w in design["wires"] if w[1] == layer])
    if on_layer:
        failures.append(f"reserved: {len(on_layer)} signal wires on {layer} within the stripes, such as net {on_layer[0][0]}")

    # Scan chains
    failures += check_chains(design, masters, settings, figures)
    return failures, figures


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


def check_chains(design, masters, settings, figures):
    failures = []
    components = design["components"]
    pin_net = {}
    loads = {}
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, "")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [p for i, p in design["nets"][net] if i == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            source, _pin = driver[net]
            master = components[source]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((source, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((source, "A"))
            else:
                return f"{source}/{_pin}"
        return None

    # Scan inputs and ports that a net reaches, through repair buffers
    def reach(net):
        flops = []
        ports = []
        todo = [net]
        for _ in range(64):
            if not todo:
                break
            current = todo.pop()
            ports += [p for i, p in design["nets"].get(current, []) if i == "PIN"]
            for inst, pin in loads.get(current, []):
                master = components[inst]["master"]
                if pin == "SI" and inst in scan_flops:
                    flops.append(inst)
                elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A":
                    output = [p for p, d in masters[master]["pins"].items() if d == "OUTPUT"]
                    if output and (inst, output[0]) in pin_net:
                        todo.append(pin_net[(inst, output[0])])
        return flops, ports

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    plain_flops = [n for n, c in components.items() if re.match(r"DFF", c["master"])]

    # A spare flop has its clock tied low until a change wires it in, so it joins no chain.
    def clock_tied(inst):
        net = pin_net.get((inst, "CLK"))
        return net in driver and components[driver[net][0]]["master"].startswith("TIE")

    tied = [n for n in plain_flops if clock_tied(n)]
    plain_flops = [n for n in plain_flops if n not in tied]
    figures["flops_clock_tied"] = len(tied)
    if plain_flops:
        failures.append(f"scan: {len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    chains = int(settings["scan_chains"])
    seen = set()
    lengths = []
    for chain in range(chains):
        start = port_net.get(f"{settings['scan_in_port']}[{chain}]") or port_net.get(f"{settings['scan_in_port']}\\[{chain}\\]")
        end_port = f"{settings['scan_out_port']}[{chain}]"
        if start is None:
            failures.append(f"scan: chain {chain} has no net on its scan input")
            continue
        net = start
        length = 0
        last = None
        while True:
            nexts, ports = reach(net)
            if any(p.replace("\\", "") == end_port for p in ports):
                break
            if len(nexts) != 1:
                failures.append(f"scan: chain {chain} breaks after {length} flops at net {net}")
                last = None
                break
            flop = nexts[0]
            if flop in seen:
                failures.append(f"scan: chain {chain} loops at {flop}")
                break
            seen.add(flop)
            root = clock_root(flop)
            if root != settings["scan_clock"]:
                failures.append(f"scan: {flop} in chain {chain} is clocked from {root}, not {settings['scan_clock']}")
            if pin_net.get((flop, "SE")) != port_net.get(settings.get("scan_enable_port", "scan_en")) and \
               driver.get(pin_net.get((flop, "SE"))) is None:
                failures.append(f"scan: {flop} has no scan enable")
            last = flop
            length += 1
            net = pin_net.get((flop, "QN"))
            if net is None:
                failures.append(f"scan: {flop} drives nothing")
                break
        lengths.append(length)
        if last and re.search(r"sync.*stage1", last):
            failures.append(f"scan: chain {chain} ends on the synchronizer stage {last}")
    figures["scan_chain_lengths"] = lengths
    missing = scan_flops - seen
    if missing:
        failures.append(f"scan: {len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/rpm_slice/settings.tcl")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--pending", help="open items; rows NAME_floorplan_CHECK let that check stand open")
    parser.add_argument("--name", default="rpm_slice")
    args = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = args.lef or [os.path.join(platform, f) for f in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef")]
    try:
        for path in lefs + [args.settings, args.def_file]:
            if not os.path.isfile(path):
                raise Unreadable(f"{path}: no such file")
        settings = read_settings(args.settings)
        masters = read_lef(lefs)
        design = read_def(args.def_file)
        failures, figures = check(design, masters, settings, args.utilization, args.tolerance)
    except Unreadable as error:
        print(f"check_floorplan: ERROR {error}")
        return 2
    pending = set()
    if args.pending:
        if not os.path.isfile(args.pending):
            print(f"check_floorplan: ERROR {args.pending}: no such file")
            return 2
        prefix = f"{args.name}_floorplan_"
        for line in open(args.pending):
            words = line.split()
            if words and words[0].startswith(prefix):
                pending.add(words[0][len(prefix):])
    failed_checks = {failure.split(":")[0] for failure in failures}
    for key, value in figures.items():
        print(f"check_floorplan: {key} {value}")
    for failure in failures:
        verdict = "OPEN" if failure.split(":")[0] in pending else "FAIL"
        print(f"check_floorplan: {verdict} {failure}")
    stale = sorted(pending - failed_checks)
    for item in stale:
        print(f"check_floorplan: FAIL pending row {args.name}_floorplan_{item} covers a check that passes")
    hard = [f for f in failures if f.split(":")[0] not in pending] + stale
    print("check_floorplan: " + ("FAIL" if hard else "OPEN" if failures else "PASS"))
    return 1 if hard else 0


if __name__ == "__main__":
    sys.exit(main())
