#!/usr/bin/env python3
"""Hand-off SDC of a level (rpm_engine or rpm_slice), one file per mode and corner, from the sign-off SDC
of the mode."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SESSION_TIMEOUT = 900


class HandoffError(Exception):
    pass


def split_commands(text, path):
    """Blank lines, comments and commands, a command joined over lines until its brackets close."""
    items = []
    pending = []
    depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not pending and not stripped:
            items.append(("blank", "", number))
            continue
        if not pending and stripped.startswith("#"):
            items.append(("comment", line.rstrip(), number))
            continue
        pending.append(stripped)
        depth += sum(line.count(c) for c in "[{") - sum(line.count(c) for c in "]}")
        if depth < 0:
            raise HandoffError(f"{path}:{number}: unbalanced bracket")
        if depth == 0:
            items.append(("command", " ".join(pending), number))
            pending = []
    if pending:
        raise HandoffError(f"{path}: the last command is not closed")
    return items


def run_sessions(jobs, run, limit):
    """Runs each (script, log, variables) timing session, at most limit at once; returns exit codes."""
    def session(job):
        script, log, variables = job
        Path(log).parent.mkdir(parents=True, exist_ok=True)
        with open(log, "w") as out:
            try:
                return subprocess.run(f"{run} {script}", shell=True, stdout=out, stderr=subprocess.STDOUT,
                                      env={**os.environ, **variables}, timeout=SESSION_TIMEOUT).returncode
            except subprocess.TimeoutExpired:
                out.write(f"\nsession stopped after {SESSION_TIMEOUT} s\n")
                return "time-out"
    with ThreadPoolExecutor(max_workers=limit) as pool:
        return list(pool.map(session, jobs))


def released_top(views, libs, corner, design="rpm_engine", netlist=None):
    """Session variables of the released level at one corner."""
    return {
        "RELEASED_LIBS": libs[corner],
        "RELEASED_DESIGN": design,
        "RELEASED_NETLIST": netlist or str(Path(views) / f"{design}.v"),
        "RELEASED_SPEF": str(Path(views) / f"{design}_{corner}.spef"),
    }


def read_signoff_sdc(path, procedures):
    """The mode's items, its clock references {variable: clock} and port lists {variable: query}."""
    references = {}
    port_lists = {}
    items = []
    for kind, text, number in split_commands(Path(path).read_text(), path):
        words = text.split(None, 2)
        if kind != "command" or words[0] not in ("set", "source"):
            items.append((kind, text, number))
            continue
        if words[0] == "source":
            if text.split()[1:] != [procedures]:
                raise HandoffError(f"{path}:{number}: reads a file other than {procedures}: {text}")
            continue
        value = words[2].strip() if len(words) == 3 else ""
        reference = re.fullmatch(r"\[at_mean_arrival\s+(\w+)\]", value)
        ports = re.fullmatch(r"\[get_ports\s+\{([^{}$]*)\}\]", value)
        if reference:
            references[words[1]] = reference.group(1)
            items.append(("reference", words[1], number))
        elif ports:
            port_lists[words[1]] = "[get_ports {" + " ".join(ports.group(1).split()) + "}]"
        else:
            raise HandoffError(f"{path}:{number}: a variable that is neither a clock reference nor a port list: {text}")
    if not references:
        raise HandoffError(f"{path}: no at_mean_arrival reference")
    return items, references, port_lists


def read_references(path, references):
    """{clock: (pin, pin arrival, mean)} from one session's table."""
    lines = Path(path).read_text().splitlines() if Path(path).exists() else []
    if not lines or lines[0].split("\t") != ["variable", "clock", "pin", "pin_ps", "mean_ps"]:
        raise HandoffError(f"{path}: missing or without its header line")
    if not re.fullmatch(r"# end \d+ references", lines[-1]) or int(lines[-1].split()[2]) != len(lines) - 2:
        raise HandoffError(f"{path}: no end line that matches the table, the session stopped early")
    found = {}
    for number, line in enumerate(lines[1:-1], 2):
        try:
            variable, clock, pin, arrival, mean = line.split("\t")
            found[variable] = (clock, pin, float(arrival), float(mean))
        except ValueError:
            raise HandoffError(f"{path}:{number}: unparsed line: {line}") from None
    if set(found) != set(references) or any(found[v][0] != c for v, c in references.items()):
        raise HandoffError(f"{path}: references {sorted(found)} where the SDC has {sorted(references)}")
    return {clock: found[variable][1:] for variable, clock in references.items()}


def substitute(text, path, number, references, port_lists):
    """The command with each {*}$reference and $port_list written out; brace-quoted names are left alone."""
    def replace(match):
        word = match.group(0)
        if word.startswith("{*}$"):
            variable = word[4:]
            if variable not in references:
                raise HandoffError(f"{path}:{number}: {word} is no clock reference")
            clock, pin = references[variable]
            return f"-clock {clock} -reference_pin [get_pins {{{pin}}}]"
        if word.startswith("$"):
            if word[1:] not in port_lists:
                raise HandoffError(f"{path}:{number}: {word} is no port list")
            return port_lists[word[1:]]
        if word == "{*}":
            raise HandoffError(f"{path}:{number}: expansion left in {text}")
        return word
    return re.sub(r"\{\*\}\$\w+|\{\*\}|\{[^{}]*\}|\$\w+", replace, text)


def reference_notes(corner, chosen):
    """Comment block on the reference pins of one corner, and the command that the pins need."""
    notes = [
        "# Port budget references",
        "# Each clock's port delays count from the register clock pin whose arrival lies nearest the",
        "# mean arrival of the clock at its registers. The sign-off SDC picks that pin on the routed",
        "# tree, and it differs by corner. Any other pin moves the port slacks, because the timer",
        "# credits clock reconvergence pessimism by where the pin sits in the tree, so each corner",
        "# has its own file.",
        "#",
        "#   clock      mean SS    mean TT    mean FF    (ps)",
    ]
    for clock, corners in chosen.items():
        notes.append(f"#   {clock:<10} " + " ".join(f"{corners[c][2]:<10.3f}" for c in CORNERS).rstrip())
    notes += ["#", f"#   clock      reference pin at {corner}, its arrival and the mean (ps)"]
    for clock, corners in chosen.items():
        pin, arrival, mean = corners[corner]
        notes.append(f"#   {clock:<10} {pin}  {arrival:.3f}  {mean:.3f}")
    notes += [
        "",
        "# Sign-off propagates every clock before it picks the pins, and the pins count from the",
        "# routed tree, so the clocks are propagated here too.",
        "set_propagated_clock [all_clocks]",
    ]
    return notes


def write_mode(args):
    items, references, port_lists = read_signoff_sdc(args.sdc, args.procedures)
    libs = {corner: words for corner, words in args.libs}
    missing = [corner for corner in CORNERS if corner not in libs]
    if missing:
        raise HandoffError(f"no libraries given for {' '.join(missing)}")

    # Reference pins, one session per corner
    work = Path(args.work) / args.mode
    jobs = []
    for corner in CORNERS:
        table = work / f"references_{corner}.tsv"
        table.unlink(missing_ok=True)
        variables = released_top(args.views, libs, corner, args.design, args.netlist)
        variables.update(SIGNOFF_SDC=args.sdc, SESSION_OUT=str(table),
                         SESSION_REFERENCES=" ".join(f"{v} {c}" for v, c in references.items()))
        jobs.append((args.script, str(work / f"references_{corner}.log"), variables))
    codes = run_sessions(jobs, args.run, args.jobs)
    for corner, code, (_, log, _) in zip(CORNERS, codes, jobs):
        if code != 0:
            raise HandoffError(f"the {args.mode} session at {corner} failed ({code}), see {log}")
    chosen = {}
    for corner in CORNERS:
        for clock, found in read_references(work / f"references_{corner}.tsv", references).items():
            chosen.setdefault(clock, {})[corner] = found

    # One file per corner, all three written only once each is complete
    texts = {}
    for corner in CORNERS:
        pins = {variable: (clock, chosen[clock][corner][0]) for variable, clock in references.items()}
        netlist = Path(args.netlist).name if args.netlist else f"{args.design}.v"
        out = [f"# Generated by make {args.target} from {args.sdc}, {args.mode} mode at {corner}, for the released "
               f"{netlist} and {args.design}_{corner}.spef; do not edit"]
        placed = False
        for kind, text, number in items:
            if kind == "reference":
                if not placed:
                    out += reference_notes(corner, chosen)
                    placed = True
                continue
            if kind == "command":
                text = substitute(text, args.sdc, number, pins, port_lists)
            if kind == "blank" and out[-1] == "":
                continue
            out.append(text)
        texts[Path(args.out) / f"{args.design}_{args.mode}_{corner}.sdc"] = "\n".join(out).rstrip("\n") + "\n"
    Path(args.out).mkdir(parents=True, exist_ok=True)
    for path, text in texts.items():
        path.write_text(text)
    for path, corner in zip(texts, CORNERS):
        print(f"{path}: " + ", ".join(f"{clock} from {chosen[clock][corner][0]}" for clock in chosen))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, choices=MODES)
    parser.add_argument("--sdc", required=True, help="sign-off SDC of the mode")
    parser.add_argument("--procedures", required=True, help="the file of the sign-off install that the SDC reads")
    parser.add_argument("--design", default="rpm_engine", help="the level: rpm_engine or rpm_slice")
    parser.add_argument("--netlist", help="the level's routed netlist, if not DESIGN.v in the views folder")
    parser.add_argument("--target", default="handoff-sdc", help="make target named in the files' header")
    parser.add_argument("--views", required=True, help="folder with DESIGN.v and DESIGN_CORNER.spef")
    parser.add_argument("--libs", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"),
                        help="Liberty files of one corner, cells, macros and slice")
    parser.add_argument("--script", required=True, help="session script that records the reference pins")
    parser.add_argument("--run", required=True, help="command that runs a timing script")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", required=True, help="folder for the sessions' tables and logs")
    parser.add_argument("--out", required=True, help="folder for the hand-off files")
    args = parser.parse_args()
    try:
        write_mode(args)
    except (HandoffError, OSError) as error:
        sys.exit(f"handoff-sdc: {error}")


if __name__ == "__main__":
    main()
