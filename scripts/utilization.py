#!/usr/bin/env python3
# ===========================================================================
# utilization.py
# Starting utilization of a floorplanned or placed DEF
# ===========================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


class CheckError(Exception):
    pass


def flow_settings(path="flow/settings.tcl"):
    """The flow's Tcl settings as strings, by name."""
    script = (f"source {path}\n"
              "foreach name [info globals] { if {![array exists ::$name]} "
              "{ puts \"$name\\t[string map {\\n { }} [set ::$name]]\" } }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef(paths):
    """Masters by name: class, size in um and pins with direction and the faces that they touch. Sites go
    under their own names with the class SITE."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                macro = {"name": words[1], "class": "SITE", "width": 0.0, "height": 0.0, "pins": {}}
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": None, "width": 0.0, "height": 0.0, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and macro["class"] != "SITE":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "faces": set()}
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                x1, y1, x2, y2 = map(float, words[1:5])
                pin["faces"] |= {face for face, edge in (("W", x1 <= 0.0), ("S", y1 <= 0.0),
                                                        ("E", x2 >= macro["width"]), ("N", y2 >= macro["height"])) if edge}
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif words[1] == macro["name"]:
                    if not macro["class"] or not macro["width"]:
                        raise CheckError(f"{path}: {macro['name']} has no SIZE or CLASS")
                    masters[macro.pop("name")] = macro
                    macro = None
    return masters


def _statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def read_def(path):
    """Die, rows, components, pins, nets and special wires of a DEF, in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(v) / scale for v in die.groups()), "rows": [], "components": {},
              "pins": {}, "nets": {}, "special": []}

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = map(int, row.groups()[1:])
        layout["rows"].append((x / scale, y / scale, count * step / scale, row.group(1)))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return found.group(1) if found else None

    components = section("COMPONENTS")
    if components is None:
        raise CheckError(f"{path}: no COMPONENTS")
    for statement in _statements(components):
        fields = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        layout["components"][fields[1]] = {
            "master": fields[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }

    pins = section("PINS") or ""
    for statement in _statements(pins):
        name = statement.split()[1]
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        special = "+ SPECIAL" in statement
        layout["pins"][name] = {"x": int(place.group(1)) / scale if place else None,
                                "y": int(place.group(2)) / scale if place else None,
                                "direction": direction.group(1) if direction else None,
                                "special": special}

    nets = section("NETS") or ""
    for statement in _statements(nets):
        name = statement.split()[1]
        layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])

    special = section("SPECIALNETS") or ""
    for statement in _statements(special):
        net = statement.split()[1]
        for wire in re.split(r"\s(?:ROUTED|NEW)\s", statement)[1:]:
            fields = wire.split()
            points = [(None if a == "*" else int(a) / scale, None if b == "*" else int(b) / scale)
                      for a, b in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", wire)]
            shape = re.search(r"\+\s+SHAPE\s+(\w+)", wire)
            layout["special"].append({"net": net, "layer": fields[0], "width": int(fields[1]) / scale,
                                      "shape": shape.group(1) if shape else None, "points": points})
    return layout


def bbox(component, master):
    """The placed box of a component; a quarter turn swaps width and height."""
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(layout, masters):
    """The box of the rows, which is the core while rows run along all four of its edges."""
    rows = layout["rows"]
    if not rows:
        raise CheckError("the DEF has no rows")
    site = masters.get(rows[0][3])
    if site is None or site["class"] != "SITE":
        raise CheckError(f"no LEF for the site {rows[0][3]}")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + site["height"])


def utilization(layout, masters, halo):
    """Standard-cell area over the core outside the macros and their halos."""
    x1, y1, x2, y2 = core_box(layout, masters)
    core_area = (x2 - x1) * (y2 - y1)
    cell_area = 0.0
    blocked = 0.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']} ({name})")
        if master["class"] == "BLOCK":
            if component["x"] is None:
                raise CheckError(f"macro {name} is not placed")
            bx1, by1, bx2, by2 = bbox(component, master)
            bx1, by1, bx2, by2 = max(bx1 - halo, x1), max(by1 - halo, y1), min(bx2 + halo, x2), min(by2 + halo, y2)
            blocked += max(0.0, bx2 - bx1) * max(0.0, by2 - by1)
        elif master["class"] not in PHYSICAL_CLASSES:
            cell_area += master["width"] * master["height"]
    return {"cell_area_um2": cell_area, "core_area_um2": core_area, "macro_halo_area_um2": blocked,
            "utilization": cell_area / (core_area - blocked)}


def lef_files(settings):
    return [settings["tech_lef"], settings["cell_lef"], *settings["sram_lefs"].split()]


def latest_stage(flow_dir, suffix):
    """The file of the highest-numbered stage with that suffix, such as 8_detail_place.def."""
    stages = []
    for path in Path(flow_dir).glob(f"*.{suffix}"):
        found = re.fullmatch(rf"(\d+)_[a-z_]+\.{suffix}", path.name)
        if found:
            stages.append((int(found.group(1)), path))
    if not stages:
        raise CheckError(f"no stage has written a .{suffix} file in {flow_dir}")
    return max(stages)[1]


def check(start_file, final_file, target, tolerance, masters, halo, outline_area=None):
    """Starting utilization against the target; the final one is reported only. With an outline area, the
    outline is judged by that placed area, the one it was derived from, and the netlist's own is reported."""
    figures = utilization(read_def(start_file), masters, halo)
    start = figures["utilization"]
    if outline_area is not None:
        print(f"utilization: netlist  {start:.4f} in {start_file}")
        start = outline_area / (figures["core_area_um2"] - figures["macro_halo_area_um2"])
        print(f"utilization: outline  {start:.4f} from {outline_area:.1f} um2, target {target:.3f} within {tolerance:.3f}")
    else:
        print(f"utilization: starting {start:.4f} in {start_file}, target {target:.3f} within {tolerance:.3f}")
    if final_file:
        final = utilization(read_def(final_file), masters, halo)["utilization"]
        print(f"utilization: final    {final:.4f} in {final_file}")
    if abs(start - target) > tolerance + 1e-9:
        print(f"utilization: FAIL starting utilization {start:.4f} is not within {tolerance:.3f} of {target:.3f}")
        return False
    print("utilization: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area over the core outside macros and halos")
    parser.add_argument("def_file", help="DEF at the start of placement, or any DEF for its figures")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--json", action="store_true")
    parser.add_argument("--target", type=float, help="required starting utilization as a fraction")
    parser.add_argument("--tolerance", type=float, default=0.005, help="allowed distance from the target")
    parser.add_argument("--outline", action="store_true", help="judge the outline by the placed area that the "
                        "settings name (outline_placed_area), and report the netlist's own")
    parser.add_argument("--final", nargs="?", const="latest", help="DEF to report the final utilization of "
                        "(without a value, the latest stage in the DEF's folder)")
    args = parser.parse_args()
    if args.final and args.target is None:
        parser.error("--final needs --target")
    try:
        settings = flow_settings(args.settings)
        masters = read_lef(lef_files(settings))
        halo = float(settings["macro_halo"])
        if args.target is not None:
            final = latest_stage(Path(args.def_file).parent, "def") if args.final == "latest" else args.final
            outline_area = float(settings["outline_placed_area"]) if args.outline else None
            sys.exit(0 if check(args.def_file, final, args.target, args.tolerance, masters, halo, outline_area) else 1)
        figures = utilization(read_def(args.def_file), masters, halo)
    except (CheckError, OSError, KeyError, ValueError) as error:
        sys.exit(f"utilization: {error}")
    if args.json:
        print(json.dumps(figures, indent=1))
    else:
        for name, value in figures.items():
            print(f"{name:22s} {value:.4f}" if name == "utilization" else f"{name:22s} {value:.0f}")


if __name__ == "__main__":
    main()
