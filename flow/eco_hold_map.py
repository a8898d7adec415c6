#!/usr/bin/env python3
# ===========================================================================
# eco_hold_map.py
# Ingress hold mapped onto spare cells of a routed block
# ===========================================================================
"""Finds the nets that the ingress hold needs in a released netlist, by name for registers and by function
for decodes, maps the patched logic onto the spare cells nearest its nets, checks the patched netlist
against the synthesis of the patched RTL by random simulation, and writes the edits for the layout."""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
ALL = (1 << WIDTH) - 1
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "SUM", "COUT"}
SEQUENTIAL = ("df", "sdf", "sedf", "edf", "dlx", "dlr", "dlclkp", "sdlclkp")


# ---------------------------------------------------------------------------
# Netlist and cell functions
# ---------------------------------------------------------------------------
def cell_functions(liberty):
    text = open(liberty).read()
    parts = re.split(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)
    functions = {}
    for index in range(1, len(parts), 2):
        pins = re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{((?:(?!\bpin\s*\().)*?)function\s*:\s*"([^"]+)"',
                          parts[index + 1], re.S)
        functions[parts[index]] = {pin: function for pin, _, function in pins}
    return functions


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = set(re.findall(r'^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);', text, re.M))
        for match in re.finditer(r'^\s*(sky130_\w+)\s+(\S+)\s*\((.*?)\);', text, re.M | re.S):
            kind, name, body = match.groups()
            pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)', body, re.S)}
            self.add(name.lstrip("\\"), kind, pins)

    def add(self, name, kind, pins):
        self.cells[name] = [kind, dict(pins)]
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def connect(self, name, pin, net):
        kind, pins = self.cells[name]
        old = pins.get(pin)
        if old:
            if pin in OUTPUT_PINS:
                del self.driver[old]
            else:
                self.loads[old].remove((name, pin))
        pins[pin] = net
        if not net:
            return old
        if pin in OUTPUT_PINS:
            self.driver[net] = (name, pin)
        else:
            self.loads[net].append((name, pin))
        return old

    def register(self, base):
        """The register cell whose name, before the synthesis suffix, is base"""
        for name in self.cells:
            if name.split("$")[0] == base:
                return name
        raise SystemExit(f"eco_hold_map: no register {base}")

    def registers(self):
        found = {}
        for name, (kind, pins) in self.cells.items():
            short = kind.replace("sky130_fd_sc_hd__", "")
            if short.startswith(("df", "sdf", "sedf", "edf")) and "Q" in pins:
                found[name.split("$")[0]] = name
        return found


class Simulator:
    """Bit-parallel simulation of the combinational logic, with registers and ports as free inputs"""

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.fixed = {}
        self.memo = {}
        self.seed = seed
        self.compiled = {}

    def free(self, net):
        """A free input is named by the port, or by the cell and pin that drive it, so that two netlists agree"""
        driver = self.netlist.driver.get(net)
        key = f"{driver[0].split('$')[0]}:{driver[1]}" if driver else net
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def code(self, kind, pin):
        if (kind, pin) not in self.compiled:
            text = self.functions[kind][pin].replace("!", "~")
            text = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r'P["\1"]', text)
            self.compiled[(kind, pin)] = compile(text, kind, "eval")
        return self.compiled[(kind, pin)]

    def value(self, net):
        stack = [net]
        expanding = set()
        while stack:
            current = stack[-1]
            if current in self.memo or current in self.fixed:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.memo[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.memo[current] = ALL
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            kind = self.netlist.cells[driver[0]][0] if driver else None
            short = kind.replace("sky130_fd_sc_hd__", "") if kind else ""
            if driver is None or short.startswith(SEQUENTIAL) or kind not in self.functions \
                    or driver[1] not in self.functions[kind]:
                if short.startswith("conb"):
                    self.memo[current] = ALL if driver[1] == "HI" else 0
                else:
                    self.memo[current] = self.free(current)
                stack.pop()
                continue
            inputs = {pin: net for pin, net in self.netlist.cells[driver[0]][1].items() if pin not in OUTPUT_PINS}
            missing = [net for net in inputs.values() if net not in self.memo and net not in self.fixed]
            if missing:
                if current in expanding:
                    raise SystemExit(f"eco_hold_map: a combinational loop through {current}")
                expanding.add(current)
                loop = [net for net in missing if net in expanding]
                if loop:
                    raise SystemExit(f"eco_hold_map: a combinational loop through {loop[0]}")
                stack.extend(missing)
                continue
            values = {pin: self.fixed.get(net, self.memo.get(net)) for pin, net in inputs.items()}
            self.memo[current] = eval(self.code(kind, driver[1]), {"P": values}) & ALL
            stack.pop()
        return self.fixed.get(net, self.memo.get(net))

    def reset(self):
        self.memo = {}


def ones(value):
    return bin(value).count("1")


# ---------------------------------------------------------------------------
# Functional search
# ---------------------------------------------------------------------------
def address_patterns():
    """Patterns that walk every value of the 16 address bits, repeated over the width"""
    bits = []
    for bit in range(16):
        value = 0
        for index in range(WIDTH):
            address = index % 65536 if WIDTH >= 65536 else random.Random(index).getrandbits(16)
            if (address >> bit) & 1:
                value |= 1 << index
        bits.append(value)
    return bits


def cone_nets(netlist, roots, depth):
    seen = set()
    frontier = [(net, 0) for net in roots]
    while frontier:
        net, level = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or level >= depth:
            continue
        kind, pins = netlist.cells[driver[0]]
        if kind.replace("sky130_fd_sc_hd__", "").startswith(SEQUENTIAL):
            continue
        frontier.extend((other, level + 1) for pin, other in pins.items() if pin not in OUTPUT_PINS and pin != "CLK")
    return seen


def fanout_nets(netlist, roots, depth=1000):
    seen = set()
    frontier = [(net, 0) for net in roots]
    while frontier:
        net, level = frontier.pop()
        if net in seen or level > depth:
            continue
        seen.add(net)
        for cell, _ in netlist.loads.get(net, []):
            kind, pins = netlist.cells[cell]
            if kind.replace("sky130_fd_sc_hd__", "").startswith(SEQUENTIAL):
                continue
            frontier.extend((other, level + 1) for pin, other in pins.items() if pin in OUTPUT_PINS)
    return seen


def def_layers(path):
    """Metal layers of each net's wiring in a routed DEF"""
    text = open(path).read()
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    layers = {}
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", body, re.M | re.S):
        found = set(re.findall(r"(?:ROUTED|NEW) (\w+)", match.group(2)))
        found |= set("met4" for via in re.findall(r"\) (M3M4\w*|M4M5\w*)", match.group(2)))
        layers[match.group(1).replace("\\", "")] = found
    return layers


def def_locations(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    locations = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!PLACED|FIXED)\w+\s+\S+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', components):
        locations[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return locations


class Mapper:
    def __init__(self, netlist, locations, layers, simulator):
        self.netlist = netlist
        self.locations = locations
        self.layers = layers
        self.simulator = simulator
        self.taps = []
        self.free = defaultdict(list)
        for name, (kind, pins) in netlist.cells.items():
            match = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_(\d+)", name)
            if match and match.group(2) != "tie":
                self.free[match.group(2)].append(name)
        self.used = []
        self.original = {}
        self.final = {}

    def place_of_net(self, net):
        points = []
        driver = self.netlist.driver.get(net)
        ends = ([driver] if driver else []) + self.netlist.loads.get(net, [])
        for cell, _ in ends:
            if cell in self.locations:
                points.append(self.locations[cell])
        return points

    def new_net(self, role):
        return f"eco_hold_{role}"

    def usable(self, net):
        """A released net can take a new pin if it has no wiring on met4 or met5, which stay as they are"""
        return net.startswith("eco_hold_") or not (self.layers.get(net, set()) & {"met4", "met5"})

    def tap(self, net, role):
        """The net, or a copy of it in its fanout (a buffer, an inverter or equal logic) that can take a pin"""
        if self.usable(net):
            return net
        wanted = self.simulator.value(net)
        copies = []
        for other in sorted(fanout_nets(self.netlist, [net], depth=4)):
            if other == net or not self.usable(other) or other not in self.netlist.driver:
                continue
            value = self.simulator.value(other)
            if value == wanted:
                copies.append((0, len(self.netlist.loads[other]), other, True))
            elif value == ALL ^ wanted:
                copies.append((1, len(self.netlist.loads[other]), other, False))
        if not copies:
            self.taps.append(f"{role}: {net} has met4 wiring and no copy without it, so it is routed again")
            return net
        _, _, other, positive = min(copies)
        self.taps.append(f"{role}: {net} is taken from {'its copy' if positive else 'its inverse'} {other}")
        if positive:
            return other
        return self.gate("inv", f"{role}_copy", {"A": other})

    def gate(self, kind, role, inputs, near=None, direct=()):
        """A spare cell of kind with the named inputs, placed at the free one nearest its nets. A pin in
        direct takes its net itself, never a copy: the net of a term whose loads move to the gate."""
        inputs = {pin: net if pin in direct else self.tap(net, f"{role}.{pin}") for pin, net in inputs.items()}
        points = list(near) if near else []
        if not points:
            for net in inputs.values():
                points.extend(self.place_of_net(net))
        if not points:
            raise SystemExit(f"eco_hold_map: no place for {role}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        candidates = sorted(self.free[kind], key=lambda cell: abs(self.locations[cell][0] - x) + abs(self.locations[cell][1] - y))
        if not candidates:
            raise SystemExit(f"eco_hold_map: no spare {kind} left for {role}")
        cell = candidates[0]
        self.free[kind].remove(cell)
        output = self.new_net(role)
        for pin, net in inputs.items():
            self.rewire(cell, pin, net)
        out_pin = "Q" if kind == "dfrtp" else ("X" if kind in ("buf", "mux2", "a21o") else "Y")
        self.rewire(cell, out_pin, output)
        self.used.append((cell, kind, role, self.locations[cell], x, y))
        return output

    def rewire(self, cell, pin, net):
        old = self.netlist.connect(cell, pin, net)
        self.original.setdefault((cell, pin), old)
        self.final[(cell, pin)] = net

    def changed_nets(self):
        """Nets whose pins differ from the released netlist's, and that still have pins"""
        nets = set()
        for key, net in self.final.items():
            if self.original[key] == net:
                continue
            nets.update(other for other in (self.original[key], net) if other)
        return sorted(net for net in nets if net in self.netlist.driver or self.netlist.loads.get(net))

    def moves(self):
        return [(cell, pin, net) for (cell, pin), net in self.final.items() if self.original[(cell, pin)] != net]

    def drive(self, placeholder, net):
        """Moves every pin on a placeholder net to the net that now drives it"""
        for cell, pin in list(self.netlist.loads[placeholder]):
            self.rewire(cell, pin, net)

    def move_loads(self, old_net, new_net, keep):
        """Every load of old_net but those in keep moves to new_net"""
        for cell, pin in list(self.netlist.loads[old_net]):
            if (cell, pin) in keep:
                continue
            self.rewire(cell, pin, new_net)


# ---------------------------------------------------------------------------
# Logic of the change
# ---------------------------------------------------------------------------
def group_tree(mapper, terms, role, group):
    """AND of terms given as (net, positive) on the cells of one spare group where it can, with a mux2 or
    an a21o and the group's tie as AND gates too, so that the tree's nets stay short"""
    netlist = mapper.netlist
    prefix = f"spare_{group}_"
    low = netlist.cells[prefix + "tie"][1]["LO"]
    place = [mapper.locations[prefix + "tie"]]

    def free(kind):
        return any(cell.startswith(prefix) for cell in mapper.free[kind])

    terms = list(terms)
    step = 0
    while len(terms) > 1:
        positive = [term for term in terms if term[1]]
        negative = [term for term in terms if not term[1]]
        name = f"{role}_{step}"
        step += 1
        if len(negative) >= 2 and free("nor2"):
            a, b = negative[:2]
            out = (mapper.gate("nor2", name, {"A": a[0], "B": b[0]}, near=place), True)
        elif len(positive) >= 2 and free("nand2"):
            a, b = positive[:2]
            out = (mapper.gate("nand2", name, {"A": a[0], "B": b[0]}, near=place), False)
        elif len(positive) >= 2 and free("mux2"):
            a, b = positive[:2]
            out = (mapper.gate("mux2", name, {"S": a[0], "A0": low, "A1": b[0]}, near=place, direct=("A0",)), True)
        elif negative and positive and free("inv"):
            a = positive[0]
            terms.remove(a)
            terms.append((mapper.gate("inv", name, {"A": a[0]}, near=place), False))
            continue
        elif len(negative) >= 2:
            a, b = negative[:2]
            out = (mapper.gate("nor2", name, {"A": a[0], "B": b[0]}, near=place), True)
        elif len(positive) >= 2:
            a, b = positive[:2]
            out = (mapper.gate("nand2", name, {"A": a[0], "B": b[0]}, near=place), False)
        else:
            a = positive[0]
            terms.remove(a)
            terms.append((mapper.gate("inv", name, {"A": a[0]}, near=place), False))
            continue
        terms.remove(a)
        terms.remove(b)
        terms.append(out)
    return terms[0]


def room_near(mapper, point, kinds):
    """The place of the nearest spare group with a free cell of every kind named (with repeats)"""
    for group in nearest_group(mapper, point):
        prefix = f"spare_{group}_"
        if all(sum(cell.startswith(prefix) for cell in mapper.free[kind]) >= kinds.count(kind) for kind in set(kinds)):
            return [mapper.locations[prefix + "tie"]]
    return [point]


def nearest_group(mapper, point):
    groups = {}
    for cell, location in mapper.locations.items():
        match = re.fullmatch(r"spare_(\d+)_tie", cell)
        if match:
            groups[match.group(1)] = location
    return sorted(groups, key=lambda group: abs(groups[group][0] - point[0]) + abs(groups[group][1] - point[1]))


def and_tree(mapper, terms, role, near=None):
    """AND of terms given as (net, positive); returns (net, positive) of the product"""
    level = 0
    while len(terms) > 1:
        positive = [term for term in terms if term[1]]
        negative = [term for term in terms if not term[1]]
        merged = []
        while len(positive) >= 2:
            a, b = positive.pop(), positive.pop()
            merged.append((mapper.gate("nand2", f"{role}_{level}_{len(merged)}", {"A": a[0], "B": b[0]}, near=near), False))
        while len(negative) >= 2:
            a, b = negative.pop(), negative.pop()
            merged.append((mapper.gate("nor2", f"{role}_{level}_{len(merged)}", {"A": a[0], "B": b[0]}, near=near), True))
        if positive and negative:
            a = positive.pop()
            inverted = mapper.gate("inv", f"{role}_{level}_{len(merged)}i", {"A": a[0]}, near=near)
            b = negative.pop()
            merged.append((mapper.gate("nor2", f"{role}_{level}_{len(merged)}", {"A": inverted, "B": b[0]}, near=near), True))
        terms = merged + positive + negative
        level += 1
    return terms[0]


def polarity(mapper, term, positive, role, near=None):
    net, is_positive = term
    if is_positive == positive:
        return net
    return mapper.gate("inv", role, {"A": net}, near=near)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the released layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the released layout")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--classes", type=int, required=True)
    parser.add_argument("--edits", required=True, help="Tcl list of pin moves, for the layout")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--exclude", help="spare cells that the router cannot reach, one a line with a reason")
    args = parser.parse_args()

    functions = cell_functions(args.liberty)
    netlist = Netlist(args.netlist)
    locations = def_locations(args.def_file)
    report = []

    def q(base):
        return netlist.cells[netlist.register(base)][1]["Q"]

    def d(base):
        return netlist.cells[netlist.register(base)][1]["D"]

    address = [q(f"u_cfg_regs.access_address[{bit}]") for bit in range(16)]
    state = [q(f"u_cfg_regs.access_state[{bit}]") for bit in range(2)]
    write = q("u_cfg_regs.access_write")
    data0 = q("u_cfg_regs.access_data[0]")

    # -----------------------------------------------------------------------
    # Decode nets by function
    # -----------------------------------------------------------------------
    simulator = Simulator(netlist, functions, seed=1)
    patterns = address_patterns()
    for bit in range(16):
        simulator.fixed[address[bit]] = patterns[bit]
    simulator.fixed[state[0]] = ALL
    simulator.fixed[state[1]] = 0
    write_pattern = random.Random(7).getrandbits(WIDTH)
    simulator.fixed[write] = write_pattern

    def address_is(value, mask=0xFFFF):
        result = ALL
        for bit in range(16):
            if (mask >> bit) & 1:
                result &= patterns[bit] if (value >> bit) & 1 else ALL ^ patterns[bit]
        return result

    read_roots = [netlist.cells[netlist.register(f"u_cfg_regs.ring_read_data[{bit}]")][1]["D"] for bit in range(32)]
    status_root = d("u_cfg_regs.ring_status[1]")
    decode_cone = cone_nets(netlist, read_roots + [status_root], 14)

    # Cubes of address literals among the decode nets, for the INGRESS decode
    target = 0x0601
    cubes = []
    for net in decode_cone:
        value = simulator.value(net)
        for positive in (True, False):
            function = value if positive else ALL ^ value
            if function == 0:
                continue
            literals = {}
            for bit in range(16):
                if function & patterns[bit] == 0:
                    literals[bit] = 0
                elif function & (ALL ^ patterns[bit]) == 0:
                    literals[bit] = 1
            cube = ALL
            for bit, level in literals.items():
                cube &= patterns[bit] if level else ALL ^ patterns[bit]
            if cube != function or not literals:
                continue
            if any(((target >> bit) & 1) != level for bit, level in literals.items()):
                continue
            cubes.append((len(literals), net, positive, frozenset(literals)))
    for bit in range(16):
        cubes.append((1, address[bit], True, frozenset({bit: 1}.keys())) if (target >> bit) & 1
                     else (1, address[bit], False, frozenset({bit: 0}.keys())))
    cubes = [(size, net, positive, frozenset(bits)) for size, net, positive, bits in cubes]
    layers = def_layers(args.def_file)
    clear_of_met4 = [cube for cube in cubes if not (layers.get(cube[1], set()) & {"met4", "met5"})]
    chosen = cover(clear_of_met4, set(range(16)), netlist, fallback=cubes)
    report.append("INGRESS decode from " + ", ".join(f"{net} ({'' if positive else 'not '}{sorted(bits)})"
                                                      for _, net, positive, bits in chosen))

    simulator.reset()

    # -----------------------------------------------------------------------
    # Mapping
    # -----------------------------------------------------------------------
    mapper = Mapper(netlist, locations, layers, Simulator(netlist, functions, seed=3))
    if args.exclude:
        for line in open(args.exclude):
            if line.strip() and not line.startswith("#"):
                pattern = line.split()[0]
                cells = [cell for kind in mapper.free for cell in mapper.free[kind] if fnmatch.fnmatchcase(cell, pattern)]
                if not cells:
                    raise SystemExit(f"eco_hold_map: {args.exclude} names {pattern}, which matches no free spare")
                for cell in cells:
                    mapper.free[re.fullmatch(r"spare_\d+_([a-z0-9]+)_\d+", cell).group(1)].remove(cell)
                report.append(f"left out: {line.strip()}")
    anchor = netlist.register("u_cfg_regs.control_bit")
    anchor_pins = netlist.cells[anchor][1]
    cfg_place = [locations[anchor]]

    def place(net):
        return mapper.place_of_net(net)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # -----------------------------------------------------------------------
    # Select of an INGRESS access, in the group nearest the registers
    # -----------------------------------------------------------------------
    # The select is INGRESS in the decode cycle. The decode cycle comes from a net of the released decode
    # where one has its function, and the tree stays in one group, so that its nets stay short.
    simulator = Simulator(netlist, functions, seed=13)
    decoding = simulator.value(state[0]) & (ALL ^ simulator.value(state[1]))
    cycle_term = None
    for net in sorted(fanout_nets(netlist, state, depth=2)):
        if net in state or not mapper.usable(net) or net not in netlist.driver:
            continue
        value = simulator.value(net)
        if value in (decoding, ALL ^ decoding):
            cycle_term = (net, value == decoding)
            break
    cycle_terms = [cycle_term] if cycle_term else [(state[0], True), (state[1], False)]
    report.append(f"decode cycle from {', '.join(net for net, _ in cycle_terms)}")
    group = nearest_group(mapper, cfg_place[0])[0]
    group_place = [mapper.locations[f"spare_{group}_tie"]]
    select_term = group_tree(mapper, [(net, positive) for _, net, positive, _ in chosen] + cycle_terms, "select", group)
    select = polarity(mapper, select_term, True, "select", near=group_place)
    select_low = polarity(mapper, select_term, False, "select_low", near=group_place)

    # -----------------------------------------------------------------------
    # Read data bits 1 and 0, and the status
    # -----------------------------------------------------------------------
    # Each bit takes the select last, behind its old term, which reads 0 at INGRESS because the address
    # is not decoded for it. A read gives HOLD and EMPTY, a write bits 1 and 0 of its data.
    values = [mapper.new_net("value_0"), mapper.new_net("value_1")]
    for bit in (0, 1):
        # The gate goes in at the flop, behind the old term's own driver: further back, a driver of the
        # smallest drive took the new wire and the path missed by 0.13 ns.
        cell, pin = netlist.register(f"u_cfg_regs.ring_read_data[{bit}]"), "D"
        old = netlist.cells[cell][1][pin]
        if not mapper.usable(old):
            mapper.taps.append(f"read_data_{bit}: the data net {old} has met4 wiring, and its flop moves to the gate, "
                               "so it is routed again")
        aim = (place(old)[:1] or cfg_place)[0]
        a21o = sorted(mapper.free["a21o"], key=lambda spare: distance(mapper.locations[spare], aim))
        mux = sorted(mapper.free["mux2"], key=lambda spare: distance(mapper.locations[spare], aim))
        if a21o and (not mux or distance(mapper.locations[a21o[0]], aim) <= distance(mapper.locations[mux[0]], aim) + 50):
            new = mapper.gate("a21o", f"read_data_{bit}", {"A1": select, "A2": values[bit], "B1": old},
                              near=[aim], direct=("B1",))
        else:
            # a mux2 beside the old term passes the group's tie high while the select and the value are
            # high, so the old term keeps a short wire
            mux_group = re.fullmatch(r"spare_(\d+)_mux2_\d+", mux[0]).group(1)
            high = mapper.new_net(f"tie_high_{mux_group}")
            mapper.rewire(f"spare_{mux_group}_tie", "HI", high)
            value_low = mapper.gate("inv", f"value_low_{bit}", {"A": values[bit]}, near=[aim])
            load = mapper.gate("nor2", f"read_load_{bit}", {"A": select_low, "B": value_low}, near=[aim])
            new = mapper.gate("mux2", f"read_data_{bit}", {"S": load, "A0": old, "A1": high},
                              near=[mapper.locations[mux[0]]], direct=("A0", "A1"))
        mapper.rewire(cell, pin, new)
    status = netlist.register("u_cfg_regs.ring_status[1]")
    gate_low(mapper, functions, status, select, select_low, "status")

    hold_value = mapper.new_net("hold_value")
    empty_value = mapper.new_net("empty_value")
    data1 = q("u_cfg_regs.access_data[1]")
    for bit, value, data in ((1, empty_value, data1), (0, hold_value, data0)):
        users = netlist.loads.get(values[bit], [])
        near = room_near(mapper, mapper.locations[users[0][0]], ["mux2"])
        mapper.drive(values[bit], mapper.gate("mux2", f"value_{bit}", {"A0": value, "A1": data, "S": write}, near=near))
    empty_low = build_empty(mapper, q)
    mapper.drive(empty_value, mapper.gate("inv", "empty", {"A": empty_low}, near=mapper.place_of_net(empty_low)[:1]))

    # -----------------------------------------------------------------------
    # tm_ready and the HOLD register
    # -----------------------------------------------------------------------
    # tm_ready's term from tm_valid comes late, so the hold enters at an input of the term's logic that
    # forces tm_ready low and that tm_valid does not reach.
    ready = netlist.register("u_ingress.tm_ready")
    hold_far = mapper.new_net("hold_far")
    hold_far_low = mapper.new_net("hold_far_low")
    gate_low(mapper, functions, ready, hold_far, hold_far_low, "ready", late_port="tm_valid")

    # The flop loads the inverse of data bit 0 when the select is high in a write. The select's mux and
    # the flop stand in the nearest group with room, the write's mux further off.
    hold_users = netlist.loads.get(hold_far_low, []) + netlist.loads.get(hold_far, []) + netlist.loads.get(hold_value, [])
    flop_place = room_near(mapper, mapper.locations[hold_users[0][0]] if hold_users else group_place[0], ["dfrtp", "nor2"])
    open_net = mapper.new_net("open")
    data_low = mapper.gate("inv", "data_low", {"A": data0}, near=cfg_place)
    written = mapper.gate("mux2", "written", {"A0": open_net, "A1": data_low, "S": write}, near=cfg_place)
    hold_next = mapper.gate("mux2", "next", {"A0": open_net, "A1": written, "S": select},
                            near=room_near(mapper, flop_place[0], ["mux2"]))
    mapper.gate("dfrtp", "open_raw", {"D": hold_next, "CLK": anchor_pins["CLK"], "RESET_B": anchor_pins["RESET_B"]},
                near=flop_place, direct=("CLK", "RESET_B"))
    flop = mapper.used[-1][0]
    mapper.rewire(flop, "Q", open_net)
    test_mode = nearest_copy(netlist, locations, "test_mode", locations[anchor])
    hold = mapper.gate("nor2", "hold", {"A": open_net, "B": test_mode}, near=flop_place)
    mapper.drive(hold_value, hold)
    if netlist.loads.get(hold_far):
        mapper.drive(hold_far, hold)
    if netlist.loads.get(hold_far_low):
        users = netlist.loads[hold_far_low]
        mapper.drive(hold_far_low, mapper.gate("inv", "hold_low", {"A": hold}, near=[mapper.locations[users[0][0]]]))

    # -----------------------------------------------------------------------
    # Check against the patched synthesis
    # -----------------------------------------------------------------------
    placer = chain_repeat(mapper, report)
    flop = next(cell for cell, role in placer.role.items() if role == "open_raw")
    connect_flop(mapper, flop, anchor_pins["CLK"], anchor_pins["RESET_B"], report)
    gate = next(cell for cell, role in placer.role.items() if role == "hold")
    mapper.rewire(gate, "B", mapper.tap(nearest_copy(netlist, locations, "test_mode", locations[gate]), "hold.B"))
    print("\n".join(report + mapper.taps), flush=True)
    failures = compare(netlist, Netlist(args.synth), functions, flop, report)

    with open(args.edits, "w") as edits:
        edits.write("# Generated by flow/eco_hold_map.py: pin moves of the ingress hold\n")
        edits.write("set eco_pin_moves {\n")
        for cell, pin, net in mapper.moves():
            edits.write(f"    {{{cell} {pin} {{{net}}}}}\n")
        edits.write("}\n")
        edits.write(f"set eco_hold_flop {{{flop}}}\n")
    with open(args.nets, "w") as nets:
        for net in mapper.changed_nets():
            nets.write(net + "\n")
    report.extend(mapper.taps)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n\n")
        out.write(f"{'cell':<22} {'kind':<6} {'role':<22} {'x um':>8} {'y um':>8} {'aim x':>8} {'aim y':>8}\n")
        for cell, kind, role, place, x, y in mapper.used:
            out.write(f"{cell:<22} {kind:<6} {role:<22} {place[0]:8.1f} {place[1]:8.1f} {x:8.1f} {y:8.1f}\n")
        out.write(f"\n{len(mapper.used)} spare cells used, {len(mapper.changed_nets())} nets changed, {failures} registers differ\n")
    print(open(args.report).read())
    return 1 if failures else 0


def logic_depth(netlist, net, memo):
    """Levels of logic between the net and the registers or ports that feed it"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        kind = netlist.cells[driver[0]][0].replace("sky130_fd_sc_hd__", "") if driver else ""
        if driver is None or kind.startswith(SEQUENTIAL):
            memo[current] = 0
            stack.pop()
            continue
        inputs = [other for pin, other in netlist.cells[driver[0]][1].items() if pin not in OUTPUT_PINS]
        missing = [other for other in inputs if other not in memo]
        if missing:
            stack.extend(missing)
            continue
        buffer = kind.startswith(("buf", "clkbuf", "inv", "clkinv"))
        memo[current] = max(memo[other] for other in inputs) + (0 if buffer else 1)
        stack.pop()
    return memo[net]


def cover(cubes, literals, netlist, fallback=None):
    """Fewest cubes, of the shallowest that serve, whose literals together are the wanted ones. A deep
    decode net arrives late, and the change's gates follow it. The fallback cubes serve where the first
    ones cannot."""
    memo = {}
    found = []
    for pool in (cubes, fallback or []):
        for limit in range(1, 6):
            usable = [cube for cube in pool if logic_depth(netlist, cube[1], memo) <= limit]
            covered = set()
            chosen = []
            while covered != literals and usable:
                best = max(usable, key=lambda cube: (len((cube[3] & literals) - covered), cube[2], -len(netlist.loads[cube[1]])))
                if not (best[3] & literals) - covered:
                    break
                chosen.append(best)
                covered |= best[3] & literals
            if covered == literals:
                found.append((len(chosen), limit, chosen))
        if found:
            return min(found, key=lambda item: (item[0], item[1]))[2]
    raise SystemExit(f"eco_hold_map: address bits {sorted(literals)} cannot be covered")


def gate_low(mapper, functions, flop, hold_high, hold_low, role, late_port=None):
    """A flop's next state and-ed with the inverse of a term, at the input nearest the flop that forces it
    low, has one load and is not reached from the late port"""
    netlist = mapper.netlist
    ready = flop
    data = netlist.cells[ready][1]["D"]
    late = set()
    if late_port:
        late = fanout_nets(netlist, [netlist.cells[cell][1].get("X") for cell, _ in netlist.loads.get(late_port, [])], depth=12)
        late.add(late_port)
    simulator = Simulator(netlist, functions, seed=9)
    frontier = [(data, 0)]
    seen = set()
    found = []
    while frontier:
        net, level = frontier.pop(0)
        if net in seen or level > 8:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        kind, pins = netlist.cells[driver[0]]
        if kind.replace("sky130_fd_sc_hd__", "").startswith(SEQUENTIAL):
            continue
        if net != data and net not in late and len(netlist.loads[net]) == 1 and only_reaches(netlist, net, ready):
            for level_value in (0, 1):
                simulator.reset()
                simulator.fixed = {net: ALL if level_value else 0}
                if simulator.value(data) == 0:
                    found.append((not mapper.usable(net), level, net, level_value, driver))
                    break
        frontier.extend((other, level + 1) for other_pin, other in pins.items() if other_pin not in OUTPUT_PINS)
    if found:
        # an input clear of met4 first; one with met4 wiring is routed again and is an exception of the
        # frozen check, which the data pin would avoid only at the cost of the late input's path
        _, _, net, level_value, driver = min(found)
        kind, pins = netlist.cells[driver[0]]
        (load, pin), = netlist.loads[net]
        inverter = kind.replace("sky130_fd_sc_hd__", "").startswith(("inv", "clkinv"))
        if inverter and mapper.usable(pins["A"]):
            source = pins["A"]
            if level_value == 0:
                new = mapper.gate("nor2", role, {"A": source, "B": hold_high}, near=mapper.place_of_net(net), direct=("A",))
            else:
                new = mapper.gate("nand2", role, {"A": source, "B": hold_low}, near=mapper.place_of_net(net), direct=("A",))
            note = f"in place of inverter {driver[0]}"
        else:
            inverse = mapper.gate("inv", f"{role}_inverse", {"A": net}, near=mapper.place_of_net(net), direct=("A",))
            if level_value == 0:
                new = mapper.gate("nor2", role, {"A": inverse, "B": hold_high}, near=mapper.place_of_net(net))
            else:
                new = mapper.gate("nand2", role, {"A": inverse, "B": hold_low}, near=mapper.place_of_net(net))
            note = "behind an inverter of its own"
        mapper.rewire(load, pin, new)
        wiring = "" if mapper.usable(net) else ", and its met4 wiring is routed again"
        mapper.taps.append(f"{role}: the term enters at {net}, pin {pin} of {load}, forcing {level_value}, {note}{wiring}")
        return
    inverse = mapper.gate("inv", f"{role}_inverse", {"A": data}, near=mapper.place_of_net(data), direct=("A",))
    new = mapper.gate("nor2", role, {"A": inverse, "B": hold_high}, near=mapper.place_of_net(data))
    mapper.rewire(ready, "D", new)
    mapper.taps.append(f"{role}: the term enters at the data pin of {flop}")


def only_reaches(netlist, net, flop):
    """The net's logic feeds no register but the flop"""
    for other in fanout_nets(netlist, [net]):
        for cell, _ in netlist.loads.get(other, []):
            kind = netlist.cells[cell][0].replace("sky130_fd_sc_hd__", "")
            if kind.startswith(SEQUENTIAL) and cell != flop:
                return False
            if not kind.startswith(SEQUENTIAL) and kind not in ("conb_1",) and not any(
                    pin in OUTPUT_PINS for pin in netlist.cells[cell][1]):
                return False
    return True


def nearest_copy(netlist, locations, port, point):
    """Of the nets of a port's buffer tree, the one with a load nearest the point"""
    tree = []
    frontier = [cell for cell, _ in netlist.loads[port]]
    while frontier:
        cell = frontier.pop()
        kind, pins = netlist.cells[cell]
        if not kind.replace("sky130_fd_sc_hd__", "").startswith(("buf", "clkbuf")):
            continue
        tree.append(pins["X"])
        frontier.extend(load for load, _ in netlist.loads[pins["X"]])
    if not tree:
        raise SystemExit(f"eco_hold_map: {port} has no input buffer")

    def distance(net):
        places = [locations[cell] for cell, _ in netlist.loads[net] if cell in locations]
        return min(abs(x - point[0]) + abs(y - point[1]) for x, y in places) if places else 1e9
    return min(tree, key=distance)


def check_ungated(netlist, net, report):
    """The clock net must reach the clk port through buffers and inverters alone"""
    chain = [net]
    while net != "clk":
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_hold_map: clock net {chain[0]} does not reach clk")
        kind, pins = netlist.cells[driver[0]]
        if not kind.replace("sky130_fd_sc_hd__", "").startswith(("clkbuf", "buf", "clkinv", "inv")):
            raise SystemExit(f"eco_hold_map: clock net {chain[0]} passes {kind}")
        net = pins["A"]
        chain.append(net)
    report.append(f"clock leaf {chain[0]}, {len(chain) - 1} buffers from clk")


# ---------------------------------------------------------------------------
# Repeaters for the drive limits
# ---------------------------------------------------------------------------
# Wire length of a net is estimated by the spanning tree of its pins' places (Manhattan). The router's
# wiring of the changed nets came out at 1.05 to 1.1 times that, on met1 to met3 at about 0.18 fF/um.
# Each driver has a budget of estimated length that keeps the slow corner's slew under 0.8 ns and its
# load under its limit, from the slews that the first routed mapping gave: a nor2_1 took 4.4 ns over
# 740 um, a nand2_1 1.3 ns over 370 um, a dfrtp_1 2.9 ns over 1000 um, a buf_2 2.1 ns over 1570 um.
SPARE_BUDGET_UM = {"nor2": 100.0, "nand2": 150.0, "mux2": 200.0, "a21o": 200.0, "dfrtp": 220.0,
                   "buf": 480.0, "inv": 480.0}
# A released driver may take this much wire beyond its own net's, by its drive strength: a flop of drive 1
# took 1.5 ns over 430 um, an o32ai_1 1.3 ns with a load 90 um off.
RELEASED_GROWTH_UM = {1: 60.0, 2: 200.0, 4: 400.0}
TIE_NET = re.compile(r"spare_\d+_low$|eco_hold_tie_high_\d+$")
SPARE_CELL = re.compile(r"spare_(\d+)_([a-z0-9]+)_\d+$")


def spanning_length(points):
    """Length of the Manhattan spanning tree of the points"""
    if len(points) < 2:
        return 0.0
    inside = [False] * len(points)
    best = [float("inf")] * len(points)
    best[0] = 0.0
    total = 0.0
    for _ in range(len(points)):
        index = min((i for i in range(len(points)) if not inside[i]), key=lambda i: best[i])
        inside[index] = True
        total += best[index]
        x, y = points[index]
        for other in range(len(points)):
            if not inside[other]:
                distance = abs(points[other][0] - x) + abs(points[other][1] - y)
                if distance < best[other]:
                    best[other] = distance
    return total


class Budgets:
    """Estimated wire of the change's nets against the budgets of their drivers"""

    def __init__(self, mapper):
        self.mapper = mapper
        self.netlist = mapper.netlist
        self.locations = mapper.locations
        self.role = {cell: role for cell, _, role, _, _, _ in mapper.used}
        self.baseline = {}

    def counted_nets(self, cell):
        kind, pins = self.netlist.cells[cell]
        nets = set()
        for pin, net in pins.items():
            if not net or TIE_NET.match(net) or net.startswith("1'"):
                continue
            if pin in ("CLK", "RESET_B"):
                continue
            nets.add(net)
        return nets

    def pins_of(self, net):
        ends = []
        driver = self.netlist.driver.get(net)
        if driver:
            ends.append(driver)
        ends.extend(self.netlist.loads.get(net, []))
        return ends

    def length(self, net):
        return spanning_length([self.locations[cell] for cell, _ in self.pins_of(net) if cell in self.locations])

    def budget(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return float("inf")
        cell = driver[0]
        match = SPARE_CELL.match(cell)
        if match:
            return SPARE_BUDGET_UM.get(match.group(2), 200.0)
        kind = self.netlist.cells[cell][0]
        strength = int(re.search(r"_(\d+)$", kind).group(1)) if re.search(r"_(\d+)$", kind) else 1
        growth = RELEASED_GROWTH_UM[max(size for size in RELEASED_GROWTH_UM if size <= max(strength, 1))]
        if net not in self.baseline:
            original = [(load, pin) for load, pin in self.netlist.loads.get(net, [])
                        if self.mapper.original.get((load, pin), net) == net and not SPARE_CELL.match(load)]
            self.baseline[net] = spanning_length([self.locations[c] for c, _ in [driver] + original if c in self.locations])
        return self.baseline[net] + growth

    def all_nets(self):
        nets = set()
        for cell in self.role:
            nets |= self.counted_nets(cell)
        return nets

    def over(self):
        """Nets over their budget, with their estimated length and budget"""
        found = []
        for net in sorted(self.all_nets()):
            length, budget = self.length(net), self.budget(net)
            if length > budget:
                found.append((net, length, budget))
        return found

def movable_loads(mapper, net):
    """Loads of a net that the change put there, or every load of a net that a spare drives"""
    driver = mapper.netlist.driver.get(net)
    loads = list(mapper.netlist.loads.get(net, []))
    if driver and SPARE_CELL.match(driver[0]):
        return loads
    return [(cell, pin) for cell, pin in loads if mapper.original.get((cell, pin), net) != net]


def split(points, items):
    """Two groups of items by their places, when they lie apart, else one"""
    if len(items) < 2:
        return [items]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    if max(xs) - min(xs) + max(ys) - min(ys) < 250.0:
        return [items]
    # two-means from the two points furthest apart
    pairs = [(abs(points[i][0] - points[j][0]) + abs(points[i][1] - points[j][1]), i, j)
             for i in range(len(points)) for j in range(i + 1, len(points))]
    _, first, second = max(pairs)
    centres = [points[first], points[second]]
    for _ in range(8):
        groups = [[], []]
        for index, point in enumerate(points):
            side = min((0, 1), key=lambda k: abs(point[0] - centres[k][0]) + abs(point[1] - centres[k][1]))
            groups[side].append(index)
        centres = [(sum(points[i][0] for i in group) / len(group), sum(points[i][1] for i in group) / len(group))
                   if group else centres[k] for k, group in enumerate(groups)]
    return [[items[i] for i in group] for group in groups if group]


def chain_repeat(mapper, report, hop_um=450.0, progress_um=100.0, beside_um=150.0):
    """Each net over its driver's budget drives the loads that the change gave it through a chain of
    spare buffers: the first beside the driver, the next ones each at most hop_um on from the last and
    at least progress_um nearer the loads, until the loads are within a buffer's budget. Loads that lie
    apart get a chain each."""
    placer = Budgets(mapper)
    locations = mapper.locations

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    added = 0
    def order(item):
        net, length, budget = item
        driver = mapper.netlist.driver.get(net)
        return (bool(driver and SPARE_CELL.match(driver[0])), budget - length, net)

    # released drivers first, for the buffers beside them
    for net, length, budget in sorted(placer.over(), key=order):
        if length <= placer.budget(net):
            continue
        driver = mapper.netlist.driver.get(net)
        if driver is None or driver[0] not in locations:
            continue
        loads = movable_loads(mapper, net)
        if not loads:
            continue
        source = locations[driver[0]]
        name = re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
        clusters = split([locations[cell] for cell, _ in loads], loads)
        for index, cluster in enumerate(clusters):
            points = [locations[cell] for cell, _ in cluster]
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            if len(clusters) > 1 and spanning_length([source] + points) <= 0.5 * placer.budget(net):
                continue
            current, place, hops = net, source, 0
            while mapper.free["buf"]:
                if hops and spanning_length([place] + points) <= SPARE_BUDGET_UM["buf"]:
                    break
                free = mapper.free["buf"]
                if hops == 0:
                    # beside the driver, or failing that the free one that is nearest it
                    nearest = min(free, key=lambda cell: (distance(locations[cell], source), cell))
                    if distance(locations[nearest], source) > beside_um and \
                            distance(locations[nearest], target) >= distance(source, target):
                        break
                    choice = nearest
                else:
                    ahead = [cell for cell in free if distance(locations[cell], place) <= hop_um
                             and distance(locations[cell], target) <= distance(place, target) - progress_um]
                    if not ahead:
                        break
                    choice = min(ahead, key=lambda cell: (distance(locations[cell], target), cell))
                current = mapper.gate("buf", f"repeat_{name}_{index}_{hops}", {"A": current},
                                      near=[locations[choice]], direct=("A",))
                place = locations[mapper.used[-1][0]]
                hops += 1
            if hops:
                for cell, pin in cluster:
                    mapper.rewire(cell, pin, current)
                added += hops
                mapper.taps.append(f"{net}: {hops} spare buffers drive {len(cluster)} of its loads "
                                   f"{int(distance(source, target))} um away")
    placer = Budgets(mapper)
    report.append(f"repeaters: {added} spare buffers added")
    for net, length, budget in placer.over():
        report.append(f"over budget: {net} estimated {length:.0f} um, budget {budget:.0f} um")
    return placer


def clock_leaves(netlist):
    """Nets of the ungated clk tree that reach register clock pins, through buffers and an even number
    of inverters from the clk port"""
    leaves = []
    frontier = [("clk", 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        registers = False
        for cell, pin in netlist.loads.get(net, []):
            kind, pins = netlist.cells[cell]
            short = kind.replace("sky130_fd_sc_hd__", "")
            if short.startswith(("clkbuf", "buf")) and pin == "A" and pins.get("X"):
                frontier.append((pins["X"], inversions))
            elif short.startswith(("clkinv", "inv")) and pin == "A" and pins.get("Y"):
                frontier.append((pins["Y"], inversions + 1))
            elif pin == "CLK" and short.startswith(SEQUENTIAL) and not short.startswith(("dlclkp", "sdlclkp")):
                registers = True
        if registers and inversions % 2 == 0:
            leaves.append(net)
    return leaves


def buffer_tree(netlist, net):
    """Nets of the buffer tree that the net belongs to, through buffers and inverters, that carry the
    net's own polarity"""
    inverting = ("inv", "clkinv")
    root, parity = net, 0
    while True:
        driver = netlist.driver.get(root)
        if driver is None:
            break
        kind, pins = netlist.cells[driver[0]]
        short = kind.replace("sky130_fd_sc_hd__", "")
        if not short.startswith(("buf", "clkbuf") + inverting) or not pins.get("A"):
            break
        parity ^= 1 if short.startswith(inverting) else 0
        root = pins["A"]
    tree = []
    frontier = [(root, 0)]
    seen = set()
    while frontier:
        current, level = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if level == parity:
            tree.append(current)
        for cell, pin in netlist.loads.get(current, []):
            kind, pins = netlist.cells[cell]
            short = kind.replace("sky130_fd_sc_hd__", "")
            output = pins.get("X") or pins.get("Y")
            if pin == "A" and output and short.startswith(("buf", "clkbuf") + inverting):
                frontier.append((output, level ^ (1 if short.startswith(inverting) else 0)))
    return tree


def nearest_net(mapper, nets, point, skip=()):
    """Of the nets, one clear of met4 with a load nearest the point"""
    best = None
    for net in nets:
        if not mapper.usable(net):
            continue
        places = [mapper.locations[cell] for cell, _ in mapper.netlist.loads.get(net, [])
                  if cell in mapper.locations and cell not in skip]
        if not places:
            continue
        distance = min(abs(x - point[0]) + abs(y - point[1]) for x, y in places)
        if best is None or distance < best[0]:
            best = (distance, net)
    return best


def connect_flop(mapper, flop, clock, reset, report):
    """The HOLD flop's clock from the leaf of the ungated clk tree nearest it, its reset from the net of
    the core reset's buffer tree nearest it"""
    place = mapper.locations[flop]
    leaf = nearest_net(mapper, clock_leaves(mapper.netlist), place, skip=(flop,))
    if leaf is None:
        raise SystemExit("eco_hold_map: no leaf of the clk tree clear of met4")
    mapper.rewire(flop, "CLK", leaf[1])
    check_ungated(mapper.netlist, leaf[1], report)
    report.append(f"clock leaf {leaf[1]}, its nearest register {leaf[0]:.0f} um from the flop")
    branch = nearest_net(mapper, buffer_tree(mapper.netlist, reset), place, skip=(flop,))
    if branch is None:
        raise SystemExit("eco_hold_map: no net of the core reset tree clear of met4")
    mapper.rewire(flop, "RESET_B", branch[1])
    report.append(f"reset from {branch[1]}, its nearest load {branch[0]:.0f} um from the flop")


def build_empty(mapper, q):
    """The inverse of EMPTY. The output stages are joined where they stand, then fr_valid, and the long
    wire to the registers carries their sum, so that each place sends one net."""
    memory = q("u_frame_out.memory_valid")
    catch = q("u_frame_out.catch_valid")
    skid = [q(f"u_frame_out.skid_count[{bit}]") for bit in range(3)]
    valid = q("u_frame_out.fr_valid")
    rows = q("u_queue_mgr.free_rows[10]")
    blocks = q("u_frame_builder.free_blocks[6]")
    accepted = q("u_ingress.s0_valid")
    pick = q("u_queue_mgr.pick_valid")
    stages = [mapper.locations[mapper.netlist.driver[net][0]] for net in (memory, catch)]

    stages_idle = mapper.gate("nor2", "stages_idle", {"A": memory, "B": catch}, near=stages)
    skid_idle = mapper.gate("nor2", "skid_idle", {"A": skid[0], "B": skid[1]}, near=stages)
    stages_busy = mapper.gate("nand2", "stages_busy", {"A": stages_idle, "B": skid_idle}, near=stages)
    output_busy = mapper.gate("a21o", "output_busy", {"A1": skid[2], "A2": skid[2], "B1": stages_busy}, near=stages)
    beat_place = [mapper.locations[mapper.netlist.driver[valid][0]]]
    busy = mapper.gate("a21o", "busy", {"A1": valid, "A2": valid, "B1": output_busy}, near=beat_place)
    users = mapper.netlist.loads.get("eco_hold_empty_value", [])
    anchor = mapper.locations[users[0][0]] if users else mapper.locations[mapper.netlist.driver[accepted][0]]
    near = room_near(mapper, anchor, ["nor2", "nor2", "nand2", "nand2", "inv"])
    front_idle = mapper.gate("nor2", "front_idle", {"A": accepted, "B": pick}, near=near)
    all_free_low = mapper.gate("nand2", "all_free_low", {"A": rows, "B": blocks}, near=near)
    back_idle = mapper.gate("nor2", "back_idle", {"A": all_free_low, "B": busy}, near=near)
    return mapper.gate("nand2", "empty_low", {"A": front_idle, "B": back_idle}, near=near)


# ---------------------------------------------------------------------------
# Random comparison of next states
# ---------------------------------------------------------------------------
def next_state(netlist, simulator, cell):
    kind, pins = netlist.cells[cell]
    short = kind.replace("sky130_fd_sc_hd__", "")
    data = simulator.value(pins["D"])
    current = simulator.value(pins["Q"])
    if "DE" in pins:
        enable = simulator.value(pins["DE"])
        data = (data & enable) | (current & (ALL ^ enable))
    if short.startswith(("sdf", "sedf")) and "SCE" in pins:
        scan = simulator.value(pins["SCE"])
        data = (data & (ALL ^ scan)) | (simulator.value(pins["SCD"]) & scan)
    enable = clock_enable(netlist, simulator, pins["CLK"])
    return (data & enable) | (current & (ALL ^ enable))


def clock_enable(netlist, simulator, net):
    enable = ALL
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return enable
        kind, pins = netlist.cells[driver[0]]
        short = kind.replace("sky130_fd_sc_hd__", "")
        if "dlclkp" in short:
            gate = simulator.value(pins["GATE"])
            if "SCE" in pins:
                gate |= simulator.value(pins["SCE"])
            enable &= gate
            net = pins["CLK"]
        elif short.startswith(("clkbuf", "buf", "clkdlybuf", "dlygate")):
            net = pins["A"]
        else:
            return enable
    return enable


def compare(eco, synth, functions, hold_flop, report):
    """Every register of the patched synthesis against the same register of the patched layout netlist"""
    eco_registers = eco.registers()
    eco_registers["u_cfg_regs.ingress_open"] = hold_flop
    synth_registers = synth.registers()
    failures = 0
    for seed in (11, 12):
        left = Simulator(eco, functions, seed)
        right = Simulator(synth, functions, seed)
        for base in set(eco_registers) & set(synth_registers):
            shared = random.Random(f"{seed}:{base}").getrandbits(WIDTH)
            left.fixed[eco.cells[eco_registers[base]][1]["Q"]] = shared
            right.fixed[synth.cells[synth_registers[base]][1]["Q"]] = shared
        for port in ("scan_en",):
            left.fixed[port] = 0
            right.fixed[port] = 0
        missing = sorted(set(synth_registers) - set(eco_registers))
        if missing:
            report.append(f"registers of the synthesis not in the layout: {missing[:5]}")
            failures += len(missing)
        for base in sorted(set(synth_registers) & set(eco_registers)):
            if next_state(eco, left, eco_registers[base]) != next_state(synth, right, synth_registers[base]):
                failures += 1
                if failures <= 10:
                    report.append(f"register {base} differs (seed {seed})")
    report.append(f"compared {len(set(synth_registers) & set(eco_registers))} registers with two seeds of {WIDTH} patterns")
    return failures


if __name__ == "__main__":
    sys.exit(main())
