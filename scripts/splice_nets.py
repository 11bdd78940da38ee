#!/usr/bin/env python3
"""Splice nets

Copy the routed entries of some nets from one DEF into another, in place of their entries there.
"""

import argparse
import re
import sys


def net_entries(lines):
    """Map each net of the NETS section to the span of its entry."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            start, name = index, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index + 1)
            start = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="DEF whose entries are replaced")
    parser.add_argument("--source", required=True, help="DEF with the routed entries")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    target = open(args.into).read().splitlines(keepends=True)
    source = open(args.source).read().splitlines(keepends=True)
    names = [name.strip() for name in open(args.nets) if name.strip()]
    target_entries = net_entries(target)
    source_entries = net_entries(source)

    # Every net must stand in both, and be routed in the source
    missing = [name for name in names if name not in target_entries or name not in source_entries]
    if missing:
        sys.exit("splice: %d nets missing from a DEF: %s" % (len(missing), " ".join(missing[:10])))
    unrouted = []
    for name in names:
        start, end = source_entries[name]
        if not any("ROUTED" in line for line in source[start:end]):
            unrouted.append(name)
    if unrouted:
        sys.exit("splice: %d nets unrouted in %s: %s" % (len(unrouted), args.source, " ".join(unrouted[:10])))

    # Replace from the end, so that earlier spans keep their places
    spans = sorted((target_entries[name], name) for name in names)
    for (start, end), name in reversed(spans):
        source_start, source_end = source_entries[name]
        target[start:end] = source[source_start:source_end]
    with open(args.out, "w") as out:
        out.writelines(target)
    print("splice: %d routed nets copied from %s into %s" % (len(names), args.source, args.out))


if __name__ == "__main__":
    main()
