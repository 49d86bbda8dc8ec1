#!/usr/bin/env python3
"""Static drop of the top with the bumps offset, by grade and corner, from the runs of make check-ir-offset."""

import argparse
import csv
import json
import pathlib
import re
import sys

PITCH = 50.0
FIRST = 25.0
SLICES = 4


def offset_pair(text):
    name, _, value = text.partition("=")
    x, _, y = value.partition(",")
    return name, (float(x), float(y))


def drops(report_path, limit):
    """Drop of each rail in percent from the ir check of a sign-off report, with the reasons it fails."""
    if not report_path.exists():
        return {}, [f"no sign-off report {report_path}"]
    try:
        checks = json.loads(report_path.read_text()).get("checks", {})
    except ValueError as error:
        return {}, [f"{report_path} is not JSON ({error})"]
    reasons = []
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status != "pass":
            reasons.append(f"{name} check {status or 'missing'} in {report_path}")
    found = {}
    for item in checks.get("ir", {}).get("items", []):
        rail = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if rail and value:
            found[rail.group(1)] = float(value.group(1))
    for rail in ("VDD", "VSS"):
        if rail not in found:
            reasons.append(f"no drop/{rail} in the ir check of {report_path}")
        elif found[rail] > limit:
            reasons.append(f"drop {rail} {found[rail]:.2f}% over {limit}%")
    return found, reasons


def slices_counted(report_path, slice_report):
    """The top's macro power must hold the four slices at the power of the slice's own run."""
    if not report_path.exists():
        return []
    try:
        top = json.loads(report_path.read_text())["figures"]["macro_power_mw"]
        own = json.loads(pathlib.Path(slice_report).read_text())["figures"]["power_mw"]
    except (KeyError, OSError, TypeError, ValueError) as error:
        return [f"the slices' power in {report_path} cannot be compared with {slice_report} ({error!r})"]
    if top < SLICES * own * 0.999:
        return [f"the top's macro power of {top:.2f} mW leaves out the slices' own {SLICES * own:.2f} mW"]
    return []


def worst_instance(csv_path, limit):
    """The worst rail of any rpm_slice instance at 1.25 times storm power, as ir_instances.py wrote it."""
    if not csv_path.exists():
        return None, [f"no per-instance result {csv_path}"]
    with open(csv_path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    try:
        worst = max(rows, key=lambda row: float(row["total_pct"]))
        total = float(worst["total_pct"])
    except (KeyError, ValueError) as error:
        return None, [f"{csv_path} cannot be read ({error})"]
    if len(rows) != 8:
        return None, [f"{csv_path} has {len(rows)} rows, not four instances of two rails"]
    reasons = [f"{worst['instance']} {worst['rail']} at {total:.2f}% over {limit}%"] if total > limit else []
    reasons += [f"{row['instance']} {row['rail']} marked {row['verdict']}" for row in rows if row["verdict"] != "pass"]
    return (total, worst["instance"], worst["rail"]), reasons


def bump_map(map_path):
    """Straps under each bump, with its net and centre."""
    bumps = {}
    with open(map_path, newline="") as handle:
        for row in csv.DictReader(handle):
            entry = bumps.setdefault(row["bump"], {"net": row["net"], "x": float(row["x_um"]), "y": float(row["y_um"]),
                                                   "straps": 0})
            if row["net"] != entry["net"]:
                raise ValueError(f"{row['bump']} lands on straps of {entry['net']} and {row['net']}")
            entry["straps"] += 1
    return bumps


def straps(map_path, expected, zero_names, fewest):
    """The fewest M9 straps under a pad, after checking that the bumps stand at the expected offset."""
    if not map_path.exists():
        return None, [f"no bump map {map_path}"]
    try:
        bumps = bump_map(map_path)
    except (KeyError, ValueError) as error:
        return None, [f"{map_path} cannot be read ({error})"]
    if not bumps:
        return None, [f"{map_path} lists no bump"]
    reasons = []
    for name, bump in sorted(bumps.items()):
        place = re.fullmatch(r"B(\d+)_(\d+)", name)
        if not place:
            return None, [f"{map_path} names a bump {name}, not B<column>_<row>"]
        column, row = map(int, place.groups())
        dx = bump["x"] - (FIRST + PITCH * column)
        dy = bump["y"] - (FIRST + PITCH * row)
        if abs(dx - expected[0]) > 0.0005 or abs(dy - expected[1]) > 0.0005:
            reasons.append(f"{name} stands at offset ({dx:.3f}, {dy:.3f}), not ({expected[0]:g}, {expected[1]:g})")
            break
    if zero_names is not None and set(bumps) != zero_names:
        lost = sorted(zero_names - set(bumps)) or sorted(set(bumps) - zero_names)
        reasons.append(f"the bumps differ from the ideal array's, such as {lost[0]}")
    least = min(bumps.values(), key=lambda bump: bump["straps"])["straps"]
    for name, bump in sorted(bumps.items()):
        if bump["straps"] < fewest:
            reasons.append(f"{name} ({bump['net']}) lands on {bump['straps']} M9 straps of its net, fewer than {fewest}")
    return least, reasons


def same_files(released, built):
    """Byte comparison of the released bump files with those that the stage wrote at zero offset."""
    if not released.is_dir():
        return [f"no released bump folder {released}"]
    reasons = []
    for path in sorted(released.iterdir()):
        other = built / path.name
        if not other.exists() or other.read_bytes() != path.read_bytes():
            reasons.append(f"{other} differs from {path}")
    return reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path,
                        help="build/ir_offset: runs in GRADE_CORNER, bump stages in bumps/GRADE_CORNER")
    parser.add_argument("--grade", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True, type=offset_pair,
                        help="NAME=DX,DY in um; the corner named released runs the released configuration on the "
                             "released bumps, and the zero corner's bump stage must give those byte for byte")
    parser.add_argument("--released", action="append", default=[], type=lambda text: text.split("=", 1),
                        help="GRADE=FOLDER of the released bump stage")
    parser.add_argument("--slice", action="append", default=[], type=lambda text: text.split("=", 1),
                        help="GRADE=report.json of the slice's sign-off run, whose power the top must count")
    parser.add_argument("--signed-off", action="append", default=[], type=lambda text: text.split("=", 1),
                        help="GRADE=report.json of the top's whole sign-off run, whose drop the released corner must "
                             "give again")
    parser.add_argument("--signed-off-tolerance", type=float, default=0.0005, help="in percent of the supply")
    parser.add_argument("--name", default="check-ir-offset", help="target named on the verdict line")
    parser.add_argument("--drop-limit", type=float, default=1.8)
    parser.add_argument("--instance-limit", type=float, default=3.0)
    parser.add_argument("--fewest-straps", type=int, default=2)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    released = dict(args.released)
    slices = dict(args.slice)
    corners = dict(args.corner)
    signed_off = dict(args.signed_off)

    header = ("grade", "corner", "dx_um", "dy_um", "VDD_%", "VSS_%", "instance_%", "instance", "rail", "straps",
              "run_s", "verdict")
    if signed_off:
        header = header[:6] + ("dVDD_%", "dVSS_%") + header[6:]
    rows, notes = [], []
    for grade in args.grade:
        # The whole sign-off run's drop, which the offset corners are read against
        reference = {}
        if grade in signed_off:
            reference, reasons = drops(pathlib.Path(signed_off[grade]), args.drop_limit)
            rows.append((grade, "signed_off", "-", "-",
                         *(f"{reference[rail]:.4f}" if rail in reference else "-" for rail in ("VDD", "VSS")),
                         "-", "-", "-", "-", "-", "-", "-", "FAIL" if reasons else "PASS"))
            notes += [f"{grade} signed_off: {reason}" for reason in reasons]
        # Every offset corner must keep the ideal array's bumps: a row whose pads no longer fit the die is
        # left out by the bump stage, not flagged.
        zero_map = args.dir / "bumps" / f"{grade}_zero" / "bump_map.csv"
        try:
            zero_names = set(bump_map(zero_map)) if "zero" in corners and zero_map.exists() else None
        except (KeyError, ValueError):
            zero_names = None
        for corner, expected in corners.items():
            run = args.dir / f"{grade}_{corner}"
            found, reasons = drops(run / "report.json", args.drop_limit)
            worst, more = worst_instance(run / "instances" / "ir_instances.csv", args.instance_limit)
            reasons += more
            if grade in slices:
                reasons += slices_counted(run / "report.json", slices[grade])
            bumps = args.dir / "bumps" / f"{grade}_{corner}"
            if corner == "released":
                bumps = pathlib.Path(released.get(grade, bumps))
            least, more = straps(bumps / "bump_map.csv", expected, zero_names, args.fewest_straps)
            reasons += more
            if corner == "zero" and grade in released:
                reasons += same_files(pathlib.Path(released[grade]), bumps)
            if corner == "released" and grade in signed_off:
                for rail in ("VDD", "VSS"):
                    if rail in found and rail in reference and \
                            abs(found[rail] - reference[rail]) > args.signed_off_tolerance:
                        reasons.append(f"drop {rail} {found[rail]:.4f}% differs from the signed-off "
                                       f"{reference[rail]:.4f}% of {signed_off[grade]}")
            seconds = args.dir / "logs" / f"{grade}_{corner}.seconds"
            verdict = "FAIL" if reasons else "PASS"
            row = (grade, corner, f"{expected[0]:+.3f}", f"{expected[1]:+.3f}",
                   f"{found['VDD']:.4f}" if "VDD" in found else "-",
                   f"{found['VSS']:.4f}" if "VSS" in found else "-",
                   f"{worst[0]:.2f}" if worst else "-", worst[1] if worst else "-", worst[2] if worst else "-",
                   str(least) if least is not None else "-",
                   seconds.read_text().strip() if seconds.exists() else "-", verdict)
            if signed_off:
                row = row[:6] + tuple(f"{found[rail] - reference[rail]:+.4f}" if rail in found and rail in reference
                                      else "-" for rail in ("VDD", "VSS")) + row[6:]
            rows.append(row)
            notes += [f"{grade} {corner}: {reason}" for reason in reasons]

    widths = [max(len(str(row[column])) for row in (header, *rows)) for column in range(len(header))]
    lines = [f"Static drop of the top with the bumps offset; limits {args.drop_limit}% a rail (top), "
             f"{args.instance_limit}% a rail at 1.25 x storm (instance), {args.fewest_straps} M9 straps a pad"
             + (f"; the released corner within {args.signed_off_tolerance}% of the whole sign-off run" if signed_off
                else ""), ""]
    lines += ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in (header, *rows)]
    failed = any(row[-1] != "PASS" for row in rows)
    lines += [""] + notes + [f"{args.name}: {'FAIL' if failed else 'PASS'}"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
