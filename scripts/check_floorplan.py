#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ===========================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

from utilization import CheckError, bbox, core_box, flow_settings, lef_files, read_def, read_lef, utilization

CHECKS = ("utilization", "macros", "pins", "rows", "scan", "layers")

# DEF orientation names of the planned orientations
ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}

# Which way each face of a macro looks once placed, by DEF orientation
FACE_TURNS = {"N": {}, "FS": {"N": "S", "S": "N"}, "FN": {"E": "W", "W": "E"},
              "S": {"N": "S", "S": "N", "E": "W", "W": "E"}}

STORE = "sky130_sram_1kbyte_1rw1r_32x256_8"
MAP = "sky130_sram_1kbyte_1rw1r_8x1024_8"


def name_of(text):
    return text.replace("\\", "")


def macro_role(name):
    bank = re.search(r"u_bank([0-3])_w([01])\W", name)
    if bank:
        return f"bank{bank.group(1)}_w{bank.group(2)}"
    if re.search(r"u_term_map\W", name):
        return "term_map"
    if re.search(r"u_frame_list\W", name):
        return "frame_list"
    return None


class Checker:
    def __init__(self, layout, masters, settings):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.faults = []
        self.notes = []
        self.core = core_box(layout, masters)
        self.macros = {}
        for name, component in layout["components"].items():
            master = masters.get(component["master"])
            if master is None:
                raise CheckError(f"no LEF for {component['master']} ({name})")
            if master["class"] == "BLOCK":
                if component["x"] is None:
                    raise CheckError(f"macro {name} is not placed")
                self.macros[name] = (component, master, bbox(component, master))

    def fault(self, text):
        self.faults.append(text)

    def number(self, key):
        return float(self.settings[key])

    # -----------------------------------------------------------------------
    # Utilization
    # -----------------------------------------------------------------------
    def utilization(self, start):
        target = self.number("utilization")
        halo = self.number("macro_halo")
        placed = utilization(self.layout, self.masters, halo)
        self.notes.append(f"placed utilization {placed['utilization']:.4f}")
        if start is None:
            self.fault("no floorplan DEF was given for the starting utilization")
            return
        first = utilization(start, self.masters, halo)
        # The outline is judged by the placed area that it was derived from, which a later netlist with
        # less area keeps.
        outline = self.number("outline_placed_area") / (first["core_area_um2"] - first["macro_halo_area_um2"])
        self.notes.append(f"starting utilization {first['utilization']:.4f} of the netlist, {outline:.4f} of the "
                          f"outline's area (target {target:.2f})")
        if abs(outline - target) > 0.005:
            self.fault(f"starting utilization {outline:.4f} of the outline's area is not {target:.2f}")
        if placed["utilization"] < first["utilization"] - 0.001:
            self.fault("the placed design holds less cell area than the floorplan")

    # -----------------------------------------------------------------------
    # Macros
    # -----------------------------------------------------------------------
    def macros_check(self):
        edge = self.number("edge_channel")
        gap = self.number("macro_gap")
        cx1, cy1, cx2, cy2 = self.core
        if len(self.macros) != 10:
            self.fault(f"{len(self.macros)} macros, not 10")

        roles = {}
        for name, (component, master, box) in self.macros.items():
            role = macro_role(name)
            if role is None:
                self.fault(f"macro {name} has no planned place")
                continue
            if role in roles:
                self.fault(f"macros {roles[role]} and {name} both take the place of {role}")
            roles[role] = name

            # Keep-out at each face that carries pins
            faces = set()
            turns = FACE_TURNS.get(component["orient"])
            if turns is None:
                self.fault(f"macro {name} has the orientation {component['orient']}, which the plan never uses")
                continue
            for pin in master["pins"].values():
                faces |= {turns.get(face, face) for face in pin["faces"]}
            room = {"W": box[0] - cx1, "S": box[1] - cy1, "E": cx2 - box[2], "N": cy2 - box[3]}
            for face in sorted(faces):
                if room[face] < edge - 0.001:
                    self.fault(f"macro {name} has pins {room[face]:.1f} um from the core edge at its {face} face, under {edge:.0f}")

        names = sorted(self.macros)
        for index, first in enumerate(names):
            a = self.macros[first][2]
            for second in names[index + 1:]:
                b = self.macros[second][2]
                dx = max(b[0] - a[2], a[0] - b[2], 0.0)
                dy = max(b[1] - a[3], a[1] - b[3], 0.0)
                if max(dx, dy) < gap - 0.001:
                    self.fault(f"macros {first} and {second} are {max(dx, dy):.1f} um apart, under {gap:.0f}")

        self.arrangement(roles)

    def arrangement(self, roles):
        planned = {f"bank{b}_w{k}": ("MX" if b < 2 else "R0", STORE) for b in range(4) for k in range(2)}
        planned["term_map"] = ("R0", MAP)
        planned["frame_list"] = ("R0", STORE)
        for role, (orient, master) in planned.items():
            if role not in roles:
                self.fault(f"no macro takes the place of {role}")
                continue
            component, lef, _ = self.macros[roles[role]]
            if component["master"] != master:
                self.fault(f"{role} is a {component['master']}, not a {master}")
            if component["orient"] != ORIENTS[orient]:
                self.fault(f"{role} ({roles[role]}) is placed {component['orient']}, not {ORIENTS[orient]} ({orient})")
        if len(roles) != len(planned):
            return

        box = {role: self.macros[name][2] for role, name in roles.items()}
        centre = lambda b: ((b[0] + b[2]) / 2, (b[1] + b[3]) / 2)
        north = min(box[f"bank{b}_w{k}"][1] for b in (0, 1) for k in (0, 1))
        south = max(box[f"bank{b}_w{k}"][3] for b in (2, 3) for k in (0, 1))
        for role in ("term_map", "frame_list"):
            if not (south < box[role][1] and box[role][3] < north):
                self.fault(f"{role} is not in the band between the macro rows")
        for bank in range(4):
            if not box[f"bank{bank}_w0"][2] < box[f"bank{bank}_w1"][0]:
                self.fault(f"bank {bank}: W0 is not west of W1")
        for west, east in ((0, 1), (2, 3)):
            if not box[f"bank{west}_w1"][2] < box[f"bank{east}_w0"][0]:
                self.fault(f"bank {west} is not west of bank {east}")
        if not centre(box["term_map"])[0] < min(centre(b)[0] for r, b in box.items() if r != "term_map"):
            self.fault("the terminal map is not at the west end of the band")
        if not centre(box["frame_list"])[0] > max(centre(b)[0] for r, b in box.items() if r.startswith("bank") and r.endswith("w0")):
            self.fault("the frame list is not at the east end of the band")

    # -----------------------------------------------------------------------
    # Pins
    # -----------------------------------------------------------------------
    def pins(self):
        x1, y1, x2, y2 = self.layout["die"]
        sides = self.pin_sides()
        expected = {}
        for side, patterns in sides.items():
            for pattern in patterns:
                expected[pattern] = side
        signal_pins = {name_of(n): p for n, p in self.layout["pins"].items() if not p["special"]}
        for name, pin in signal_pins.items():
            matches = [side for pattern, side in expected.items() if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))]
            if len(matches) != 1:
                self.fault(f"pin {name} matches {len(matches)} sides of the plan")
                continue
            if pin["x"] is None:
                self.fault(f"pin {name} is not placed")
                continue
            edge = {"left": pin["x"] <= x1 + 2.0, "right": pin["x"] >= x2 - 2.0, "bottom": pin["y"] <= y1 + 2.0,
                    "top": pin["y"] >= y2 - 2.0}
            wanted = "top" if matches[0] == "centre" else matches[0]
            if not edge[wanted]:
                found = [side for side, on in edge.items() if on] or ["inside"]
                self.fault(f"pin {name} is on the {found[0]} edge, not the {wanted}")
            if matches[0] == "centre" and abs(pin["x"] - (x1 + x2) / 2) > 0.05 * (x2 - x1):
                self.fault(f"pin {name} is not at the middle of the north edge")
        if len(signal_pins) != 177:
            self.fault(f"{len(signal_pins)} signal pins, not 177")

    def pin_sides(self):
        words = re.findall(r"\{[^}]*\}|\S+", self.settings["pin_sides"])
        return {words[i]: words[i + 1].strip("{}").split() for i in range(0, len(words) - 1, 2)}

    # -----------------------------------------------------------------------
    # Rows
    # -----------------------------------------------------------------------
    def rows(self):
        short = [row for row in self.layout["rows"] if row[2] < 14.0]
        if short:
            self.fault(f"{len(short)} row pieces are under 14 um, such as the one at ({short[0][0]:.2f}, {short[0][1]:.2f})")

    # -----------------------------------------------------------------------
    # Scan chains
    # -----------------------------------------------------------------------
    def scan(self):
        components = self.layout["components"]
        pin_nets = defaultdict(dict)
        net_pins = {}
        port_net = {}
        for net, connections in self.layout["nets"].items():
            net_pins[net] = connections
            for inst, pin in connections:
                if inst == "PIN":
                    port_net[name_of(pin)] = net
                else:
                    pin_nets[inst][pin] = net

        def direction(inst, pin):
            master = self.masters[components[inst]["master"]]
            return master["pins"].get(pin, {}).get("direction", "INPUT")

        def driver(net):
            for inst, pin in net_pins.get(net, []):
                if inst == "PIN":
                    if self.layout["pins"].get(pin, {}).get("direction") == "INPUT":
                        return ("PIN", pin)
                elif direction(inst, pin) == "OUTPUT":
                    return (inst, pin)
            return None

        # Buffers and inverters, as (input, output, inverts)
        def repeater(inst):
            master = components[inst]["master"]
            if re.search(r"__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$", master):
                return ("A", "X", False)
            if re.search(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$", master):
                return ("A", "Y", True)
            return None

        scan_flops = {i for i, c in components.items()
                      if "SCD" in self.masters[c["master"]]["pins"] and "SCE" in self.masters[c["master"]]["pins"]}

        # Clock of each flop, traced back through buffers and clock gates to a port
        def clock_of(inst):
            net = pin_nets[inst].get("CLK") or pin_nets[inst].get("CLK_N")
            for _ in range(64):
                if net is None:
                    return None
                source = driver(net)
                if source is None:
                    return None
                if source[0] == "PIN":
                    return name_of(source[1])
                cell, _ = source
                if repeater(cell):
                    net = pin_nets[cell].get("A")
                elif "sdlclkp" in components[cell]["master"] or "dlclkp" in components[cell]["master"]:
                    net = pin_nets[cell].get("CLK")
                else:
                    return None
            return None

        clocks = {flop: clock_of(flop) for flop in scan_flops}
        unclocked = [f for f, c in clocks.items() if c not in ("clk", "ring_clk")]
        if unclocked:
            self.fault(f"{len(unclocked)} scan flops reach neither clk nor ring_clk, such as {name_of(unclocked[0])}")

        # Plain flops left over. The spare flops stay off the chains by design, held in reset with their
        # data at their group's tie cell, and any other plain flop fails.
        plain = [i for i, c in components.items() if re.search(r"__e?df[a-z]+_\d+$", c["master"])]
        spares = [i for i in plain if re.fullmatch(r"spare_\d+_dfrtp_\d+", name_of(i))
                  and all(net.startswith("spare_") and net.endswith("_low")
                          for pin, net in pin_nets[i].items() if pin in ("D", "RESET_B"))
                  and {"D", "RESET_B"} <= set(pin_nets[i])]
        plain = [i for i in plain if i not in spares]
        if spares:
            self.notes.append(f"{len(spares)} spare flops off the chains, held in reset")
        if plain:
            self.fault(f"{len(plain)} flops are not scan flops, such as {name_of(plain[0])}")

        # Synchronizer first stages
        def source_of(inst, pin):
            net = pin_nets[inst].get(pin)
            for _ in range(64):
                if net is None:
                    return None
                source = driver(net)
                if source is None or source[0] == "PIN":
                    return source
                cell, _ = source
                inputs = [p for p in pin_nets[cell] if direction(cell, p) == "INPUT"]
                if len(inputs) != 1 or cell in scan_flops:
                    return source
                net = pin_nets[cell][inputs[0]]
            return None

        crossing_captures = set()
        for flop in scan_flops:
            data = source_of(flop, "D")
            clear = source_of(flop, "RESET_B") or source_of(flop, "SET_B")
            if data is None or data[0] == "PIN":
                continue
            if data[0] in scan_flops and clocks.get(data[0]) != clocks.get(flop):
                crossing_captures.add(flop)
            elif "conb" in components[data[0]]["master"] and clear is not None and clear[0] == "PIN":
                crossing_captures.add(flop)

        # Chains, followed from each scan input through buffers and inverter pairs to the scan output
        def next_in_chain(net, seen):
            queue = [(net, False)]
            while queue:
                current, inverted = queue.pop(0)
                for inst, pin in net_pins.get(current, []):
                    if inst == "PIN" and name_of(pin).startswith("scan_out[") and not inverted:
                        return ("PIN", name_of(pin))
                    if inst != "PIN" and pin == "SCD" and inst in scan_flops and not inverted:
                        return (inst, pin)
                    kind = repeater(inst) if inst != "PIN" else None
                    if kind and pin == kind[0] and inst not in seen:
                        seen.add(inst)
                        queue.append((pin_nets[inst].get(kind[1]), inverted != kind[2]))
            return None

        core_chains = int(self.number("core_chains"))
        ring_chains = int(self.number("ring_chains"))
        chained = set()
        for index in range(core_chains + ring_chains):
            net = port_net.get(f"scan_in[{index}]")
            flops = []
            end = None
            seen = set()
            while net is not None and len(flops) <= len(scan_flops):
                step = next_in_chain(net, seen)
                if step is None:
                    break
                if step[0] == "PIN":
                    end = step[1]
                    break
                flops.append(step[0])
                net = pin_nets[step[0]].get("Q")
            label = f"chain {index}"
            if end != f"scan_out[{index}]":
                self.fault(f"{label} from scan_in[{index}] does not reach scan_out[{index}] ({len(flops)} flops followed)")
                continue
            domain = {clocks.get(f) for f in flops}
            wanted = "clk" if index < core_chains else "ring_clk"
            if domain != {wanted}:
                self.fault(f"{label} has flops of {sorted(str(d) for d in domain)}, not only {wanted}")
            if wanted == "clk" and not 850 <= len(flops) <= 1150:
                self.fault(f"{label} holds {len(flops)} flops, not about 1,000")
            if flops and flops[-1] in crossing_captures:
                self.fault(f"{label} ends on {name_of(flops[-1])}, which captures from the other clock or a reset port")
            if chained & set(flops):
                self.fault(f"{label} shares flops with another chain")
            chained |= set(flops)
            self.notes.append(f"{label}: {len(flops)} flops on {wanted}")
        missing = scan_flops - chained
        if missing:
            self.fault(f"{len(missing)} scan flops are on no chain, such as {name_of(sorted(missing)[0])}")

        # Clock gates keep scan_en on their test enable, through buffers and inverter pairs
        enable = port_net.get("scan_en")
        for inst, component in components.items():
            if "sdlclkp" not in component["master"]:
                continue
            net = pin_nets[inst].get("SCE")
            inverted = False
            for _ in range(64):
                source = driver(net) if net else None
                if source is None or source[0] == "PIN" or not repeater(source[0]):
                    break
                inverted = inverted != repeater(source[0])[2]
                net = pin_nets[source[0]].get("A")
            if net != enable or inverted:
                self.fault(f"clock gate {name_of(inst)} does not take scan_en on its test enable")
        self.notes.append(f"{len(crossing_captures)} flops capture from the other clock or behind a reset port")

    # -----------------------------------------------------------------------
    # Layers
    # -----------------------------------------------------------------------
    def layers(self):
        if (self.settings["min_route_layer"], self.settings["max_route_layer"]) != ("met1", "met5"):
            self.fault(f"signals route on {self.settings['min_route_layer']} to {self.settings['max_route_layer']}, not met1 to met5")
        straps = [wire for wire in self.layout["special"] if wire["width"] > 0 and wire["shape"] != "DRCFILL"]
        used = {wire["layer"] for wire in straps}
        for layer in ("met1", "met4", "met5"):
            if layer not in used:
                self.fault(f"the power grid has no {layer}")
        extra = used - {"met1", "met4", "met5"}
        if extra:
            self.fault(f"the power grid uses {sorted(extra)} beyond met1, met4 and met5")
        for wire in straps:
            if wire["layer"] != "met4" or len(wire["points"]) < 2:
                continue
            xs = [p[0] for p in wire["points"] if p[0] is not None]
            ys = [p[1] for p in wire["points"] if p[1] is not None]
            half = wire["width"] / 2
            box = (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
            for name, (_, _, macro) in self.macros.items():
                if box[0] < macro[2] - 1 and macro[0] + 1 < box[2] and box[1] < macro[3] - 1 and macro[1] + 1 < box[3]:
                    self.fault(f"a met4 strap of {wire['net']} runs over macro {name}")
                    return


def main():
    parser = argparse.ArgumentParser(description="Placed design against the floorplan and scan targets")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--start", help="DEF from before placement, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks: " + ", ".join(CHECKS))
    args = parser.parse_args()

    chosen = args.only.split(",")
    unknown = set(chosen) - set(CHECKS)
    if unknown:
        sys.exit(f"check_floorplan: unknown checks {sorted(unknown)}")
    try:
        settings = flow_settings(args.settings)
        masters = read_lef(lef_files(settings))
        checker = Checker(read_def(args.def_file), masters, settings)
        start = read_def(args.start) if args.start else None
        runs = {"utilization": lambda: checker.utilization(start), "macros": checker.macros_check,
                "pins": checker.pins, "rows": checker.rows, "scan": checker.scan, "layers": checker.layers}
        for check in chosen:
            runs[check]()
    except (CheckError, OSError, KeyError, ValueError) as error:
        sys.exit(f"check_floorplan: cannot check {args.def_file}: {error}")

    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for fault in checker.faults:
        print(f"check_floorplan: FAIL {fault}")
    print(f"check_floorplan: {len(checker.faults)} faults in {', '.join(chosen)}")
    sys.exit(1 if checker.faults else 0)


if __name__ == "__main__":
    main()
