#!/usr/bin/env python3
# ===========================================================================
# spare_usage.py
# Spare cells used and left by group
# ===========================================================================
"""Reads the spare cells of a routed DEF and the cell report of a metal-only change, and prints an rst
table of each group that the change uses, with its place, the cells used and the cells left."""

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="cell report of the change (12_hold_cells.rpt)")
    args = parser.parse_args()

    text = open(args.def_file).read()
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    spares = defaultdict(list)
    places = {}
    for name, x, y in re.findall(r"-\s+(spare_\d+_\w+)\s+\S+\s+(?:\+\s+(?!PLACED|FIXED)\w+\s+\S+\s+)*\+\s+(?:PLACED|FIXED)"
                                 r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        group, kind = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)(?:_\d+)?", name).groups()
        if kind == "tie":
            places[group] = (int(x) / 1000.0, int(y) / 1000.0)
        else:
            spares[group].append(name)
    if not spares:
        sys.exit(f"spare_usage: no spare cells in {args.def_file}")

    used = defaultdict(list)
    for line in open(args.cells):
        match = re.match(r"^(spare_(\d+)_([a-z0-9]+)_\d+)\s+\S+\s+(\S+)", line)
        if match:
            used[match.group(2)].append((match.group(3), match.group(4)))
    if not used:
        sys.exit(f"spare_usage: no used spare cell in {args.cells}")

    rows = []
    for group in sorted(used, key=int):
        kinds = defaultdict(int)
        for kind, _ in used[group]:
            kinds[kind] += 1
        left = defaultdict(int)
        for name in spares[group]:
            left[re.fullmatch(r"spare_\d+_([a-z0-9]+)_\d+", name).group(1)] += 1
        for kind, count in kinds.items():
            left[kind] -= count
        x, y = places[group]
        rows.append((group, f"{x:.0f}, {y:.0f}", " ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())),
                     " ".join(f"{count} {kind}" for kind, count in sorted(left.items()) if count)))
    total = sum(len(cells) for cells in used.values())
    headers = ("Group", "Place (um)", "Used", "Left")
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{headers[i]:<{widths[i]}}" for i in range(4)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(f"{row[i]:<{widths[i]}}" for i in range(4)).rstrip())
    print(rule)
    print(f"\n{total} cells in {len(used)} of {len(spares)} groups; the other groups are whole.")


if __name__ == "__main__":
    main()
