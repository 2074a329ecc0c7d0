#!/usr/bin/env python3
"""Counts the hold cells and hold buffers of a placed or routed DEF and holds
the count to its limit.

The layout stages name what they add for hold: link_hold_N, end_hold_N,
route_hold_N and wire_hold_N for the kit's hold cells, holdN for the buffers
of the general hold repair. Every such instance must be a buffer or a hold cell. Any
component line that cannot be read, a missing COMPONENTS section or a count
that differs from the section's header fails the check."""
import argparse
import re
import sys
from collections import Counter

NAMES = re.compile(r"^(link_hold|end_hold|route_hold|wire_hold)_\d+$|^hold\d+$")
CELLS = re.compile(r"^(HB[1-4]xp67|BUFx\d+f?)_ASAP7_75t_(R|L|SL)$")
LINE = re.compile(r"^-\s+(\S+)\s+(\S+)(\s|$)")


def count(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < start:
        raise ValueError("no COMPONENTS section")
    header = re.match(r"\nCOMPONENTS\s+(\d+)\s*;", text[start:])
    if not header:
        raise ValueError("unreadable COMPONENTS header")
    declared = int(header.group(1))
    body = text[start + header.end():end]
    components = 0
    kinds = Counter()
    masters = Counter()
    # A component runs from its '-' to its ';', possibly over several lines.
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = LINE.match(entry)
        if not match:
            raise ValueError("unreadable component: %r" % entry[:80])
        components += 1
        name, master = match.group(1), match.group(2)
        found = NAMES.match(name)
        if not found:
            continue
        if not CELLS.match(master):
            raise ValueError("%s is named for hold but is a %s" % (name, master))
        kinds[found.group(1) or "hold"] += 1
        masters[master] += 1
    if components != declared:
        raise ValueError("COMPONENTS declares %d, %d read" % (declared, components))
    return kinds, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=int, default=2000, help="most hold cells and buffers")
    args = parser.parse_args()
    try:
        kinds, masters = count(open(args.def_file).read())
    except (OSError, ValueError) as error:
        print("FAIL: %s: %s" % (args.def_file, error))
        sys.exit(1)
    total = sum(kinds.values())
    for kind in ("link_hold", "end_hold", "route_hold", "wire_hold", "hold"):
        print("%-11s %6d" % (kind, kinds[kind]))
    for master, number in sorted(masters.items()):
        print("  %-22s %6d" % (master, number))
    if total > args.limit:
        print("FAIL: %d hold cells and buffers in %s, over %d" % (total, args.def_file, args.limit))
        sys.exit(1)
    print("%d hold cells and buffers in %s, within %d" % (total, args.def_file, args.limit))


if __name__ == "__main__":
    main()
