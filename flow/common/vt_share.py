#!/usr/bin/env python3
"""Counts the cells of a placed or routed DEF by threshold voltage and holds the
SLVT share to its limit."""
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share of the cells, in percent")
    args = parser.parse_args()
    text = open(args.def_file).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = Counter()
    others = 0
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section, re.M):
        master = match.group(1)
        if PHYSICAL.match(master):
            continue
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if flavour:
            counts[FLAVOURS[flavour.group(1)]] += 1
        else:
            others += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit("vt_share: no standard cell found in %s" % args.def_file)
    for name in ("LVT", "RVT", "SLVT"):
        print("%-5s %7d  %5.1f%%" % (name, counts[name], 100.0 * counts[name] / total))
    print("other instances (macros, blocks) %d" % others)
    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print("FAIL: SLVT %.1f%% of %d cells, over %.0f%%" % (share, total, args.limit))
        sys.exit(1)
    print("SLVT %.1f%% of %d cells, within %.0f%%" % (share, total, args.limit))


if __name__ == "__main__":
    main()
