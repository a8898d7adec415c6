#!/usr/bin/env python3
# ===========================================================================
# spare_cells.py
# Spare cell groups of a placed or routed DEF
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
SPARE = re.compile(r"^spare_(\d+)_(\w+?)(?:_(\d+))?$")


def read_spares(path):
    units = None
    spares = defaultdict(list)
    section = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section or not line.lstrip().startswith("- spare_"):
                continue
            found = COMPONENT.match(line)
            if not found or found.group(4) is None:
                raise SystemExit(f"FAIL {path}:{number}: cannot parse spare component line")
            name, master, status, x, y, orient = found.groups()
            group = SPARE.match(name)
            if not group:
                raise SystemExit(f"FAIL {path}:{number}: spare name {name} is not spare_NN_KIND_N")
            spares[int(group.group(1))].append((name, master.replace("sky130_fd_sc_hd__", ""), status, int(x), int(y)))
    if units is None:
        raise SystemExit(f"FAIL {path}: no UNITS DISTANCE MICRONS line")
    return units, spares


def main():
    parser = argparse.ArgumentParser(description="List the spare cell groups of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--groups", type=int, required=True, help="groups expected")
    parser.add_argument("--cells", type=int, required=True, help="cells expected in each group, tie cell included")
    parser.add_argument("--rst", action="store_true", help="write the groups as a reStructuredText table")
    args = parser.parse_args()

    units, spares = read_spares(args.def_file)
    failures = []
    if len(spares) != args.groups:
        failures.append(f"{len(spares)} spare groups, {args.groups} expected")
    kinds_seen = None
    rows = []
    for group in sorted(spares):
        cells = spares[group]
        if len(cells) != args.cells:
            failures.append(f"group {group:02d} has {len(cells)} cells, {args.cells} expected")
        for name, master, status, x, y in cells:
            if status != "FIXED" and status != "FIRM":
                failures.append(f"{name} is {status}, not fixed")
        kinds = sorted(master for _, master, _, _, _ in cells)
        if kinds_seen is None:
            kinds_seen = kinds
        elif kinds != kinds_seen:
            failures.append(f"group {group:02d} holds {', '.join(kinds)}, unlike group {min(spares):02d}")
        centre_x = sum(cell[3] for cell in cells) / len(cells) / units
        centre_y = sum(cell[4] for cell in cells) / len(cells) / units
        span = max(max(cell[3] for cell in cells) - min(cell[3] for cell in cells),
                   max(cell[4] for cell in cells) - min(cell[4] for cell in cells)) / units
        rows.append((f"spare_{group:02d}", centre_x, centre_y, span, len(cells)))

    if args.rst:
        header = ("Group", "x (um)", "y (um)", "Span (um)", "Cells")
        widths = (9, 8, 8, 9, 5)
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
        print(rule)
        for name, x, y, span, count in rows:
            print(f"{name:<9}  {x:>8.1f}  {y:>8.1f}  {span:>9.1f}  {count:>5}")
        print(rule)
    else:
        for name, x, y, span, count in rows:
            print(f"{name:<9}  centre {x:8.1f} {y:8.1f} um  span {span:5.1f} um  {count} cells")
        if kinds_seen:
            counts = defaultdict(int)
            for kind in kinds_seen:
                counts[kind] += 1
            print("kinds in each group: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)))
        total = sum(len(cells) for cells in spares.values())
        print(f"spare_cells: {len(spares)} groups, {total} cells")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("spare_cells: FAIL")
        sys.exit(1)
    if not args.rst:
        print("spare_cells: PASS")


if __name__ == "__main__":
    main()
