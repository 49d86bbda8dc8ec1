#!/usr/bin/env python3
"""Compare a final DEF with the DEF it started from, section by section."""

import re
import sys

SECTIONS = ("DIEAREA", "ROW", "TRACKS", "GCELLGRID", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
            "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS")


def sections(path):
    text = open(path).read()
    found = {}
    for name in SECTIONS:
        if name in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
            lines = re.findall(rf"^{name} .*$", text, re.M)
            found[name] = "\n".join(lines) if lines else None
        else:
            match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
            found[name] = match.group(1) if match else None
    return found


def items(body):
    return {block.split()[0]: block for block in re.split(r"\n\s*- ", "\n" + body)[1:]}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_frozen_def.py START.def FINAL.def")
    start, final = (sections(path) for path in sys.argv[1:])
    if start["COMPONENTS"] is None or start["NETS"] is None:
        sys.exit(f"FAIL: {sys.argv[1]} has no COMPONENTS or NETS section")
    changed = 0
    for name in SECTIONS:
        if start[name] == final[name]:
            continue
        changed += 1
        if start[name] is None or final[name] is None or name in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
            print(f"FAIL {name}: differs")
            continue
        before, after = items(start[name]), items(final[name])
        names = sorted(n for n in before.keys() | after.keys() if before.get(n) != after.get(n))
        print(f"FAIL {name}: {len(names)} differ, such as {' '.join(names[:5])}")
    if changed:
        sys.exit(1)
    print(f"check_frozen_def: PASS, {sys.argv[2]} equals {sys.argv[1]} in every section")


if __name__ == "__main__":
    main()
