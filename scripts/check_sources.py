#!/usr/bin/env python3
"""The IR feed points in the top's sign-off configuration against those that the bump stage wrote."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="signoff/rpm_engine.toml")
    parser.add_argument("generated", help="power_sources.toml from the bump stage")
    args = parser.parse_args()
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle).get("power", {}).get("sources")
    with open(args.generated, "rb") as handle:
        generated = tomllib.load(handle).get("sources")
    if not config or not generated:
        print(f"FAIL: no sources in {args.config if not config else args.generated}")
        return 1
    failed = False
    for net in sorted(set(config) | set(generated)):
        ours = config.get(net, [])
        theirs = generated.get(net, [])
        if ours != theirs:
            failed = True
            print(f"FAIL {net}: {len(ours)} points in {args.config}, {len(theirs)} from the grid as built; "
                  f"{len([p for p in ours if p not in theirs])} of them differ")
        else:
            print(f"pass {net}: {len(ours)} points, as the bump stage wrote them")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
