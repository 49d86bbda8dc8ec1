#!/usr/bin/env python3
"""Summary of the arrivals at the slice boundary (scripts/boundary_arrivals.tcl) by port group,
instance and corner, against the slice's minimum budgets."""

import argparse
import csv
import re
import statistics
import sys

FIELDS = ["corner", "instance", "pin", "direction", "arrival_ps", "mean_early_ps", "mean_late_ps", "budget_ps",
          "hold_slack_ps", "startpoint", "start_clock_ps", "endpoint", "end_clock_ps", "far_pins"]


def read(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise ValueError(f"{path}: unexpected header {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        raise ValueError(f"{path}: no pins")
    for row in rows:
        for key in ("arrival_ps", "mean_early_ps", "mean_late_ps"):
            float(row[key])
    return rows


def group(pin):
    return re.sub(r"\[.*", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--input-budget", type=float, required=True)
    parser.add_argument("--output-budget", type=float, required=True)
    args = parser.parse_args()
    try:
        rows = [row for path in args.tables for row in read(path)]
    except (OSError, ValueError) as error:
        print(f"boundary_budget: FAIL {error}")
        return 1

    for corner in sorted({row["corner"] for row in rows}, reverse=True):
        at_corner = [row for row in rows if row["corner"] == corner]
        print(f"corner {corner}")
        for instance in sorted({row["instance"] for row in at_corner}):
            first = next(row for row in at_corner if row["instance"] == instance)
            starts = [float(row["start_clock_ps"]) - float(row["mean_early_ps"]) for row in at_corner
                      if row["instance"] == instance and row["direction"] == "input" and row["start_clock_ps"]]
            ends = [float(row["end_clock_ps"]) - float(row["mean_early_ps"]) for row in at_corner
                    if row["instance"] == instance and row["direction"] == "output" and row["end_clock_ps"]]
            print(f"  {instance}: slice registers at {float(first['mean_early_ps']):.1f} early, "
                  f"{float(first['mean_late_ps']):.1f} late; top launching registers "
                  f"{min(starts):+.1f} to {max(starts):+.1f} ps from the slice's early mean, "
                  f"capturing registers {min(ends):+.1f} to {max(ends):+.1f} ps")
        print(f"  {'direction':9} {'group':15} {'pins':>5} {'earliest':>9} {'median':>8} {'below':>6} "
              f"{'hold slack':>10}  earliest at")
        for direction, budget in (("input", args.input_budget), ("output", args.output_budget)):
            groups = {}
            for row in at_corner:
                if row["direction"] == direction and row["budget_ps"]:
                    groups.setdefault(group(row["pin"]), []).append(row)
            for name in sorted(groups):
                members = groups[name]
                values = [float(row["budget_ps"]) for row in members]
                slacks = [float(row["hold_slack_ps"]) for row in members if row["hold_slack_ps"]]
                earliest = min(members, key=lambda row: float(row["budget_ps"]))
                below = sum(1 for value in values if value < budget)
                print(f"  {direction:9} {name:15} {len(values):5d} {min(values):9.1f} {statistics.median(values):8.1f} "
                      f"{below:6d} {min(slacks) if slacks else float('nan'):10.1f}  "
                      f"{earliest['instance']}/{earliest['pin']}")
            everything = [row for members in groups.values() for row in members]
            below = sum(1 for row in everything if float(row["budget_ps"]) < budget)
            earliest = min(everything, key=lambda row: float(row["budget_ps"]))
            print(f"  {direction}s: {len(everything)} pins, earliest {float(earliest['budget_ps']):.1f} ps at "
                  f"{earliest['instance']}/{earliest['pin']}, {below} under the budget of {budget:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
