#!/usr/bin/env python3
# ===========================================================================
# port_wires.py
# Distance and wire from each port pin to its cell
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

DIODE_PREFIX = "sky130_fd_sc_hd__diode_"
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
SUPPLY_USES = ("POWER", "GROUND")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF masters
# ---------------------------------------------------------------------------
def read_lef(paths):
    """Masters by name with class, size and the box of each pin's shapes, in um."""
    masters = {}
    for path in paths:
        macro = pin = None
        in_port = in_obs = False
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = {"name": words[1], "class": "", "width": None, "height": None, "pins": {}}
            elif macro is None:
                continue
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "PIN":
                pin = {"direction": "INPUT", "box": None}
                pin_name = words[1]
            elif keyword == "PORT" and pin is not None:
                in_port = True
            elif keyword == "CLASS" and pin is None and not in_obs:
                macro["class"] = " ".join(words[1:])
            elif keyword == "SIZE" and pin is None:
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "RECT" and in_port:
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                pin["box"] = merge_box(pin["box"], values)
            elif keyword == "POLYGON" and in_port:
                values = [float(word) for word in words[1:] if word != "MASK"]
                xs, ys = values[0::2], values[1::2]
                pin["box"] = merge_box(pin["box"], (min(xs), min(ys), max(xs), max(ys)))
            elif keyword == "END":
                if len(words) == 1:
                    in_port = in_obs = False
                elif pin is not None and words[1] == pin_name:
                    macro["pins"][pin_name] = pin
                    pin = None
                elif words[1] == macro["name"]:
                    if macro["width"] is None:
                        raise CheckError(f"{path}:{number}: {macro['name']} has no SIZE")
                    masters[macro.pop("name")] = macro
                    macro = None
    if not masters:
        raise CheckError("the LEF files hold no masters")
    return masters


def merge_box(box, values):
    if box is None:
        return tuple(values)
    return (min(box[0], values[0]), min(box[1], values[1]), max(box[2], values[2]), max(box[3], values[3]))


def place_point(x, y, width, height, orient):
    """A point of a master's frame in the placed cell, measured from its placed origin."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def turn_point(x, y, orient):
    """A point of a DEF pin shape turned about the pin's own origin."""
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x)}[orient]


# ---------------------------------------------------------------------------
# DEF line patterns
# ---------------------------------------------------------------------------
NUMBER = r"-?\d+"
POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"

COMPONENT_LINE = re.compile(rf"- (\S+) (\S+)(?: \+ SOURCE \w+)?"
                            rf"(?: \+ (PLACED|FIXED|COVER|FIRM) \( ({NUMBER}) ({NUMBER}) \) (\w+)| \+ UNPLACED)?"
                            rf"(?: \+ HALO(?: SOFT)? \d+ \d+ \d+ \d+)?(?: \+ WEIGHT \d+)? ;")
PIN_HEAD = re.compile(r"- (\S+) \+ NET (\S+)( \+ SPECIAL)?(?: \+ DIRECTION (INPUT|OUTPUT|INOUT|FEEDTHRU))?"
                      r"(?: \+ USE (\w+))?( ;)?")
PIN_PORT = re.compile(r"\+ PORT")
PIN_LAYER = re.compile(rf"\+ LAYER \S+(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                       rf"\( ({NUMBER}) ({NUMBER}) \) \( ({NUMBER}) ({NUMBER}) \)( ;)?")
PIN_PLACE = re.compile(rf"\+ (PLACED|FIXED|COVER) \( ({NUMBER}) ({NUMBER}) \) (\w+)( ;)?")

CONNECTION = r"\( \S+ \S+(?: \+ SYNTHESIZED)? \)"
NET_PROPERTY = r"\+ (?:USE \w+|NONDEFAULTRULE \S+|SOURCE \w+|WEIGHT \d+|PATTERN \w+)"
NET_LINE = re.compile(rf"(?: - (\S+))?((?: {CONNECTION})*)((?: {NET_PROPERTY})*)( ;)?")
WIRE_ELEMENT = rf"(?:{POINT}|RECT \( {NUMBER} {NUMBER} {NUMBER} {NUMBER} \)|VIRTUAL {POINT}|MASK \d+|[A-Za-z]\w*)"
WIRE_LINE = re.compile(rf"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) \w+(?: TAPER| TAPERRULE \S+| STYLE \d+)*"
                       rf" {POINT}(?: {WIRE_ELEMENT})*( ;)?")
WIRE_TOKEN = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|RECT \([^)]*\)|VIRTUAL|\S+")


def wire_length(line, scale):
    """Centre-line length of one wire path; vias, patches and virtual jumps add nothing."""
    tokens = WIRE_TOKEN.finditer(line)
    length = 0.0
    previous = None
    joined = True
    for token in tokens:
        if token.group(1) is None:
            if token.group(0) == "VIRTUAL":
                joined = False
            continue
        x = previous[0] if token.group(1) == "*" else int(token.group(1))
        y = previous[1] if token.group(2) == "*" else int(token.group(2))
        if previous is not None and joined:
            length += abs(x - previous[0]) + abs(y - previous[1])
        previous, joined = (x, y), True
    return length / scale


# ---------------------------------------------------------------------------
# DEF reader
# ---------------------------------------------------------------------------
def read_def(path):
    """Die, components, pins and nets of a DEF in um, with the port nets' routed length."""
    layout = {"scale": None, "die": None, "components": {}, "pins": {}, "nets": {}, "routed": {}}
    errors = []
    finished = set()
    section = None
    pin = net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = " ".join(raw.split())
            if not line or line.startswith("#"):
                continue

            if section is None:
                words = line.split()
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["scale"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(NUMBER, word)]
                    layout["die"] = values[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    if layout["scale"] is None:
                        raise CheckError(f"{path}:{number}: {section} before UNITS")
                continue

            if line == f"END {section}":
                finished.add(section)
                section = pin = net = None
                continue

            if section == "COMPONENTS":
                match = COMPONENT_LINE.fullmatch(line)
                if not match:
                    errors.append(f"{path}:{number}: cannot parse component line: {line}")
                    continue
                name, master, status, x, y, orient = match.groups()
                layout["components"][name] = {
                    "master": master, "status": status or "UNPLACED", "orient": orient,
                    "x": int(x) / layout["scale"] if x else None, "y": int(y) / layout["scale"] if y else None}
                if orient and orient not in ORIENTS:
                    errors.append(f"{path}:{number}: unknown orientation {orient}")

            elif section == "PINS":
                match = PIN_HEAD.fullmatch(line)
                if match:
                    name, pin_net, special, direction, use, end = match.groups()
                    pin = {"net": pin_net, "direction": direction, "use": use or "SIGNAL",
                           "special": bool(special), "shape": None, "place": None}
                    layout["pins"][name] = pin
                    if end:
                        pin = None
                    continue
                if pin is None:
                    errors.append(f"{path}:{number}: pin line outside a pin: {line}")
                    continue
                if PIN_PORT.fullmatch(line):
                    continue
                match = PIN_LAYER.fullmatch(line)
                if match:
                    if pin["place"] is None:
                        pin["shape"] = merge_box(pin["shape"], [int(value) for value in match.groups()[:4]])
                    if match.group(5):
                        pin = None
                    continue
                match = PIN_PLACE.fullmatch(line)
                if match and match.group(4) in ORIENTS:
                    if pin["place"] is None:
                        pin["place"] = (int(match.group(2)), int(match.group(3)), match.group(4))
                    if match.group(5):
                        pin = None
                    continue
                errors.append(f"{path}:{number}: cannot parse pin line: {line}")

            elif section == "NETS":
                if line.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")):
                    if net is None or not WIRE_LINE.fullmatch(line):
                        errors.append(f"{path}:{number}: cannot parse wire line: {line}")
                        continue
                    if net in layout["routed"]:
                        layout["routed"][net] += wire_length(line, layout["scale"])
                    if line.endswith(" ;"):
                        net = None
                    continue
                match = NET_LINE.fullmatch(" " + line)
                if not match or not (match.group(1) or match.group(2) or match.group(3)) \
                        or (match.group(1) is None and net is None) or (match.group(1) and net is not None):
                    errors.append(f"{path}:{number}: cannot parse net line: {line}")
                    continue
                name, connections, _, end = match.groups()
                if name:
                    net = name
                    layout["nets"][net] = []
                pairs = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", connections)
                layout["nets"][net].extend(pairs)
                if any(owner == "PIN" for owner, _ in pairs):
                    layout["routed"].setdefault(net, 0.0)
                if end:
                    net = None

    if section is not None:
        errors.append(f"{path}: the {section} section has no END")
    for needed in ("scale", "die"):
        if layout[needed] is None:
            errors.append(f"{path}: no {'UNITS' if needed == 'scale' else 'DIEAREA'}")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in finished:
            errors.append(f"{path}: no {needed} section")
    return layout, errors


# ---------------------------------------------------------------------------
# Port measures
# ---------------------------------------------------------------------------
def pin_centre(pin, scale):
    x, y, orient = pin["place"]
    x1, y1, x2, y2 = pin["shape"]
    corners = [turn_point(px, py, orient) for px, py in ((x1, y1), (x2, y2))]
    return ((x + (corners[0][0] + corners[1][0]) / 2) / scale, (y + (corners[0][1] + corners[1][1]) / 2) / scale)


def cell_pin_centre(component, master, pin_name):
    x1, y1, x2, y2 = master["pins"][pin_name]["box"]
    x, y = place_point((x1 + x2) / 2, (y1 + y2) / 2, master["width"], master["height"], component["orient"])
    return component["x"] + x, component["y"] + y


def nearest_edge(x, y, die, scale):
    left, bottom, right, top = (value / scale for value in die)
    return min((x - left, "W"), (right - x, "E"), (y - bottom, "S"), (top - y, "N"))[1]


def is_diode(master_name, masters):
    master = masters.get(master_name)
    return master_name.startswith(DIODE_PREFIX) or (master is not None and master["class"] == "CORE ANTENNACELL")


def measure(port, pin, layout, masters, routed_wanted):
    """One row of the table and the reasons that the port fails, if any."""
    scale = layout["scale"]
    row = {"port": port, "direction": (pin["direction"] or "-").lower(), "edge": "-", "cell": "-",
           "master": "-", "distance": None, "routed": None, "cells": 0, "diodes": 0}
    problems = []
    if pin["place"] is None or pin["shape"] is None:
        return row, ["has no placed pin shape"]
    x, y = pin_centre(pin, scale)
    row["edge"] = nearest_edge(x, y, layout["die"], scale)

    connections = layout["nets"].get(pin["net"])
    if connections is None:
        return row, [f"has no net ({pin['net']} is not in NETS)"]

    cells = []
    for owner, pin_name in connections:
        if owner == "PIN":
            if pin_name != port:
                problems.append(f"shares its net with port {pin_name}")
            continue
        component = layout["components"].get(owner)
        if component is None:
            problems.append(f"net names {owner}, which is not a component")
            continue
        master = masters.get(component["master"])
        if is_diode(component["master"], masters):
            row["diodes"] += 1
        elif master is None:
            problems.append(f"no LEF for {component['master']} ({owner})")
        elif not master["class"].startswith(PHYSICAL_CLASSES):
            cells.append((owner, pin_name, component, master))
    row["cells"] = len(cells)
    if not cells:
        return row, problems + ["has no cell on its net"]
    if len(cells) > 1:
        problems.append(f"has {len(cells)} cells on its net ({', '.join(owner for owner, *_ in cells[:4])}"
                        f"{', ...' if len(cells) > 4 else ''})")

    farthest = None
    for owner, pin_name, component, master in cells:
        if component["x"] is None:
            problems.append(f"cell {owner} is not placed")
            continue
        if pin_name not in master["pins"] or master["pins"][pin_name]["box"] is None:
            problems.append(f"no LEF shape for pin {pin_name} of {component['master']}")
            continue
        cell_x, cell_y = cell_pin_centre(component, master, pin_name)
        distance = abs(cell_x - x) + abs(cell_y - y)
        if farthest is None or distance > farthest[0]:
            farthest = (distance, owner, pin_name, component["master"], master)
    if farthest is None:
        return row, problems
    row["distance"], row["cell"], cell_pin, row["master"], master = farthest

    wanted = "OUTPUT" if pin["direction"] == "OUTPUT" else "INPUT"
    if len(cells) == 1 and pin["direction"] in ("INPUT", "OUTPUT") \
            and not master["pins"][cell_pin]["direction"].startswith(wanted):
        problems.append(f"cell {row['cell']} meets it on {master['pins'][cell_pin]['direction'].lower()} "
                        f"pin {cell_pin}")

    if routed_wanted:
        row["routed"] = layout["routed"].get(pin["net"], 0.0)
        if row["routed"] == 0.0:
            problems.append("has no routed wire")
    return row, problems


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def number_text(value):
    return "-" if value is None else f"{value:.1f}"


def report(rows, bound, exempt, placed_only, def_file):
    print(f"port_wires: {def_file}, bound {bound:g} um")
    print("port_wires: distance is Manhattan, pin centre to the centre of the cell pin's LEF shapes; "
          + ("routed length not measured (placed DEF)" if placed_only else "routed length sums wire "
             "centre lines, vias and patches count 0"))
    header = ("port", "dir", "edge", "cell", "master", "distance_um", "routed_um", "cells", "diodes", "result")
    widths = [max(len(header[0]), *(len(row["port"]) for row, _ in rows)), 6, 4,
              max(len(header[3]), *(len(row["cell"]) for row, _ in rows)),
              max(len(header[4]), *(len(row["master"]) for row, _ in rows)), 11, 9, 5, 6, 6]
    print("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    for row, problems in rows:
        result = "exempt" if row["port"] in exempt else ("FAIL" if problems else "ok")
        values = (row["port"], row["direction"], row["edge"], row["cell"], row["master"],
                  number_text(row["distance"]), number_text(row["routed"]), str(row["cells"]),
                  str(row["diodes"]), result)
        print("  ".join(value.ljust(width) if index < 5 or index == 9 else value.rjust(width)
                        for index, (value, width) in enumerate(zip(values, widths))).rstrip())


def check(args):
    masters = read_lef(args.lef)
    layout, errors = read_def(args.def_file)
    for error in errors[:20]:
        print(f"port_wires: FAIL {error}")
    if len(errors) > 20:
        print(f"port_wires: FAIL {len(errors) - 20} more lines that cannot be parsed")

    ports = {name: pin for name, pin in sorted(layout["pins"].items())
             if not pin["special"] and pin["use"] not in SUPPLY_USES}
    exempt = dict(args.exempt)
    unknown = sorted(set(exempt) - set(ports))
    for name in unknown:
        errors.append(f"exempt port {name} is not a signal port of the DEF")
        print(f"port_wires: FAIL exempt port {name} is not a signal port of the DEF")
    if not ports:
        print("port_wires: FAIL the DEF has no signal ports")
        return False

    rows = []
    for name, pin in ports.items():
        row, problems = measure(name, pin, layout, masters, not args.placed)
        if row["distance"] is not None and row["distance"] > args.bound:
            problems.append(f"cell {row['cell']} is {row['distance']:.1f} um from the pin")
        if row["routed"] is not None and row["routed"] > args.bound:
            problems.append(f"net is routed over {row['routed']:.1f} um")
        rows.append((row, problems))

    report(rows, args.bound, exempt, args.placed, args.def_file)

    failed = [(row, problems) for row, problems in rows if problems and row["port"] not in exempt]
    for row, problems in rows:
        if row["port"] in exempt:
            print(f"port_wires: EXEMPT port {row['port']} ({exempt[row['port']]})"
                  + (f", would fail: {'; '.join(problems)}" if problems else ""))
    for row, problems in failed:
        print(f"port_wires: FAIL port {row['port']} {'; '.join(problems)}")

    distances = [row["distance"] for row, _ in rows if row["distance"] is not None]
    routed = [row["routed"] for row, _ in rows if row["routed"] is not None]
    print(f"port_wires: {len(rows)} ports ({sum(row['direction'] == 'input' for row, _ in rows)} in, "
          f"{sum(row['direction'] == 'output' for row, _ in rows)} out), {len(failed)} failed, "
          f"{len(set(exempt) & set(ports))} exempt, worst distance {number_text(max(distances, default=None))} um"
          + (f", worst routed {number_text(max(routed, default=None))} um" if routed else ""))
    passed = not failed and not errors
    print(f"port_wires: {'PASS' if passed else 'FAIL'}")
    return passed


def exemptions(text):
    """NAME=REASON, where NAME can be a bus range such as tm_desc[63:42]."""
    name, separator, reason = text.partition("=")
    if not separator or not name or not reason.strip():
        raise argparse.ArgumentTypeError("use NAME=REASON with a reason")
    bus = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", name)
    if not bus:
        return [(name, reason.strip())]
    first, last = sorted((int(bus.group(2)), int(bus.group(3))))
    return [(f"{bus.group(1)}[{bit}]", reason.strip()) for bit in range(first, last + 1)]


def main():
    parser = argparse.ArgumentParser(description="Distance and routed wire from each signal port to its cell")
    parser.add_argument("def_file", nargs="?", default="build/flow/12_final.def")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="LEF files of the masters")
    parser.add_argument("--bound", type=float, default=50.0, help="largest distance and routed length in um")
    parser.add_argument("--exempt", type=exemptions, action="extend", default=[], metavar="NAME=REASON")
    parser.add_argument("--placed", action="store_true", help="the DEF is not routed, so measure distance only")
    args = parser.parse_args()
    try:
        passed = check(args)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"port_wires: FAIL {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
