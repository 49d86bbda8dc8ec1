#!/usr/bin/env python3
"""Hold arcs of every data input in a block's Liberty model."""

import argparse
import re
import sys
from collections import defaultdict

import liberty

CASE_ANALYSIS = re.compile(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+)\}?\s*\]")
CONSTANTS = {"0": "0", "zero": "0", "1": "1", "one": "1"}


def constant_ports(path):
    """Ports held by set_case_analysis in an SDC file, with their value."""
    held = {}
    with open(path) as handle:
        for line in handle:
            match = CASE_ANALYSIS.match(line)
            if match and match.group(1).lower() in CONSTANTS:
                for port in match.group(2).split():
                    held[port] = CONSTANTS[match.group(1).lower()]
    return held


def bus_members(bus, types):
    members = [name for pin in bus.children("pin") for name in pin.names]
    if members:
        return members
    bus_type = types.get(bus.attributes.get("bus_type", ""))
    if bus_type is None:
        raise liberty.LibertyError(f"bus {bus.name} has neither pins nor a known bus_type")
    first, last = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
    step = 1 if last >= first else -1
    return [f"{bus.name}[{bit}]" for bit in range(first, last + step, step)]


def cell_pins(cell, types):
    """Each pin of the cell: its port, direction, clock flag and timing groups."""
    pins = {}
    for group in cell.children("pin"):
        for name in group.names:
            pins[name] = {"port": name, "direction": group.attributes.get("direction"),
                          "clock": group.attributes.get("clock") == "true", "timing": group.children("timing")}
    for bus in cell.children("bus"):
        shared = bus.children("timing")
        member_groups = {name: pin for pin in bus.children("pin") for name in pin.names}
        for name in bus_members(bus, types):
            pin = member_groups.get(name)
            attributes = pin.attributes if pin else {}
            pins[name] = {"port": bus.name,
                          "direction": attributes.get("direction", bus.attributes.get("direction")),
                          "clock": attributes.get("clock", bus.attributes.get("clock")) == "true",
                          "timing": shared + (pin.children("timing") if pin else [])}
    return pins


def table_values(table, templates):
    """The table's values as rows of numbers, checked against its index sizes."""
    rows = table.complex.get("values")
    if not rows:
        raise ValueError(f"{table.kind} has no values")
    try:
        values = [liberty.numbers(row) for row in rows[0]]
    except ValueError as error:
        raise ValueError(f"{table.kind} holds a value that is not a number ({error})") from None
    template = table.name
    if template == "scalar":
        expected = (1, 1)
    else:
        if template not in templates:
            raise ValueError(f"{table.kind} names the unknown template {template}")
        index = dict(templates[template])
        for key in ("index_1", "index_2"):
            if key in table.complex:
                index[key] = liberty.numbers(table.complex[key][0][0])
        expected = (len(index.get("index_1", [0])), len(index.get("index_2", [0])))
    if len(values) == 1 and expected[0] > 1 and expected[1] == 1:
        values = [[value] for value in values[0]]
    shape = (len(values), len(values[0]) if values else 0)
    if shape != expected or any(len(row) != shape[1] for row in values):
        raise ValueError(f"{table.kind} is {shape[0]} x {shape[1]}, its index is {expected[0]} x {expected[1]}")
    return values


def bus_ranges(names):
    """Pin names folded into bus ranges, e.g. lkp_key[119:0]."""
    ports = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            ports[match.group(1)].append(int(match.group(2)))
        else:
            ports[name] = []
    text = []
    for port in sorted(ports):
        bits = sorted(ports[port])
        if not bits:
            text.append(port)
        elif bits == list(range(bits[0], bits[-1] + 1)):
            text.append(f"{port}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{port}[{bits[0]}]")
        else:
            text.append(f"{port}[{','.join(map(str, reversed(bits)))}]")
    return text


def port_groups(ports):
    """Ports that share the word before the first underscore form a group such as lkp_*."""
    prefixes = defaultdict(set)
    for port in ports:
        prefixes[port.split("_")[0]].add(port)
    groups = {}
    for prefix, members in prefixes.items():
        for port in members:
            groups[port] = f"{prefix}_*" if len(members) > 1 and "_" in port else port
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("--cell", default="rpm_slice")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--case-analysis", action="append", default=[], metavar="SDC",
                        help="an input held constant by set_case_analysis in every one of these files needs no "
                             "hold arc; give the file the model was written with and those of the other modes")
    args = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    try:
        library = liberty.read(args.lib)
        scale = liberty.time_scale_ps(library)
    except (OSError, liberty.LibertyError) as error:
        print(f"FAIL {args.lib}: cannot be read: {error}")
        return 1
    cell = library.child("cell", args.cell)
    if cell is None:
        print(f"FAIL {args.lib}: library {library.name} has no cell {args.cell}")
        return 1
    if cell.children("bundle"):
        print(f"FAIL {args.lib}: cell {args.cell} has bundles, which this check does not read")
        return 1

    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.name] = {key: liberty.numbers(template.complex[key][0][0])
                                    for key in ("index_1", "index_2") if key in template.complex}
    types = {group.name: group for group in library.children("type")}
    try:
        pins = cell_pins(cell, types)
    except (KeyError, ValueError, liberty.LibertyError) as error:
        print(f"FAIL {args.lib}: pins of {args.cell} cannot be read: {error}")
        return 1

    held = defaultdict(dict)
    for sdc in args.case_analysis:
        try:
            for port, value in constant_ports(sdc).items():
                held[port][sdc] = value
        except OSError as error:
            print(f"FAIL {sdc}: cannot be read: {error}")
            return 1

    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
    clocks = [name for name in inputs if pins[name]["clock"] or name == args.clock]
    data = [name for name in inputs if name not in clocks]
    print(f"check_lib_hold: {args.lib}, library {library.name}, cell {args.cell}, "
          f"nom_voltage {library.attributes.get('nom_voltage', '?')} V, "
          f"nom_temperature {library.attributes.get('nom_temperature', '?')} C")
    if args.clock not in pins or pins[args.clock]["direction"] != "input":
        fail(f"{args.clock}: no such input of {args.cell}")
    print(f"clock inputs: {' '.join(clocks)}")
    print(f"data inputs ({len(data)} bits): {' '.join(bus_ranges(data))}")

    # Hold arcs of each data input
    first_entries = defaultdict(list)
    whole_tables = defaultdict(list)
    missing = []
    exempt = []
    for name in data:
        arcs = [timing for timing in pins[name]["timing"]
                if timing.attributes.get("timing_type") == "hold_rising"
                and timing.attributes.get("related_pin") == args.clock]
        if not arcs:
            modes = held.get(name, {})
            if args.case_analysis and len(modes) == len(args.case_analysis):
                exempt.append(name)
                where = ", ".join(f"{value} in {sdc}" for sdc, value in modes.items())
                print(f"EXEMPT {name}: no hold arc, and it is held constant in every timed mode ({where}), "
                      f"so no hold check applies to it")
            else:
                missing.append(name)
                other = sorted({timing.attributes.get("timing_type", "?") for timing in pins[name]["timing"]})
                fail(f"{name}: data input without a hold_rising arc against {args.clock}"
                     + (f" (its arcs: {', '.join(other)})" if other else " (it has no timing arc at all)"))
            continue
        for arc in arcs:
            for kind in ("rise_constraint", "fall_constraint"):
                tables = arc.children(kind)
                if not tables:
                    fail(f"{name}: hold arc (line {arc.line}) has no {kind} table")
                    continue
                try:
                    values = table_values(tables[0], templates)
                except ValueError as error:
                    fail(f"{name}: hold arc (line {arc.line}): {error}")
                    continue
                first_entries[name].append(values[0][0] * scale)
                whole_tables[name].extend(value * scale for row in values for value in row)

    # Extremes by port group
    groups = port_groups({pins[name]["port"] for name in data})
    members = defaultdict(list)
    for name in data:
        members[groups[pins[name]["port"]]].append(name)
    print("hold values in ps: at the first entry of each table (both transitions at their first index) "
          "and over the whole table, rise and fall constraints together")

    def extreme(values, pick):
        named = [(value, name) for name, found in values.items() for value in found]
        value, name = pick(named)
        return f"{value:.2f} ({name})"

    rows = [("group", "ports", "bits", "arcs", "first entry min / max", "whole table min / max")]
    for group in sorted(members):
        names = members[group]
        found = {name: first_entries[name] for name in names if first_entries[name]}
        tables = {name: whole_tables[name] for name in names if whole_tables[name]}
        if found:
            first = f"{extreme(found, min)} / {extreme(found, max)}"
            whole = f"{extreme(tables, min)} / {extreme(tables, max)}"
        else:
            first = whole = "none"
        rows.append((group, " ".join(bus_ranges(names)), str(len(names)), str(len(found)), first, whole))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    for row in rows:
        print("  ".join(cell.rjust(width) if column in (2, 3) else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths + [0]))).rstrip())

    if failures:
        print(f"check_lib_hold: FAIL {args.lib}: {len(failures)} problem{'s' if len(failures) != 1 else ''}, "
              f"{len(missing)} data inputs without a hold arc{': ' + ' '.join(missing) if missing else ''}")
        return 1
    checked = len(data) - len(exempt)
    print(f"PASS {args.lib}: each of {checked} data inputs has a hold_rising arc against {args.clock} "
          f"with numeric rise and fall tables"
          + (f", {len(exempt)} exempt as constant in every timed mode ({' '.join(exempt)})" if exempt else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
