#!/usr/bin/env python3
# ===========================================================================
# area_power.py
# Cell area and power of the final layout by kind
# ===========================================================================

import argparse
import os
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from utilization import CheckError, flow_settings

STAGES = ("5_scan_swap", "8_detail_place", "9_cts", "10_groute", "11_route", "11_eco", "12_final")
FINAL = "12_final"
HOLD_STAGES = {"5_scan_swap": "before the tree", "8_detail_place": "before the tree"}

# Placement and scan stitching write no DEF, so what they add shows first in the detailed placement's.
STAGE_TITLES = {"8_detail_place": "6_place to 8_detail_place"}
KIND_TITLES = {"logic": "Logic", "scan": "Scan", "hold": "Hold repair", "repair": "Other repair",
               "port": "Port cells", "spare": "Spares", "tap": "Taps", "antenna": "Antenna diodes"}

BUFFER_FAMILY = re.compile(r"(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp)")
FILL_FAMILY = re.compile(r"(fill|decap|tapvpwrvgnd)")
FLOP_FAMILY = re.compile(r"(e?)(df[a-z]+)")

# The resizer swaps these families for one another under the same instance name.
SAME_FUNCTION = {"clkinv": "inv", "clkinvlp": "inv", "bufinv": "inv", "clkbuf": "buf"}

# The router names the hold buffers that it adds holdN, in every stage that repairs hold. Nothing in
# the netlist tells a hold buffer from a setup or slew buffer, so the name decides.
HOLD_NAME = re.compile(r"hold\d+")


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
def family(master):
    """sky130_fd_sc_hd__nand2_1 -> nand2"""
    return re.sub(r"_\d+$", "", master.split("__")[-1])


def is_buffer(master):
    return BUFFER_FAMILY.fullmatch(family(master)) is not None


def plain_name(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Masters by name, with class, area and each pin's direction and use."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": None, "area": None, "pins": {}}
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                pin_name = words[1]
            elif words[0] in ("DIRECTION", "USE") and pin is not None:
                pin[words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin_name:
                    macro["pins"][pin_name] = pin
                    pin = None
                elif words[1] == name:
                    if macro["class"] is None or macro["area"] is None:
                        raise CheckError(f"{path}: {name} has no CLASS or SIZE")
                    masters[name] = macro
                    macro = None
    return masters


def def_components(path):
    """Instance names and masters of a DEF, with the instance names as the netlist gives them."""
    components = {}
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                components[plain_name(words[1])] = words[2]
    raise CheckError(f"{path}: no COMPONENTS section")


def def_connectivity(path):
    """Ports with their direction, and the pins on each signal net, from a DEF."""
    text = Path(path).read_text()
    ports = {}
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not pins or not nets:
        raise CheckError(f"{path}: no PINS or NETS section")
    for statement in pins.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if found and "+ SPECIAL" not in statement:
            ports[plain_name(found.group(1))] = found.group(2)

    connections = {}
    for statement in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
        name = statement.split(None, 1)[0]
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        connections[plain_name(name)] = [(plain_name(inst), pin) for inst, pin in
                                         re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return ports, connections


def synthesis_cells(path):
    """Instance names and masters of the synthesis netlist."""
    cells = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s+(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\($", line)
        if found and not found.group(1) in ("module", "input", "output", "wire"):
            cells[plain_name(found.group(2))] = found.group(1)
    if not cells:
        raise CheckError(f"{path}: no cells found")
    return cells


def power_table(path):
    """Total power in W of each instance, and its cell."""
    table = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise CheckError(f"{path}: header is not instance, cell, ..., total_w")
        column = header.index("total_w")
        for number, line in enumerate(channel, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CheckError(f"{path}:{number}: {len(fields)} columns, not {len(header)}")
            if fields[0] in table:
                raise CheckError(f"{path}:{number}: {fields[0]} has two rows")
            table[fields[0]] = (fields[1], float(fields[column]))
    return table


# ---------------------------------------------------------------------------
# Netlist graph
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, components, masters, ports, connections):
        self.components = components
        self.masters = masters
        self.ports = ports
        self.port_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_net = defaultdict(dict)
        self.input_net = defaultdict(dict)
        for net, pins in connections.items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.port_net[pin] = net
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if inst not in components:
                    raise CheckError(f"net {net} names {inst}, which is not a component")
                direction = self.pin(inst, pin)["direction"]
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.output_net[inst][pin] = net
                else:
                    self.loads[net].append((inst, pin))
                    self.input_net[inst][pin] = net

    def pin(self, inst, pin):
        master = self.masters[self.components[inst]]
        if pin not in master["pins"]:
            raise CheckError(f"{inst} ({self.components[inst]}) has no pin {pin}")
        return master["pins"][pin]

    def is_diode(self, inst):
        return self.masters[self.components[inst]]["class"] == "CORE ANTENNACELL"

    def fanout(self, inst):
        """Loads of every output of an instance, diodes left out."""
        return [(load, pin) for net in self.output_net[inst].values()
                for load, pin in self.loads[net] if not self.is_diode(load)]

    def port_cells(self, port, direction, passed):
        """The first cells of an input port or the driver of an output port, past any cell that passed()
        accepts."""
        net = self.port_net[port]
        if direction == "INPUT":
            cells, queue = [], [inst for inst, _ in self.loads[net] if not self.is_diode(inst)]
            while queue:
                inst = queue.pop()
                if passed(inst):
                    queue.extend(load for load, _ in self.fanout(inst))
                elif inst not in cells:
                    cells.append(inst)
            return cells
        driver = self.driver.get(net)
        while driver and driver[0] != "PIN" and passed(driver[0]):
            inputs = [self.input_net[driver[0]][pin] for pin in self.input_net[driver[0]]]
            driver = self.driver.get(inputs[0]) if len(inputs) == 1 else None
        return [driver[0]] if driver and driver[0] != "PIN" else []

    def is_clock_gate(self, inst):
        return "GCLK" in self.masters[self.components[inst]]["pins"]

    def clock_tree(self, port):
        """Buffers and inverters, clock gates and sinks behind a clock port."""
        buffers, gates, sinks = [], [], []
        queue = [load for load in self.loads[self.port_net[port]] if not self.is_diode(load[0])]
        seen = set()
        while queue:
            inst, pin = queue.pop()
            if inst in seen:
                continue
            seen.add(inst)
            master = self.components[inst]
            if is_buffer(master):
                buffers.append(inst)
            elif self.is_clock_gate(inst) and pin == "CLK":
                gates.append(inst)
            else:
                sinks.append((inst, pin))
                continue
            queue.extend(self.fanout(inst))
        return buffers, gates, sinks

    def reaches_clock_pin(self, port):
        _, gates, sinks = self.clock_tree(port)
        return bool(gates) or any(self.pin(inst, pin)["use"] == "CLOCK" for inst, pin in sinks)


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------
def scan_only_buffers(netlist, candidates):
    """Buffers and inverters whose loads are all scan pins, scan outputs or other such buffers."""
    scan_ports = {net for port, net in netlist.port_net.items() if port.startswith("scan_out")}
    verdict = {}

    def scan_only(inst):
        if inst in verdict:
            return verdict[inst]
        verdict[inst] = False
        loads = netlist.fanout(inst)
        outputs_to_port = any(net in scan_ports for net in netlist.output_net[inst].values())
        result = bool(loads) or outputs_to_port
        for load, pin in loads:
            if pin in ("SCD", "SCE"):
                continue
            if load in candidates and scan_only(load):
                continue
            result = False
            break
        verdict[inst] = result
        return result

    return {inst for inst in candidates if scan_only(inst)}


def first_stage(stage_components, name):
    for stage in STAGES:
        if name in stage_components[stage]:
            return stage
    return None


def classify(flow_dir, masters, synthesis, power):
    stage_components = {}
    for stage in STAGES:
        stage_components[stage] = def_components(flow_dir / f"{stage}.def")
    components = stage_components[FINAL]
    for name, master in components.items():
        if master not in masters:
            raise CheckError(f"no LEF for {master} ({name})")
    ports, connections = def_connectivity(flow_dir / f"{FINAL}.def")
    netlist = Netlist(components, masters, ports, connections)

    kind = {}
    detail = {}

    # Physical cells and macros
    for name, master in components.items():
        lef_class = masters[master]["class"]
        if lef_class == "BLOCK":
            kind[name] = "macro"
        elif lef_class == "CORE SPACER" or family(master).startswith(("fill", "decap")):
            kind[name] = "fill"
        elif lef_class == "CORE WELLTAP":
            kind[name] = "tap"
        elif lef_class == "CORE ANTENNACELL":
            kind[name] = "antenna"
        elif name.startswith("spare_"):
            kind[name] = "spare"

    # Hold repair, by the stage that added each buffer. Hold buffers between a port and its port cell
    # stay hold repair, so that each stage's count is the one that its repair reported.
    for name in components:
        if name not in kind and name not in synthesis and HOLD_NAME.fullmatch(name):
            stage = first_stage(stage_components, name)
            kind[name] = "hold"
            detail[name] = HOLD_STAGES.get(stage, stage)

    # Port cells
    clock_ports = [port for port, direction in ports.items()
                   if direction == "INPUT" and port in netlist.port_net and netlist.reaches_clock_pin(port)]
    bare_ports, shared_ports = [], []
    for port, direction in sorted(ports.items()):
        net = netlist.port_net.get(port)
        if port in clock_ports or net is None:
            if net is None:
                bare_ports.append(port)
            continue
        cells = netlist.port_cells(port, direction, lambda inst: kind.get(inst) == "hold")
        if not cells:
            bare_ports.append(port)
        if len(cells) > 1:
            shared_ports.append(port)
        for inst in cells:
            if inst not in kind:
                kind[inst] = "port"
                detail[inst] = "synthesis netlist" if inst in synthesis else re.sub(r"\d+", "N", inst)

    # Clock trees
    clock_split = {}
    for port in sorted(clock_ports):
        buffers, gates, sinks = netlist.clock_tree(port)
        for inst in buffers:
            if inst not in synthesis and inst not in kind:
                kind[inst] = "clock"
                detail[inst] = port
        sinks = sorted({inst for inst, _ in sinks})
        clock_split[port] = {"buffers": [inst for inst in buffers if kind.get(inst) == "clock"],
                             "logic": [inst for inst in buffers if inst in synthesis],
                             "gates": gates,
                             "registers": [inst for inst in sinks if masters[components[inst]]["class"] != "BLOCK"],
                             "macros": [inst for inst in sinks if masters[components[inst]]["class"] == "BLOCK"]}

    # Logic, with the scan and resize parts of its area split off
    split = {}
    for name, master in components.items():
        if name in kind or name not in synthesis:
            continue
        born = synthesis[name]
        final_family, born_family = family(master), family(born)
        flop = FLOP_FAMILY.fullmatch(born_family)
        twin_family = f"s{born_family}" if flop else None
        if final_family == twin_family:
            reference = born.replace(f"__{born_family}_", f"__{twin_family}_")
        elif SAME_FUNCTION.get(final_family, final_family) == SAME_FUNCTION.get(born_family, born_family):
            reference = born
        else:
            raise CheckError(f"{name} is {born} in the synthesis netlist and {master} now")
        if reference not in masters:
            raise CheckError(f"no LEF for {reference}, the scan twin of {born} ({name})")
        kind[name] = "logic"
        split[name] = {"logic": masters[born]["area"],
                       "scan": masters[reference]["area"] - masters[born]["area"],
                       "repair": masters[master]["area"] - masters[reference]["area"]}

    # Scan chain and scan enable buffers
    added_buffers = {name for name, master in components.items()
                     if name not in synthesis and is_buffer(master) and kind.get(name) in (None, "hold")}
    for name in scan_only_buffers(netlist, added_buffers):
        if name not in kind:
            kind[name] = "scan"
            detail[name] = first_stage(stage_components, name)

    # Other repair
    for name, master in components.items():
        if name in kind:
            continue
        stage = first_stage(stage_components, name)
        if stage in STAGES[1:-1]:
            kind[name] = "repair"
            sort = "buffers" if is_buffer(master) else "ties" if family(master) == "conb" else "logic"
            detail[name] = (stage, sort)

    unclassified = sorted(name for name in components if name not in kind)
    if unclassified:
        raise CheckError(f"instances of no kind: {len(unclassified)}, such as "
                         + ", ".join(f"{name} ({components[name]}, from {first_stage(stage_components, name)})"
                                     for name in unclassified[:5]))

    missing = sorted(name for name in components if name not in power)
    if missing:
        raise CheckError(f"instances without a power row: {len(missing)}, such as {', '.join(missing[:5])}")
    extra = sorted(name for name in power if name not in components)
    if extra:
        raise CheckError(f"power rows of no instance in the DEF: {len(extra)}, such as {', '.join(extra[:5])}")
    for name, master in components.items():
        if power[name][0] != master:
            raise CheckError(f"{name} is {master} in the DEF and {power[name][0]} in the power table")

    return {"components": components, "kind": kind, "detail": detail, "split": split,
            "clock_split": clock_split, "bare_ports": bare_ports, "shared_ports": shared_ports, "clock_ports": clock_ports}


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def add(row, count, area, power_w):
    row[0] += count
    row[1] += area
    row[2] += power_w


def summarize(result, masters, power):
    components, kind, detail, split = result["components"], result["kind"], result["detail"], result["split"]
    rows = defaultdict(lambda: [0, 0.0, 0.0])
    hold = defaultdict(lambda: [0, 0.0, 0.0])
    repair = defaultdict(lambda: [0, 0.0, 0.0])
    port_origin = defaultdict(lambda: [0, 0.0, 0.0])
    for name, master in components.items():
        area = masters[master]["area"]
        watts = power[name][1]
        what = kind[name]
        if what == "logic":
            parts = split[name]
            add(rows["logic"], 1, parts["logic"], watts)
            add(rows["scan"], 0, parts["scan"], 0.0)
            add(rows["repair"], 0, parts["repair"], 0.0)
            add(repair[("resizing", "growth")], 0, parts["repair"], 0.0)
        elif what == "clock":
            add(rows[f"clock {detail[name]}"], 1, area, watts)
        elif what in ("macro", "fill"):
            add(rows[what], 1, 0.0 if what == "macro" else area, watts)
        else:
            add(rows[what], 1, area, watts)
        if what == "hold":
            add(hold[detail[name]], 1, area, watts)
        elif what == "repair":
            add(repair[detail[name]], 1, area, watts)
        elif what == "port":
            add(port_origin[detail[name]], 1, area, watts)
    return rows, hold, repair, port_origin


def check_totals(rows, components, masters, power):
    cells = sum(row[0] for row in rows.values())
    area = sum(row[1] for key, row in rows.items() if key not in ("fill", "macro"))
    watts = sum(row[2] for row in rows.values())
    def_area = sum(masters[master]["area"] for master in components.values()
                   if masters[master]["class"] not in ("BLOCK", "CORE SPACER") and not family(master).startswith(("fill", "decap")))
    table_watts = sum(value for _, value in power.values())
    failures = []
    if cells != len(components):
        failures.append(f"the kinds hold {cells} cells, the DEF {len(components)}")
    if abs(area - def_area) > 0.01:
        failures.append(f"the kinds hold {area:.3f} um2 of standard cells, the DEF {def_area:.3f} um2")
    if abs(watts - table_watts) > 1e-9:
        failures.append(f"the kinds hold {watts * 1e3:.6f} mW, the power table {table_watts * 1e3:.6f} mW")
    return failures, def_area, table_watts


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    def format_line(cells):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return "\n".join([rule, format_line(header), rule, *map(format_line, lines), rule])


def figures(row, total_area, total_watts):
    count_text = str(row[0])
    area_text = f"{row[1]:,.1f}" if total_area else ""
    share = f"{100 * row[1] / total_area:.1f}" if total_area else ""
    return [count_text, area_text, share, f"{row[2] * 1e3:.3f}", f"{100 * row[2] / total_watts:.1f}"]


def report(result, rows, hold, repair, port_origin, def_area, table_watts, signoff):
    header = ["Kind", "Cells", "Area (um2)", "Area (%)", "Power (mW)", "Power (%)"]
    lines = []
    order = ["logic", "scan", *sorted(key for key in rows if key.startswith("clock ")), "hold", "repair",
             "port", "spare", "tap", "antenna"]
    for key in order:
        title = KIND_TITLES.get(key) or f"Clock tree, {key.split()[1]}"
        lines.append([title, *figures(rows[key], def_area, table_watts)])
    standard = [sum(rows[key][index] for key in order) for index in range(3)]
    lines.append(["Standard cells", *figures(standard, def_area, table_watts)])
    fill = rows["fill"]
    lines.append(["Fill and decap", str(fill[0]), f"{fill[1]:,.1f}", "", f"{fill[2] * 1e3:.3f}",
                  f"{100 * fill[2] / table_watts:.1f}"])
    macro = rows["macro"]
    lines.append(["Macros", str(macro[0]), "", "", f"{macro[2] * 1e3:.3f}", f"{100 * macro[2] / table_watts:.1f}"])
    total_cells = sum(row[0] for row in rows.values())
    lines.append(["Total", str(total_cells), "", "", f"{table_watts * 1e3:.3f}", "100.0"])
    print("Cells, area and power by kind\n")
    print(rst_table(header, lines))

    print("\nHold buffers by the stage that added them\n")
    stages = ["before the tree", "9_cts", "10_groute", "11_eco"]
    total = [0, 0.0, 0.0]
    lines = []
    for stage in stages + sorted(set(hold) - set(stages)):
        row = hold.get(stage, [0, 0.0, 0.0])
        for index in range(3):
            total[index] += row[index]
        lines.append([stage, str(row[0]), f"{row[1]:,.1f}", f"{row[2] * 1e3:.3f}"])
    lines.append(["Total", str(total[0]), f"{total[1]:,.1f}", f"{total[2] * 1e3:.3f}"])
    print(rst_table(["Stage", "Cells", "Area (um2)", "Power (mW)"], lines))

    print("\nOther repair by stage and sort\n")
    lines = []
    for key in sorted(repair, key=lambda key: (STAGES.index(key[0]) if key[0] in STAGES else 99, key[1])):
        row = repair[key]
        lines.append([STAGE_TITLES.get(key[0], key[0]), key[1], str(row[0]) if key[1] != "growth" else "",
                      f"{row[1]:,.1f}", f"{row[2] * 1e3:.3f}" if key[1] != "growth" else ""])
    print(rst_table(["Stage", "Sort", "Cells", "Area (um2)", "Power (mW)"], lines))

    print("\nClock power by part\n")
    lines = []
    clock_total = 0.0
    power = signoff["power"]
    for port, parts in sorted(result["clock_split"].items()):
        for part, title in (("buffers", "tree buffers"), ("logic", "synthesis buffers and inverters"),
                            ("gates", "clock gates"), ("registers", "registers (whole cell)"),
                            ("macros", "macros (whole cell)")):
            cells = parts[part]
            if part in ("logic", "macros") and not cells:
                continue
            watts = sum(power[name][1] for name in cells)
            if part in ("buffers", "logic", "gates"):
                clock_total += watts
            lines.append([port, title, str(len(cells)), f"{watts * 1e3:.3f}"])
    lines.append(["both", "tree buffers, synthesis buffers and gates", "", f"{clock_total * 1e3:.3f}"])
    if signoff.get("clock_power_mw") is not None:
        lines.append(["both", "sign-off clock_power_mw", "", f"{signoff['clock_power_mw']:.3f}"])
    print(rst_table(["Clock", "Part", "Cells", "Power (mW)"], lines))

    print("\nNotes\n")
    print("port cells by name: " + ", ".join(f"{name} {row[0]}" for name, row in
                                            sorted(port_origin.items(), key=lambda item: -item[1][0])))
    if result["shared_ports"]:
        print(f"ports with more than one first cell: {', '.join(result['shared_ports'])}")
    print(f"clock ports (their first cells are clock tree): {', '.join(sorted(result['clock_ports']))}")
    if result["bare_ports"]:
        print(f"ports without a cell of their own: {', '.join(result['bare_ports'])}")
    print(f"standard-cell area of the DEF {def_area:,.3f} um2, power table total {table_watts * 1e3:.6f} mW")
    if signoff.get("power_mw") is not None:
        print(f"sign-off power_mw {signoff['power_mw']:.3f}, cell_area_um2 {signoff.get('cell_area_um2', 0):,.3f}")


def main():
    parser = argparse.ArgumentParser(description="Cell area and power of the final layout by kind")
    parser.add_argument("--flow", default="build/flow", help="flow folder with the stage DEFs and synth/")
    parser.add_argument("--power", default="build/signoff/valance_sched/power/instances.tsv")
    parser.add_argument("--report", help="sign-off report.json (default: two folders above --power)")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs (default: the flow settings' ones)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    flow_dir = Path(args.flow)
    try:
        if args.lef:
            lefs = args.lef
        else:
            settings = flow_settings(args.settings)
            views = [flow_dir / "views" / Path(path).name for path in settings["sram_lefs"].split()]
            lefs = [settings["cell_lef"], *views]
        for path in lefs:
            if not Path(path).is_file():
                raise CheckError(f"no LEF {path}")
        masters = read_lef(lefs)
        synthesis = synthesis_cells(flow_dir / "synth" / f"{os.environ.get('FLOW_TOP', 'valance_sched')}.v")
        power = power_table(args.power)
        result = classify(flow_dir, masters, synthesis, power)
        rows, hold, repair, port_origin = summarize(result, masters, power)
        failures, def_area, table_watts = check_totals(rows, result["components"], masters, power)
        if failures:
            raise CheckError("; ".join(failures))
        report_path = Path(args.report) if args.report else Path(args.power).parent.parent / "report.json"
        signoff = {"power": power}
        if report_path.is_file():
            signoff.update(json.loads(report_path.read_text()).get("figures", {}))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"area_power: FAIL {error}")
        sys.exit(1)
    report(result, rows, hold, repair, port_origin, def_area, table_watts, signoff)


if __name__ == "__main__":
    main()
