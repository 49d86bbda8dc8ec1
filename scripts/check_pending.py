#!/usr/bin/env python3
"""Own rows of a pending list stand only while their own check misses.

A row whose key has no colon is an own open item, and its key is the make target of the check that
misses. The row stands only while that check fails with a verdict: its output holds a line with the
word FAIL, which gives the miss and its figure, and no line that shows the check could not run (the
word ERROR, a missing file or make target, a command not found or a Python traceback). A row fails
when its check passes, when its key is no make target, when its check fails without a verdict and
when it could not run. Each standing row is printed as a miss with its verdict lines.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TARGET_NAME = re.compile(r"^[A-Za-z0-9_][A-Za-z0-9_.+/-]*$")
VERDICT = re.compile(r"\bFAIL\b")
NOT_RUN = re.compile(r"\bERROR\b|No such file or directory|No rule to make target|command not found"
                     r"|Traceback \(most recent call last\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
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
    misses = []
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
        log_lines = text.splitlines()
        not_run = [text_line.strip() for text_line in log_lines if NOT_RUN.search(text_line)]
        verdicts = [text_line.strip() for text_line in log_lines if VERDICT.search(text_line)]
        if result.returncode == 0:
            print(f"FAIL row {key}: its check passes, the row must leave (make {key} in {seconds:.0f} s, {log})")
            problems += 1
        elif re.search(rf"No rule to make target '{re.escape(key)}'\.", text):
            print(f"FAIL row {key}: no make target of that name ({log})")
            problems += 1
        elif not_run:
            print(f"FAIL row {key}: its check could not run (make {key}, exit {result.returncode}, {log}):")
            for text_line in not_run:
                print(f"  {text_line}")
            problems += 1
        elif not verdicts:
            print(f"FAIL row {key}: its check failed without a verdict, no FAIL line "
                  f"(make {key}, exit {result.returncode}, {log})")
            problems += 1
        else:
            print(f"MISS row {key}: make {key} fails with its verdict ({seconds:.0f} s, {log}), so the row stands:")
            for text_line in verdicts:
                print(f"  {text_line}")
            misses.append(key)

    if problems:
        print(f"check_pending: FAIL {args.pending}: {problems} of {own} own rows")
        return 1
    rows = f"{own} own row" if own == 1 else f"{own} own rows"
    standing = f"{rows}, each a listed miss ({', '.join(misses)})" if own else "no own rows"
    print(f"PASS {args.pending}: {standing}; {signoff_rows} rows with a colon left to the sign-off command")
    return 0


if __name__ == "__main__":
    sys.exit(main())
