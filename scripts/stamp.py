#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes."""

import hashlib
import pathlib
import re
import sys

USAGE = "usage: stamp.py STAMP [--words WORD..] [--] FILE.. [--match PATTERN FILE..]"


# Files after --match count only by the text that PATTERN matches on each line, for inputs such
# as logs whose other lines carry run times.
def content(path, pattern):
    data = path.read_bytes()
    if pattern is None:
        return data
    found = [match.group(0) for match in map(pattern.search, data.splitlines()) if match]
    if not found:
        sys.exit(f"stamp.py: no line of {path} matches {pattern.pattern.decode()}")
    return b"\n".join(found)


def digest(words, inputs):
    total = hashlib.sha256()
    for word in words:
        total.update(word.encode() + b"\0")
    for path, pattern in inputs:
        entries = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        for entry in entries:
            total.update(str(entry).encode() + b"\0")
            total.update(content(entry, pattern))
    return total.hexdigest()


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(USAGE)
    stamp = pathlib.Path(args.pop(0))
    words = []
    if args and args[0] == "--words":
        args.pop(0)
        while args and args[0] != "--":
            words.append(args.pop(0))
    if args and args[0] == "--":
        args.pop(0)

    inputs = []
    pattern = None
    while args:
        arg = args.pop(0)
        if arg == "--match":
            if not args:
                sys.exit(USAGE)
            pattern = re.compile(args.pop(0).encode())
        else:
            inputs.append((pathlib.Path(arg), pattern))

    missing = [str(path) for path, _ in inputs if not path.exists()]
    if missing:
        sys.exit("stamp.py: missing input " + " ".join(missing))
    value = digest(words, inputs) + "\n"
    if not stamp.exists() or stamp.read_text() != value:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(value)


if __name__ == "__main__":
    main()
