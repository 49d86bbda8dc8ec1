#!/usr/bin/env python3
"""Hold buffers of a level against their bar, from the counts by cause (make hold-causes).

A count above its bar prints FAIL with the count and the bar; a log that cannot be read or holds no
single total prints ERROR, since the check could not run. Either fails the check.
"""

import re
import sys


def main():
    if len(sys.argv) < 2:
        print("usage: hold_bar.py LOG:BAR ...")
        return 2
    failures = 0
    for argument in sys.argv[1:]:
        path, _, bar = argument.rpartition(":")
        if not path or not bar.isdigit():
            print(f"hold_bar: ERROR cannot read '{argument}' as LOG:BAR")
            failures += 1
            continue
        try:
            text = open(path).read()
        except OSError as error:
            print(f"hold_bar: ERROR {path}: {error}")
            failures += 1
            continue
        totals = re.findall(r"^hold cause: total\s+(\d+)\s*$", text, re.M)
        if len(totals) != 1:
            print(f"hold_bar: ERROR {path} holds {len(totals)} total lines, not one")
            failures += 1
            continue
        count = int(totals[0])
        if count > int(bar):
            print(f"hold_bar: FAIL {path}: {count} hold buffers, above {bar}")
            failures += 1
        else:
            print(f"hold_bar: {path}: {count} hold buffers, at most {bar}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
