#!/usr/bin/env python3
"""Own rows of a pending list stand only while their own check fails."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TARGET_NAME = re.compile(r"^[A-Za-z0-9_][A-Za-z0-9_.+/-]*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pending", help="pending list; a key without a colon is the make target of an own check")
    parser.add_argument("--logs", required=True, help="folder for the output of each row's make run")
    parser.add_argument("--make", default="make --no-print-directory", help="command that runs one target")
    args = parser.parse_args()

    try:
        with open(args.pending) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL {args.pending}: cannot be read: {error}")
        return 1
    os.makedirs(args.logs, exist_ok=True)

    problems = 0
    own = 0
    signoff_rows = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if ":" in key:
            signoff_rows += 1
            continue
        own += 1
        if not TARGET_NAME.match(key):
            print(f"FAIL row {key} (line {number}): not a make target name")
            problems += 1
            continue

        # Each own row runs its check
        log = os.path.join(args.logs, key.replace("/", "_") + ".log")
        start = time.monotonic()
        with open(log, "w") as output:
            result = subprocess.run(shlex.split(args.make) + [key], stdout=output, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL)
        seconds = time.monotonic() - start
        with open(log, errors="replace") as output:
            text = output.read()
        if result.returncode == 0:
            print(f"FAIL row {key}: its check passes, the row must leave (make {key} in {seconds:.0f} s, {log})")
            problems += 1
        elif re.search(rf"No rule to make target '{re.escape(key)}'\.\s+Stop\.", text):
            print(f"FAIL row {key}: no make target of that name ({log})")
            problems += 1
        else:
            print(f"OPEN row {key}: make {key} fails (exit {result.returncode}, {seconds:.0f} s), "
                  f"so the row stands ({log})")

    if problems:
        print(f"check_pending: FAIL {args.pending}: {problems} of {own} own rows")
        return 1
    standing = f"{own} own rows, each with a failing check" if own else "no own rows"
    print(f"PASS {args.pending}: {standing}; {signoff_rows} rows with a colon left to the sign-off command")
    return 0


if __name__ == "__main__":
    sys.exit(main())
