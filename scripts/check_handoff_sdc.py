#!/usr/bin/env python3
"""Port slacks of a released level (rpm_engine or rpm_slice) under each hand-off SDC against the sign-off SDC
of its mode."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from handoff_sdc import CORNERS, MODES, HandoffError, released_top, run_sessions, split_commands  # noqa: E402

TOLERANCE = 0.5
SHOWN = 20

# Commands that a hand-off file may hold, and the object queries inside them
COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_propagated_clock", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_drive", "set_load", "set_input_transition",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "all_inputs", "all_outputs", "all_clocks", "all_registers",
}


def plain_sdc_problems(path):
    """Every reason why the file is not plain SDC that stands alone."""
    if not Path(path).is_file():
        return [f"{path} is missing"]
    text = Path(path).read_text()
    problems = [f"{path}: names {word}" for word in ("at_mean_arrival", "mean_clock_arrival") if word in text]
    try:
        items = split_commands(text, path)
    except HandoffError as error:
        return problems + [str(error)]
    commands = [(text, number) for kind, text, number in items if kind == "command"]
    if not commands:
        problems.append(f"{path}: holds no command")
    for command, number in commands:
        where = f"{path}:{number}"
        if "{*}" in command:
            problems.append(f"{where}: expands a list with {{*}}")
        # Words in braces are literal, such as the $ in register names, so only the rest is read.
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        if re.search(r"\bsource\b", bare):
            problems.append(f"{where}: reads another file")
        if "$" in bare:
            problems.append(f"{where}: uses a variable")
        if bare.split()[0] not in COMMANDS:
            problems.append(f"{where}: {bare.split()[0]} is no SDC command")
        problems += [f"{where}: [{query} is no SDC object query"
                     for query in re.findall(r"\[\s*([^\s\]]+)", bare) if query not in QUERIES]
        if bare.split()[0] in ("set_input_delay", "set_output_delay"):
            values = [word for word in bare.split()[1:] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            if len(values) != 1:
                problems.append(f"{where}: the port delay is not one literal number")
    return problems


def read_slacks(path):
    """{port: (setup, hold)}, None where a port is unconstrained."""
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or lines[0].split("\t") != ["port", "setup_ps", "hold_ps"]:
        raise HandoffError(f"{path}: missing or without its header line")
    end = re.fullmatch(r"# end (\d+) ports", lines[-1])
    if not end or int(end.group(1)) != len(lines) - 2:
        raise HandoffError(f"{path}: no end line that matches the table, the session stopped early")
    slacks = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(re.fullmatch(r"INF|-?\d+(\.\d+)?(e-?\d+)?", f) for f in fields[1:]):
            raise HandoffError(f"{path}:{number}: unparsed line: {line}")
        slacks[fields[0]] = tuple(None if f == "INF" else float(f) for f in fields[1:])
    return slacks


def compare(mode, corner, signoff, handoff):
    """Summary line, miss lines and the count of misses for one mode and corner."""
    misses = []
    if set(signoff) != set(handoff):
        odd = sorted(set(signoff) ^ set(handoff))
        misses.append(f"MISS {mode} {corner}: {len(odd)} ports in one table only, first {odd[0]}")
    ports = sorted(set(signoff) & set(handoff))
    largest = (0.0, "none", "")
    finite = {"setup": 0, "hold": 0}
    for port in ports:
        for check, ours, theirs in zip(("setup", "hold"), signoff[port], handoff[port]):
            if ours is None and theirs is None:
                continue
            shown = [("unconstrained" if value is None else f"{value:.3f} ps") for value in (ours, theirs)]
            if ours is None or theirs is None:
                misses.append(f"MISS {port} {mode} {corner} {check}: sign-off {shown[0]}, hand-off {shown[1]}")
                continue
            finite[check] += 1
            difference = abs(ours - theirs)
            if difference > largest[0] or largest[1] == "none":
                largest = (difference, port, check)
            if difference > TOLERANCE:
                misses.append(f"MISS {port} {mode} {corner} {check}: sign-off {shown[0]}, hand-off {shown[1]}")
    if not ports:
        misses.append(f"MISS {mode} {corner}: no port compared")
    summary = (f"{mode} {corner}: {len(ports)} ports compared ({finite['setup']} setup and {finite['hold']} hold "
               f"slacks finite), largest difference {largest[0]:.3f} ps at {largest[1]} {largest[2]}".rstrip())
    return summary, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--design", default="rpm_engine", help="the level: rpm_engine or rpm_slice")
    parser.add_argument("--netlist", help="the level's routed netlist, if not DESIGN.v in the views folder")
    parser.add_argument("--target", default="check-handoff-sdc", help="make target named in the verdict")
    parser.add_argument("--signoff", help="folder with DESIGN_MODE.sdc")
    parser.add_argument("--signoff-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="a mode's sign-off SDC, in place of the one in --signoff")
    parser.add_argument("--handoff", required=True, help="folder with DESIGN_MODE_CORNER.sdc")
    parser.add_argument("--views", required=True, help="folder with DESIGN.v and DESIGN_CORNER.spef")
    parser.add_argument("--libs", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"))
    parser.add_argument("--script", required=True, help="session script that writes the port slacks")
    parser.add_argument("--run", required=True, help="command that runs a timing script")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--work", required=True, help="folder for the sessions' tables and logs")
    args = parser.parse_args()
    libs = dict(args.libs)
    signoff_sdc = {mode: Path(args.signoff) / f"{args.design}_{mode}.sdc" for mode in MODES} if args.signoff else {}
    for item in args.signoff_sdc:
        mode, _, path = item.partition("=")
        if mode not in MODES or not path:
            sys.exit(f"{args.target}: FAIL, bad --signoff-sdc {item}")
        signoff_sdc[mode] = Path(path)
    unsigned = [mode for mode in args.modes if mode not in signoff_sdc]
    if unsigned:
        sys.exit(f"{args.target}: FAIL, no sign-off SDC given for {' '.join(unsigned)}")
    pairs = [(mode, corner) for mode in args.modes for corner in args.corners]

    # Plain SDC
    failures = []
    for mode, corner in pairs:
        failures += plain_sdc_problems(Path(args.handoff) / f"{args.design}_{mode}_{corner}.sdc")
    missing = [corner for corner in args.corners if corner not in libs]
    if missing:
        sys.exit(f"{args.target}: FAIL, no libraries given for {' '.join(missing)}")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    (Path(args.work) / "problems.txt").unlink(missing_ok=True)

    # Two sessions per mode and corner
    jobs = []
    for mode, corner in pairs:
        for side, sdc in (("signoff", signoff_sdc[mode]),
                          ("handoff", Path(args.handoff) / f"{args.design}_{mode}_{corner}.sdc")):
            table = Path(args.work) / f"{mode}_{corner}_{side}.tsv"
            table.unlink(missing_ok=True)
            variables = released_top(args.views, libs, corner, args.design, args.netlist)
            variables.update(SESSION_SDC=str(sdc), SESSION_OUT=str(table))
            jobs.append((args.script, str(table.with_suffix(".log")), variables))
    codes = run_sessions(jobs, args.run, args.jobs)
    for code, (_, log, _) in zip(codes, jobs):
        if code != 0:
            failures.append(f"session failed ({code}), see {log}")

    # Port by port
    for mode, corner in pairs:
        try:
            signoff = read_slacks(Path(args.work) / f"{mode}_{corner}_signoff.tsv")
            handoff = read_slacks(Path(args.work) / f"{mode}_{corner}_handoff.tsv")
        except HandoffError as error:
            failures.append(str(error))
            print(f"{mode} {corner}: not compared")
            continue
        summary, misses = compare(mode, corner, signoff, handoff)
        print(summary)
        failures += misses

    # A wrong pin moves nearly every port, so only the first lines go to the screen.
    if failures:
        listing = Path(args.work) / "problems.txt"
        listing.write_text("\n".join(failures) + "\n")
        print("\n".join(failures[:SHOWN]))
        if len(failures) > SHOWN:
            print(f"... {len(failures) - SHOWN} more in {listing}")
        sys.exit(f"{args.target}: FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''}")
    print(f"{args.target}: PASS, every port within {TOLERANCE} ps at {len(pairs)} modes and corners")


if __name__ == "__main__":
    main()
