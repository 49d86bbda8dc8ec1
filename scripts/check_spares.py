#!/usr/bin/env python3
"""Spare cells of a routed DEF: inputs tied through tie cells, outputs open, the same mix in every cluster."""

import argparse
import collections
import os
import re
import sys

SPARE = re.compile(r"^spare_(c\d+)_(\w+)$")
TIE = re.compile(r"^spare_tie_(c\d+)_(\w+)$")


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# Pin directions of the cell masters
def directions(paths):
    pins = {}
    for path in paths:
        text = read(path)
        for macro, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            cell = pins.setdefault(macro, {})
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE (\w+)", pin_body, re.M)
                direction = re.search(r"^\s*DIRECTION (\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise Unreadable(f"{path}: pin {pin} of {macro} has no DIRECTION")
                cell[pin] = direction.group(1)
    return pins


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no {name} section")
    return found.group(1)


def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS line")
    scale = float(units.group(1))
    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component {' '.join(words)[:80]}")
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        components[words[1]] = (words[2], placed and (int(placed.group(1)) / scale, int(placed.group(2)) / scale))
    nets = {}
    pins = {}
    for entry in section(text, "NETS", path).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: unparsed net {' '.join(words)[:80]}")
        name = words[1]
        head = entry.split("+")[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = members
        for inst, pin in members:
            pins[(inst, pin)] = name
    return components, nets, pins


def check(def_path, lefs, clusters, logic_cells, spare_count=None):
    components, nets, pins = read_def(def_path)
    masters = directions(lefs)
    failures = []
    spares = {name: c for name, c in components.items() if SPARE.match(name)}
    ties = {name: c for name, c in components.items() if TIE.match(name)}
    if not spares:
        failures.append(f"no spare cell (spare_cNN_KIND) in {def_path}")

    # Every input on a tie net of its own cluster, every output open
    tie_nets = {}
    for name, (master, _) in ties.items():
        if master not in masters:
            raise Unreadable(f"tie cell {name}: master {master} is in no LEF given")
        outputs = [p for p, d in masters[master].items() if d == "OUTPUT"]
        if not master.startswith("TIE") or len(outputs) != 1:
            failures.append(f"{name} is a {master}, not a tie cell")
            continue
        net = pins.get((name, outputs[0]))
        if net is None:
            failures.append(f"{name}/{outputs[0]} drives nothing")
            continue
        tie_nets[net] = name
        strangers = [f"{i}/{p}" for i, p in nets[net] if i != name and not SPARE.match(i)]
        if strangers:
            failures.append(f"tie net {net} reaches {len(strangers)} pins outside the spares, such as {strangers[0]}")
    open_inputs = []
    driven_outputs = []
    kinds = collections.defaultdict(collections.Counter)
    for name, (master, _) in sorted(spares.items()):
        if master not in masters:
            raise Unreadable(f"spare {name}: master {master} is in no LEF given")
        cluster, kind = SPARE.match(name).groups()
        kinds[cluster][master] += 1
        for pin, direction in masters[master].items():
            net = pins.get((name, pin))
            if direction == "INPUT":
                tie = tie_nets.get(net)
                if tie is None or TIE.match(tie).group(1) != cluster:
                    open_inputs.append(f"{name}/{pin}" + (f" on net {net}" if net else ""))
            elif net is not None:
                driven_outputs.append(f"{name}/{pin} on net {net}")
    if open_inputs:
        failures.append(f"{len(open_inputs)} spare inputs not tied in their cluster, such as {open_inputs[0]}")
    if driven_outputs:
        failures.append(f"{len(driven_outputs)} spare outputs connected, such as {driven_outputs[0]}")

    # Clusters and mix
    mixes = collections.Counter(tuple(sorted(k.items())) for k in kinds.values())
    if len(kinds) != clusters:
        failures.append(f"{len(kinds)} clusters, expected {clusters}")
    if len(mixes) > 1:
        odd = min(kinds, key=lambda c: mixes[tuple(sorted(kinds[c].items()))])
        failures.append(f"cluster {odd} holds another mix than the rest: {dict(kinds[odd])}")
    unplaced = [n for n, (_, at) in list(spares.items()) + list(ties.items()) if at is None]
    if unplaced:
        failures.append(f"{len(unplaced)} spare or tie cells not placed, such as {unplaced[0]}")

    if spare_count is not None and len(spares) != spare_count:
        failures.append(f"{len(spares)} spares, expected {spare_count}")

    total = collections.Counter(master for master, _ in spares.values())
    print(f"check_spares: {len(spares)} spares and {len(ties)} tie cells in {len(kinds)} clusters of {def_path}")
    for master, count in sorted(total.items()):
        print(f"check_spares:   {master} {count}")
    if logic_cells:
        share = 100.0 * len(spares) / logic_cells
        print(f"check_spares: {share:.2f}% of {logic_cells} logic cells")
        if not 1.0 <= share <= 2.0:
            failures.append(f"{share:.2f}% of the logic cells, outside 1 to 2%")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--logic-cells", type=int, help="logic cells of the level, for the spares' share")
    parser.add_argument("--spares", type=int, help="spare cells the level must hold in all")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    platform = os.path.join(os.environ.get("PLATFORM_DIR") or
                            os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"), "lef")
    lefs = args.lef or [os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef")]
    try:
        failures = check(args.def_file, lefs, args.clusters, args.logic_cells, args.spares)
    except Unreadable as error:
        print(f"check_spares: ERROR {error}")
        return 2
    for failure in failures:
        print(f"check_spares: FAIL {failure}")
    print("check_spares: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
