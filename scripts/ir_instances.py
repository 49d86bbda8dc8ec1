#!/usr/bin/env python3
"""Static drop of each rpm_slice instance at 1.25 times storm power, against the 3% limit."""

import argparse
import csv
import json
import pathlib
import re
import sys


def slice_boxes(def_path):
    """Placed rpm_slice instances and their outlines from the DEF, in um."""
    text = pathlib.Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for match in re.finditer(r"-\s+(\S+)\s+rpm_slice\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        name, x, y, orient = match.groups()
        boxes[name.replace("\\", "")] = (int(x) / units, int(y) / units, orient)
    return boxes


def worst_drop(voltage_csv, name, net, supply):
    """Worst drop of the top's grid at one instance's supply pins."""
    worst = None
    with open(voltage_csv, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["Instance"].replace("\\", "") != name:
                continue
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            worst = drop if worst is None else max(worst, drop)
    return worst


def slice_drops(report_path):
    """The slice's own static drop per rail in percent, from the items of its sign-off ir check."""
    report = json.loads(pathlib.Path(report_path).read_text())
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise SystemExit(f"FAIL: {report_path} has no ir check")
    drops = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if set(drops) != {"VDD", "VSS"}:
        raise SystemExit(f"FAIL: {report_path} gives no drop of both rails in its ir check")
    return drops, ir.get("status")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True,
                        help="folder with VDD.voltage.csv and VSS.voltage.csv of the top's static IR run")
    parser.add_argument("--top-scale", type=float, default=1.0,
                        help="factor from that run's power to 1.25 times storm power: 1.25 for the "
                             "sign-off's run at the workload's power, which is the storm")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the top")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--slice-report", required=True,
                        help="the slice's sign-off report.json, whose ir check gives its drop at storm power")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The slice's own drop at its workload's power scales with the current to 1.25 times it.
    slice_storm, slice_status = slice_drops(args.slice_report)

    boxes = slice_boxes(args.def_path)
    if len(boxes) != 4:
        print(f"FAIL: expected four rpm_slice instances in {args.def_path}, found {len(boxes)}")
        return 1

    rows = []
    failed = False
    for name in sorted(boxes):
        x, y, orient = boxes[name]
        for net in ("VDD", "VSS"):
            top = worst_drop(pathlib.Path(args.ir) / f"{net}.voltage.csv", name, net, args.supply)
            if top is None:
                print(f"FAIL: no {net} node of {name} in the IR results")
                return 1
            top = args.top_scale * top
            top_pct = 100.0 * top / args.supply
            slice_pct = 1.25 * slice_storm[net]
            total = top_pct + slice_pct
            verdict = "pass" if total <= args.limit_pct else "FAIL"
            failed |= verdict == "FAIL"
            rows.append((name, f"{x:.1f},{y:.1f} {orient}", net, f"{1e3 * top:.2f}", f"{top_pct:.2f}",
                         f"{slice_pct:.2f}", f"{total:.2f}", verdict))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = ("instance", "origin", "rail", "top_mv", "top_pct", "slice_pct", "total_pct", "verdict")
    with open(out / "ir_instances.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    print(f"top: the drop at each instance's supply pins in {args.ir} times {args.top_scale:g}; slice: its sign-off run's drop "
          f"(VDD {slice_storm['VDD']:.2f}%, VSS {slice_storm['VSS']:.2f}%, check {slice_status}) times 1.25")
    print("  ".join(f"{h:>10}" for h in header))
    for row in rows:
        print("  ".join(f"{c:>10}" for c in row))
    print(f"limit {args.limit_pct}% per rail at 1.25 times storm power: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
