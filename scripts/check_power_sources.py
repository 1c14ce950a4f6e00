#!/usr/bin/env python3
import argparse
import sys
import tomllib


def sources(path, table):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    if table:
        data = data.get(table, {})
    found = data.get("sources")
    if not found:
        sys.exit(f"error: {path} has no power sources")
    return {net: [tuple(point) for point in points] for net, points in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--written", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    args = parser.parse_args()

    written = sources(args.written, None)
    failed = 0
    for config in args.config:
        given = sources(config, "power")
        for net in sorted(set(written) | set(given)):
            ours = set(written.get(net, []))
            theirs = set(given.get(net, []))
            status = "pass" if ours == theirs else "FAIL"
            failed += status == "FAIL"
            print(f"{status} {config} {net}: {len(theirs)} points, {len(ours)} written, "
                  f"{len(theirs - ours)} not written, {len(ours - theirs)} missing")
    sys.exit(1 if failed else 0)


main()
