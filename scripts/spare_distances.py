#!/usr/bin/env python3
"""Distance from the logic cells of a placed DEF to their nearest spare cluster."""

import argparse
import csv
import fnmatch
import math
import re
import sys

CLUSTER = re.compile(r"^spare_(c\d+)_\w+$")
# The same masters as spare_not_logic in flow/spares_logic.tcl
NOT_LOGIC = ("FILLER*", "DECAP*", "TAPCELL*", "TIE*", "fakeram*", "fakeregfile*", "rpm_slice")
SLICE = "rpm_slice"


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;",
                                               read(path), re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    found = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not units or not die or not found:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for entry in found.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component {' '.join(words)[:80]}")
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if placed:
            at = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
            components.append((words[1], words[2], at, placed.group(3)))
        elif re.search(r"\+ (PLACED|FIXED|COVER)\b", entry):
            raise Unreadable(f"{path}: unparsed placement of {words[1]}")
        else:
            components.append((words[1], words[2], None, None))
    if len(components) != int(found.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read, the section says {found.group(1)}")
    return [value / scale for value in map(int, die.groups())], components


# The band between the slice rows, as the spare stage takes it
def spine(die, components, sizes):
    x0, y0, x1, y1 = die
    slices = [(at, orient) for _, master, at, orient in components if master == SLICE and at]
    if not slices:
        return die
    if SLICE not in sizes:
        raise Unreadable(f"the DEF places {SLICE}, but no LEF given has its SIZE (--lef)")
    width, height = sizes[SLICE]
    middle = (y0 + y1) / 2
    south, north = y0, y1
    for (x, y), orient in slices:
        top = y + (width if orient in ("E", "W", "FE", "FW") else height)
        if top <= middle:
            south = max(south, top)
        if y >= middle:
            north = min(north, y)
    return [x0, south, x1, north]


def measure(def_path, sizes):
    die, components = read_def(def_path)
    region = spine(die, components, sizes)
    x0, y0, x1, y1 = region
    members = {}
    logic = []
    outside = 0
    unplaced = []
    for name, master, at, _ in components:
        cluster = CLUSTER.match(name)
        if cluster:
            if at is None:
                unplaced.append(name)
            else:
                members.setdefault(cluster.group(1), []).append(at)
            continue
        if name.startswith("spare_") or any(fnmatch.fnmatchcase(master, p) for p in NOT_LOGIC):
            continue
        if at is None:
            unplaced.append(name)
        elif x0 <= at[0] < x1 and y0 <= at[1] < y1:
            logic.append((name, at))
        else:
            outside += 1
    if unplaced:
        raise Unreadable(f"{def_path}: {len(unplaced)} logic or spare cells not placed, such as {unplaced[0]}")
    if not members:
        raise Unreadable(f"{def_path}: no spare cluster (spare_cNN_KIND)")
    if not logic:
        raise Unreadable(f"{def_path}: no logic cell in the region y {y0:.3f} to {y1:.3f} um")

    clusters = []
    for label in sorted(members):
        points = members[label]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        clusters.append({"cluster": f"spare_{label}", "x": centre[0], "y": centre[1], "served": 0,
                         "total": 0.0, "worst": 0.0})
    distances = []
    for name, (x, y) in logic:
        distance, nearest = min((math.hypot(x - c["x"], y - c["y"]), index) for index, c in enumerate(clusters))
        cluster = clusters[nearest]
        cluster["served"] += 1
        cluster["total"] += distance
        cluster["worst"] = max(cluster["worst"], distance)
        distances.append((distance, name, x, y))
    return region, outside, clusters, distances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the slice's SIZE, for the spine")
    parser.add_argument("--csv", help="one row per cluster")
    parser.add_argument("--few", type=float, default=1.0, help="share of the logic cells, in percent, "
                        "under which a cluster counts as serving few (default 1)")
    parser.add_argument("--mean-bound", type=float, metavar="UM", help="fail if the mean distance is above UM")
    parser.add_argument("--worst-bound", type=float, metavar="UM", help="fail if the worst distance is above UM")
    args = parser.parse_args()
    for bound in (args.mean_bound, args.worst_bound):
        if bound is not None and not 0 <= bound < math.inf:
            parser.error(f"a bound must be a distance in um, not {bound:g}")
    try:
        region, outside, clusters, distances = measure(args.def_file, macro_sizes(args.lef))
    except Unreadable as error:
        print(f"spare_distances: ERROR {error}")
        return 2

    total = len(distances)
    mean = sum(d[0] for d in distances) / total
    worst = max(distances)
    few = [c for c in clusters if 100.0 * c["served"] / total < args.few]
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["cluster", "x_um", "y_um", "logic_cells", "mean_distance_um", "worst_distance_um"])
            for c in clusters:
                writer.writerow([c["cluster"], f"{c['x']:.3f}", f"{c['y']:.3f}", c["served"],
                                 f"{c['total'] / c['served']:.2f}" if c["served"] else "",
                                 f"{c['worst']:.2f}" if c["served"] else ""])

    print(f"spare_distances: {args.def_file}")
    print(f"spare_distances: {total} logic cells between y {region[1]:.3f} and {region[3]:.3f} um "
          f"({outside} outside not counted), {len(clusters)} clusters")
    print(f"spare_distances: Euclidean distance from a logic cell to its nearest cluster centre: "
          f"mean {mean:.2f} um, worst {worst[0]:.2f} um ({worst[1]} at {worst[2]:.3f}, {worst[3]:.3f})")
    served = sorted(c["served"] for c in clusters)
    print(f"spare_distances: logic cells a cluster: fewest {served[0]}, median {served[len(served) // 2]}, "
          f"most {served[-1]}")
    print(f"spare_distances: {len(few)} clusters serve fewer than {args.few:g}% of the logic cells"
          + (": " + ", ".join(f"{c['cluster']} ({c['served']})" for c in few) if few else ""))

    # Bounds
    failed = False
    for name, figure, bound in (("mean", mean, args.mean_bound), ("worst", worst[0], args.worst_bound)):
        if bound is None:
            continue
        if figure > bound:
            print(f"spare_distances: FAIL {name} distance {figure:.2f} um above its bound of {bound:g} um")
            failed = True
        else:
            print(f"spare_distances: {name} distance {figure:.2f} um within its bound of {bound:g} um")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
