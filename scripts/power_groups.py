#!/usr/bin/env python3
"""Storm power of one level by group and by top-level unit, against the sign-off's figure."""

import argparse
import json
import os
import re
import sys
import tomllib

GROUPS = [
    ("clock", "Clock network"),
    ("register", "Registers"),
    ("logic", "Combinational logic"),
    ("sram", "SRAM macros"),
    ("hold", "Hold buffers"),
]
KNOWN_GROUPS = {group for group, _ in GROUPS} | {"part"}
UNIT_FROM = {
    "name": "by name",
    "clock": "clock cells, from the units they clock",
    "fanout": "from their fan-out",
    "fanin": "from their fan-in",
    "none": "unattributed",
}


class Failure(Exception):
    pass


def read_config(path):
    try:
        with open(path, "rb") as handle:
            own = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"configuration {path}: {error}")
    includes = own.pop("include", [])
    merged = {}
    for name in [includes] if isinstance(includes, str) else includes:
        if name.startswith("$"):
            raise Failure(f"{path} includes {name}, a variable that this script does not resolve")
        merge(merged, read_config(name))
    merge(merged, own)
    return merged


def merge(into, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


def read_report(path, corner):
    try:
        with open(path) as handle:
            report = json.load(handle)
        figure = float(report["figures"]["power_mw"])
        items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"report {path}: no storm power figure ({error.__class__.__name__}: {error})")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", items.get("total", ""))
    if not found:
        raise Failure(f"report {path}: the power total does not name its run, mode and corner")
    run, mode, report_corner = found.groups()
    if report_corner != corner:
        raise Failure(f"report {path}: storm power is taken at corner {report_corner}, and this run reads {corner} libraries")
    split = {}
    for key in ("clock", "sequential", "combinational", "macro"):
        value = report["figures"].get(f"{key}_power_mw")
        if value is not None:
            split[key] = float(value)
    return {"power_mw": figure, "run": run, "mode": mode, "corner": report_corner, "split": split,
            "top": report.get("top")}


def read_table(path):
    header = {}
    rows = []
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"instance table: {error}")
    for number, line in enumerate(lines, 1):
        if line == "# end":
            ended = True
        elif line.startswith("# "):
            words = line[2:].split()
            header.update(zip(words[::2], words[1::2]))
        elif line.startswith("instance\t"):
            continue
        else:
            fields = line.split("\t")
            try:
                if len(fields) != 9:
                    raise ValueError(f"{len(fields)} fields")
                if fields[2] not in KNOWN_GROUPS:
                    raise ValueError(f"group {fields[2]}")
                power = [float(value) * 1e3 for value in fields[5:9]]
            except ValueError as error:
                raise Failure(f"{path}:{number}: unparsed line ({error})")
            rows.append({"instance": fields[0], "master": fields[1], "group": fields[2], "unit": fields[3],
                         "from": fields[4], "internal": power[0], "switching": power[1], "leakage": power[2],
                         "total": power[3]})
    if not ended or "top" not in header or "physical" not in header:
        raise Failure(f"{path}: the table is cut short (no end line or header)")
    return header, rows


def check_ports(config, driver, load_ff):
    for entry in config.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        names = ", ".join(entry.get("name", []))
        if entry.get("driver", driver) != driver:
            raise Failure(f"the configuration drives ports {names} with {entry['driver']}, and this run with {driver}")
        if float(entry.get("load_ff", load_ff)) != load_ff:
            raise Failure(f"the configuration loads ports {names} with {entry['load_ff']} fF, and this run with {load_ff} fF")


def add(groups, group, value):
    groups[group] = groups.get(group, 0.0) + value


def summarize(args):
    config = read_config(args.config)
    check_ports(config, args.port_driver, args.port_load_ff)
    reference = read_report(args.report, args.corner)
    header, rows = read_table(args.table)
    if header["top"] != reference["top"]:
        raise Failure(f"the table is of {header['top']}, and the report of {reference['top']}")

    macro_mw = config.get("power", {}).get("macro_mw", {})
    part_reports = {entry["name"]: entry["report"] for entry in config.get("macro", []) if "report" in entry}
    parts = {}
    for given in args.part:
        name, _, path = given.partition("=")
        try:
            with open(path) as handle:
                parts[name] = json.load(handle)
            parts[name]["groups"], parts[name]["total_mw"], parts[name]["report"]
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f"groups of {name} ({path}): {error}")

    own = {}
    in_parts = {}
    units = {}
    sram = {}
    left_out = 0.0
    unit_from = {}
    for row in rows:
        if row["group"] == "part":
            master = row["master"]
            if master not in part_reports:
                raise Failure(f"{row['instance']} is an instance of {master}, which the configuration gives no report for")
            if master not in parts:
                raise Failure(f"{row['instance']} counts with the run of {master}: give its groups (--part {master}=FILE)")
            part = parts[master]
            if os.path.realpath(part["report"]) != os.path.realpath(part_reports[master]):
                raise Failure(f"the groups of {master} were checked against {part['report']}, and the configuration "
                              f"counts {master} with {part_reports[master]}")
            left_out += row["total"]
            for group, value in part["groups"].items():
                add(units.setdefault(row["instance"], {}), group, value)
                add(in_parts, group, value)
            continue
        add(units.setdefault(row["unit"], {}), row["group"], row["total"])
        add(own, row["group"], row["total"])
        entry = unit_from.setdefault(row["from"], [0, 0.0])
        entry[0] += 1
        entry[1] += row["total"]
        if row["group"] == "sram":
            item = sram.setdefault(row["master"], {"count": 0, "liberty": 0.0, "each": float(macro_mw.get(row["master"], 0.0))})
            item["count"] += 1
            item["liberty"] += row["total"]
        if row["master"] in macro_mw:
            add(units.setdefault(row["unit"], {}), "sram", float(macro_mw[row["master"]]))
            add(own, "sram", float(macro_mw[row["master"]]))

    level = {group: own.get(group, 0.0) + in_parts.get(group, 0.0) for group, _ in GROUPS}
    total = sum(level.values())
    miss = 100.0 * (total - reference["power_mw"]) / reference["power_mw"]
    return {
        "name": args.name,
        "top": header["top"],
        "report": args.report,
        "reference_mw": reference["power_mw"],
        "run": reference["run"],
        "mode": reference["mode"],
        "corner": reference["corner"],
        "signoff_split": reference["split"],
        "total_mw": total,
        "miss_pct": miss,
        "tolerance_pct": args.tolerance_pct,
        "pins": int(header.get("pins", 0)),
        "annotated": int(header.get("annotated", 0)),
        "physical_cells": int(header["physical"]),
        "groups": level,
        "top_groups": own,
        "part_groups": in_parts,
        "parts": {name: {"report": part["report"], "total_mw": part["total_mw"],
                         "count": sum(1 for row in rows if row["master"] == name)} for name, part in parts.items()},
        "left_out_mw": left_out,
        "units": units,
        "sram": sram,
        "unit_from": unit_from,
        "seconds": args.seconds,
    }


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}%"


def write_summary(result, handle):
    total = result["total_mw"]
    title = f"Storm power of {result['name']}"
    print(f"{title}\n{'=' * len(title)}\n", file=handle)
    print(f"Generated by scripts/power_groups.py from {result['report']} and its inputs.", file=handle)
    print(f"Run {result['run']}, mode {result['mode']}, corner {result['corner']}. The activity file annotates "
          f"{result['annotated']} of {result['pins']} pins.\n", file=handle)

    print("By group\n--------\n", file=handle)
    parts = result["parts"]
    rows = []
    for group, label in GROUPS:
        row = [label, mw(result["top_groups"].get(group, 0.0))]
        if parts:
            row.append(mw(result["part_groups"].get(group, 0.0)))
        row += [mw(result["groups"][group]), share(result["groups"][group], total)]
        rows.append(row)
    rest = [f"Rest ({result['physical_cells']} fill, tap and edge cells)", mw(0.0)]
    rows.append(rest + ([mw(0.0)] if parts else []) + [mw(0.0), share(0.0, total)])
    top_total = sum(result["top_groups"].values())
    rows.append(["Total", mw(top_total)] + ([mw(total - top_total)] if parts else []) + [mw(total), "100.0%"])
    names = ", ".join(f"{part['count']} x {name}" for name, part in parts.items())
    header = ["Group", "Own cells (mW)"] + ([f"{names} (mW)"] if parts else []) + ["Level (mW)", "Share"]
    print(rst_table(header, rows) + "\n", file=handle)

    print("By unit\n-------\n", file=handle)
    ranked = sorted(result["units"].items(), key=lambda item: -sum(item[1].values()))
    rows = [[unit] + [mw(values.get(group, 0.0)) for group, _ in GROUPS]
            + [mw(sum(values.values())), share(sum(values.values()), total)] for unit, values in ranked]
    header = ["Unit", "Clock", "Registers", "Logic", "SRAM", "Hold", "Total (mW)", "Share"]
    print(rst_table(header, rows) + "\n", file=handle)

    print("How cells got their unit\n------------------------\n", file=handle)
    cells = sum(value for _, value in result["unit_from"].values())
    rows = [[UNIT_FROM.get(key, key), count, mw(value), share(value, cells)]
            for key, (count, value) in sorted(result["unit_from"].items(), key=lambda item: -item[1][1])]
    print(rst_table(["Unit taken", "Cells", "Liberty (mW)", "Share"], rows) + "\n", file=handle)

    if result["sram"]:
        print("SRAM macros\n-----------\n", file=handle)
        rows = [[master, item["count"], mw(item["liberty"]), mw(item["each"]), mw(item["count"] * item["each"]),
                 mw(item["liberty"] + item["count"] * item["each"])] for master, item in sorted(result["sram"].items())]
        header = ["Macro", "Count", "Liberty (mW)", "macro_mw each", "macro_mw (mW)", "Total (mW)"]
        print(rst_table(header, rows) + "\n", file=handle)

    split = result["signoff_split"]
    if split:
        print("Against the sign-off's own split\n--------------------------------\n", file=handle)
        own = result["top_groups"]
        mine = {"clock": own.get("clock", 0.0), "sequential": own.get("register", 0.0),
                "combinational": own.get("logic", 0.0) + own.get("hold", 0.0),
                "macro": own.get("sram", 0.0) + sum(result["part_groups"].values())}
        rows = [[key, mw(value), mw(split[key]), mw(value - split[key])] for key, value in mine.items() if key in split]
        print(rst_table(["Sign-off group", "This run (mW)", "Sign-off (mW)", "Difference"], rows) + "\n", file=handle)
        if parts:
            print("The sign-off counts each partition at its own run's figure, so its macro group holds the "
                  "partitions whole.\n", file=handle)

    print("Total\n-----\n", file=handle)
    print(f"{mw(total)} mW against the sign-off's {mw(result['reference_mw'])} mW ({result['miss_pct']:+.4f}%, "
          f"tolerance {result['tolerance_pct']}%).", file=handle)
    if parts:
        print(f"The partitions' own instances draw {mw(result['left_out_mw'])} mW in this run, the switching of "
              "the top's nets that their outputs drive. The sign-off leaves that out, because each partition "
              "counts with its own run, so it is left out here too.", file=handle)
    if result["seconds"] is not None:
        print(f"\nThe power run took {result['seconds']} s.", file=handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--part", action="append", default=[], help="MASTER=groups.json of a partition's own run")
    parser.add_argument("--port-driver", required=True)
    parser.add_argument("--port-load-ff", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--seconds", type=int)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in ("groups.json", "summary.rst"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    try:
        result = summarize(args)
    except Failure as error:
        print(f"FAIL power-groups {args.name}: {error}")
        return 1

    with open(os.path.join(args.out, "summary.rst"), "w") as handle:
        write_summary(result, handle)
    write_summary(result, sys.stdout)
    if abs(result["miss_pct"]) > args.tolerance_pct:
        print(f"FAIL power-groups {args.name}: {result['total_mw']:.3f} mW misses the sign-off's "
              f"{result['reference_mw']:.3f} mW by {result['miss_pct']:+.3f}%, over {args.tolerance_pct}%")
        return 1
    # A partition's groups count in its top only once its own total has passed.
    with open(os.path.join(args.out, "groups.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"PASS power-groups {args.name}: {result['total_mw']:.3f} mW, sign-off {result['reference_mw']:.3f} mW "
          f"({result['miss_pct']:+.4f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
