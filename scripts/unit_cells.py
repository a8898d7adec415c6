#!/usr/bin/env python3
# ===========================================================================
# unit_cells.py
# Cell counts of a flat netlist by unit
# ===========================================================================

import argparse
import re
import sys
from collections import Counter, deque
from pathlib import Path

INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PHYSICAL = ("tapvpwrvgnd", "fill", "decap", "diode")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
UNIT = re.compile(r"^(u_[a-z_]+?)(?:\.|$)")
TOP_UNITS = {"u_core_reset", "u_ring_reset", "u_scan_mux"}


class NetlistError(Exception):
    pass


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise NetlistError(f"no module {top} in {path}")
    cells = []
    for master, name, body in INSTANCE.findall(module.group(1)):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = [(pin, net) for pin, net in CONNECTION.findall(body) if net and not net.startswith(("1'b", "{"))]
        cells.append((name.lstrip("\\"), master, pins))
    if not cells:
        raise NetlistError(f"no cell instances in {path}")
    return cells


def read_modules(path):
    """Every module of a netlist with its instances as (name, master)."""
    text = Path(path).read_text()
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+?)\s*[(#;].*?$(.*?)^endmodule", text, re.S | re.M):
        modules[name] = [(instance.lstrip("\\"), master) for master, instance, _ in INSTANCE.findall(body)
                         if master not in ("module", "input", "output", "wire", "assign", "inout")]
    return modules


def count_kept(path, top):
    """Cells below each instance of the top, counted through the kept modules."""
    modules = read_modules(path)
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    totals = {}

    def cells_of(module, depth=0):
        if module in totals:
            return totals[module]
        if depth > 50:
            raise NetlistError(f"module {module} nests too deep")
        found = Counter()
        for name, master in modules[module]:
            if master in modules:
                found.update(cells_of(master, depth + 1))
            else:
                found[kind_of(name, master)] += 1
        totals[module] = found
        return found

    by_unit, by_kind = Counter(), Counter()
    for name, master in modules[top]:
        unit = unit_of(name) or "top"
        found = cells_of(master) if master in modules else Counter({kind_of(name, master): 1})
        by_unit[unit] += found["logic"] + found["spare"]
        by_kind.update(found)
    return by_unit, by_kind, Counter()


def kind_of(name, master):
    if any(word in master for word in PHYSICAL):
        return "physical"
    if master.startswith("sky130_sram"):
        return "macro"
    if re.match(r"(spare|extra)_\d+_", name):
        return "spare"
    return "logic"


def unit_of(name):
    match = UNIT.match(name)
    if not match:
        return None
    unit = match.group(1)
    return "top" if unit in TOP_UNITS else unit


def label(cells, fanout_limit):
    """Each logic cell's unit: its own from the name where it has one, else that of the nearest named cell
    that it feeds, else that of the nearest named cell that feeds it. Nets of more than fanout_limit pins
    (clock, reset and scan-enable trees) carry no unit."""
    drivers, loads = {}, {}
    for index, (_, _, pins) in enumerate(cells):
        for pin, net in pins:
            (drivers if pin in OUTPUT_PINS or pin.startswith("dout") else loads).setdefault(net, []).append(index)
    units = [None] * len(cells)
    named = []
    for index, (name, master, _) in enumerate(cells):
        if kind_of(name, master) in ("logic", "macro") and unit_of(name):
            units[index] = unit_of(name)
            named.append(index)

    def spread(towards):
        queue = deque(index for index, unit in enumerate(units) if unit)
        while queue:
            index = queue.popleft()
            for pin, net in cells[index][2]:
                is_output = pin in OUTPUT_PINS or pin.startswith("dout")
                if towards == "drivers" and is_output or towards == "loads" and not is_output:
                    continue
                others = (drivers if towards == "drivers" else loads).get(net, [])
                if len(loads.get(net, [])) + len(drivers.get(net, [])) > fanout_limit:
                    continue
                for other in others:
                    name, master, _ = cells[other]
                    if units[other] is None and kind_of(name, master) == "logic":
                        units[other] = units[index]
                        queue.append(other)

    spread("drivers")
    spread("loads")
    return units


def count(path, top, fanout_limit, before=None):
    cells = read_netlist(path, top)
    units = label(cells, fanout_limit)
    earlier = {name for name, _, _ in read_netlist(before, top)} if before else set()
    by_unit = Counter()
    by_kind = Counter()
    named = Counter()
    for (name, master, _), unit in zip(cells, units):
        if name in earlier:
            continue
        kind = kind_of(name, master)
        by_kind[kind] += 1
        if kind == "logic":
            by_unit[unit or "no unit"] += 1
            if unit_of(name):
                named[unit_of(name)] += 1
    return by_unit, by_kind, named


def main():
    parser = argparse.ArgumentParser(description="Cells of a flat netlist by unit")
    parser.add_argument("netlists", nargs="+", help="LABEL=NETLIST")
    parser.add_argument("--top", action="append", required=True, help="top module, once for each netlist")
    parser.add_argument("--fanout-limit", type=int, default=40)
    parser.add_argument("--kept", action="store_true", help="the netlists keep every module: count through them")
    parser.add_argument("--added-since", help="count only the cells that this earlier netlist of the top lacks")
    args = parser.parse_args()
    if len(args.top) != len(args.netlists):
        parser.error("give one --top for each netlist")

    columns = []
    try:
        for entry, top in zip(args.netlists, args.top):
            label_text, _, path = entry.partition("=")
            if not path:
                raise NetlistError(f"{entry} is not LABEL=NETLIST")
            columns.append((label_text, count_kept(path, top) if args.kept else count(path, top, args.fanout_limit, args.added_since)))
    except (OSError, NetlistError) as error:
        print(f"unit_cells: FAIL {error}")
        return 1

    units = sorted({unit for _, (by_unit, _, _) in columns for unit in by_unit},
                   key=lambda unit: -max(by_unit.get(unit, 0) for _, (by_unit, _, _) in columns))
    width = max(len(unit) for unit in units + ["standard cells"])
    print(f"{'unit':<{width}}  " + "  ".join(f"{name:>14}" for name, _ in columns))
    for unit in units:
        print(f"{unit:<{width}}  " + "  ".join(f"{by_unit.get(unit, 0):>14,}" for _, (by_unit, _, _) in columns))
    print(f"{'standard cells':<{width}}  " + "  ".join(f"{sum(by_unit.values()):>14,}" for _, (by_unit, _, _) in columns))
    for kind in ("macro", "spare", "physical"):
        print(f"{kind:<{width}}  " + "  ".join(f"{by_kind.get(kind, 0):>14,}" for _, (_, by_kind, _) in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
