#!/usr/bin/env python3
# ===========================================================================
# reset_fanout.py
# Raw reset fanout of a gate netlist in func mode
# ===========================================================================

import argparse
import itertools
import re
import sys
from pathlib import Path

from utilization import CheckError, flow_settings

SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def compile_function(text, where):
    """A Liberty function as a Python function of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|*+()]|\s+|.", text)
    words = {"!": " not ", "&": " and ", "*": " and ", "|": " or ", "+": " or ", "(": "(", ")": ")",
             "0": " False ", "1": " True "}
    pins = []
    python = ""
    for token in tokens:
        if token.isspace():
            continue
        if token in words:
            python += words[token]
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            pins.append(token)
            python += f" value[{token!r}] "
        else:
            raise CheckError(f"{where}: cannot read the function {text!r}")
    try:
        code = compile(python.strip(), where, "eval")
    except SyntaxError:
        raise CheckError(f"{where}: cannot read the function {text!r}") from None
    return (lambda value: bool(eval(code, {}, {"value": value}))), sorted(set(pins))


def read_liberty(path):
    """Cells by name: pin directions, output functions and, for registers, the clear and preset pins."""
    cells = {}
    stack = []
    cell = None
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        group = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?[^)]*\)\s*\{", line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "functions": {}, "sequential": False, "clear": None, "preset": None}
                cells[name] = cell
            elif cell is not None and len(stack) == 3 and kind in SEQUENTIAL_GROUPS:
                cell["sequential"] = True
            continue
        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and cell is not None:
            key, value = attribute.groups()
            parent = stack[-1][0] if stack else None
            if len(stack) == 3 and parent == "pin" and key == "direction":
                cell["pins"][stack[-1][1]] = value.strip()
            elif len(stack) == 3 and parent == "pin" and key == "function":
                cell["functions"][stack[-1][1]] = compile_function(value, f"{path}:{number}")
            elif len(stack) == 3 and parent in ("ff", "latch") and key in ("clear", "preset"):
                cell[key] = compile_function(value, f"{path}:{number}")
            elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["sequential"] = True
        for _ in range(line.count("}")):
            if not stack:
                raise CheckError(f"{path}:{number}: a closing brace without a group")
            if len(stack) == 2:
                cell = None
            stack.pop()
    if not cells:
        raise CheckError(f"{path} holds no cell")
    return cells


def buffer_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output cell that repeats or inverts its input."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["sequential"] or len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell["functions"]:
        return None
    function = cell["functions"][outputs[0]][0]
    low, high = function({inputs[0]: False}), function({inputs[0]: True})
    if (low, high) == (False, True):
        return "buffer"
    if (low, high) == (True, False):
        return "inverter"
    return None


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    """One flat module: ports, instances and the instance pins on each net."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.connections = {}
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.position = 0
        self.parse()

    def fail(self, message):
        near = " ".join(self.tokens[self.position:self.position + 8])
        raise CheckError(f"{self.path}: {message} near '{near}'")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        if self.next() != token:
            self.position -= 1
            self.fail(f"'{token}' expected")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self):
        if self.next() != "module":
            self.fail("a netlist of one module expected")
        self.top = self.next()
        while self.next() != ";":
            pass
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                self.fail("assign statements are not read")
            else:
                self.instance(keyword)
        if self.peek() is not None:
            self.fail("more than one module")

    def declaration(self, keyword):
        bits = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            bits = (msb, lsb)
        while True:
            name = self.next()
            if bits:
                self.ranges[name] = bits
            if keyword != "wire":
                for net in self.expand(name):
                    self.ports[net] = keyword
            separator = self.next()
            if separator == ";":
                return
            if separator != ",":
                self.position -= 1
                self.fail("',' or ';' expected in a declaration")

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self):
        """The nets of a connection, most significant first; None for a constant bit."""
        token = self.next()
        if token == "{":
            nets = []
            while True:
                nets += self.expression()
                separator = self.next()
                if separator == "}":
                    return nets
                if separator != ",":
                    self.position -= 1
                    self.fail("',' or '}' expected in a concatenation")
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            width = int(token.split("'")[0] or 1)
            return [None] * width
        if not re.fullmatch(r"[^\s()\[\]{},;.]\S*", token):
            self.position -= 1
            self.fail("a net expected")
        if self.peek() == "[":
            self.next()
            first = int(self.next())
            if self.peek() == ":":
                self.next()
                last = int(self.next())
                self.expect("]")
                step = -1 if first >= last else 1
                return [f"{token}[{bit}]" for bit in range(first, last + step, step)]
            self.expect("]")
            return [f"{token}[{first}]"]
        return self.expand(token)

    def instance(self, cell):
        if self.peek() == "#":
            self.fail("parameters on an instance are not read")
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            nets = self.expression()
            self.expect(")")
            pins[pin] = nets
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                if net is not None:
                    label = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    self.connections.setdefault(net, []).append((name, label))


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
class Tracer:
    """Walks the netlist through buffers and inverters, with the Liberty cells and the mode's constants."""

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.kinds = {name: buffer_kind(cell) for name, cell in cells.items()}

    def direction(self, instance, pin):
        cell = self.cells.get(self.netlist.instances[instance][0])
        return cell["pins"].get(pin) if cell else None

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def driver(self, net):
        """The one instance pin that drives a net, or the input port; None where there is no single one."""
        if self.netlist.ports.get(net) == "input":
            return ("port", net)
        drivers = [(instance, pin) for instance, pin in self.netlist.connections.get(net, [])
                   if self.direction(instance, pin) != "input"]
        return drivers[0] if len(drivers) == 1 else None

    def source(self, net):
        """What a net carries, back through buffers and inverters: ('constant', value, port),
        ('register', instance, inverted) or ('other', description)."""
        inverted = False
        passed = set()
        while net not in passed:
            passed.add(net)
            driver = self.driver(net)
            if driver is None:
                return ("other", f"net {net} without a single driver")
            instance, pin = driver
            if instance == "port":
                if pin in self.constants:
                    return ("constant", self.constants[pin] != inverted, pin)
                return ("other", f"port {pin}")
            cell_name = self.netlist.instances[instance][0]
            cell = self.cells.get(cell_name)
            if cell is None:
                return ("other", f"{instance} ({cell_name}), a cell without a Liberty view")
            kind = self.kinds[cell_name]
            if kind:
                inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
                net = self.pin_net(instance, inputs[0])
                inverted ^= kind == "inverter"
                if net is None:
                    return ("other", f"{instance} with an unconnected input")
            elif cell["sequential"]:
                return ("register", instance, inverted)
            elif pin in cell["functions"] and not cell["functions"][pin][1]:
                return ("constant", cell["functions"][pin][0]({}) != inverted, instance)
            else:
                return ("other", f"{instance} ({cell_name})")
        return ("other", f"a loop of buffers through {net}")

    def fanout(self, port):
        """Every endpoint that a port reaches through buffers and inverters, with the inversion on the way,
        and the number of buffers and inverters passed."""
        endpoints = []
        repeaters = 0
        seen = set()
        queue = [(port, False)]
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output":
                endpoints.append(("port", net, None, inverted))
            for instance, pin in self.netlist.connections.get(net, []):
                cell_name = self.netlist.instances[instance][0]
                direction = self.direction(instance, pin)
                if direction == "output":
                    continue
                kind = self.kinds.get(cell_name)
                if kind and direction == "input":
                    outputs = [name for name, way in self.cells[cell_name]["pins"].items() if way == "output"]
                    following = self.pin_net(instance, outputs[0])
                    repeaters += 1
                    if following is not None:
                        queue.append((following, inverted ^ (kind == "inverter")))
                    continue
                endpoints.append((instance, pin, cell_name, inverted))
        return endpoints, repeaters


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------
def owned(instance, synchronizer):
    return instance.startswith(synchronizer + ".")


def judge_register(instance, pin, cell, inverted, synchronizer):
    """None for the clear or preset pin of a register of the port's own synchronizer, asserted while the
    port is low; else the reason."""
    if not owned(instance, synchronizer):
        return f"a register outside {synchronizer}"
    for role in ("clear", "preset"):
        if cell[role] and cell[role][1] == [pin]:
            if cell[role][0]({pin: inverted}):
                return None
            return f"its {role}, which the port's low level does not assert"
    return "neither its clear nor its preset"


def judge_gate(tracer, instance, pin, cell, synchronizer):
    """(None, note) for a gate that the mode's constants close to the port and whose other inputs come
    from registers of the port's own synchronizer; else (reason, None)."""
    if not cell["functions"]:
        return "a cell without an output function", None
    fixed = {}
    holders = set()
    free = []
    sources = set()
    for other, direction in cell["pins"].items():
        if direction != "input" or other == pin:
            continue
        net = tracer.pin_net(instance, other)
        if net is None:
            return f"a gate whose {other} is not connected", None
        found = tracer.source(net)
        if found[0] == "constant":
            fixed[other] = found[1]
            holders.add(found[2])
        elif found[0] == "register" and owned(found[1], synchronizer):
            free.append(other)
            sources.add(found[1])
        elif found[0] == "register":
            return f"a gate whose {other} comes from {found[1]}, outside {synchronizer}", None
        else:
            return f"a gate whose {other} comes from {found[1]}", None
    for output, (function, _) in cell["functions"].items():
        for values in itertools.product((False, True), repeat=len(free)):
            value = dict(fixed, **dict(zip(free, values)))
            if function({**value, pin: False}) != function({**value, pin: True}):
                held = ", ".join(f"{name}={int(level)}" for name, level in sorted(fixed.items())) or "no input held"
                return f"a gate that passes the reset to {output} with {held}", None
    return None, f"closed by {', '.join(sorted(holders))}, passes {', '.join(sorted(sources))}"


def read_constants(path):
    """The mode's set_case_analysis values on ports, by port."""
    constants = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip().startswith("set_case_analysis"):
            continue
        found = re.fullmatch(r"\s*set_case_analysis\s+(0|1|zero|one)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]\s*", line)
        if not found:
            raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
        constants[found.group(2)] = found.group(1) in ("1", "one")
    if not constants:
        raise CheckError(f"{path} sets no constant")
    return constants


def check_netlist(path, cells, constants, resets):
    """Prints the endpoints of each reset and returns the faults."""
    netlist = Netlist(path)
    tracer = Tracer(netlist, cells, constants)
    faults = []
    for port, synchronizer in resets:
        if netlist.ports.get(port) != "input":
            faults.append(f"{port} is not an input of {netlist.top}")
            continue
        registers = {name for name, (cell, _) in netlist.instances.items()
                     if owned(name, synchronizer) and cells.get(cell, {}).get("sequential")}
        if not registers:
            faults.append(f"{path} has no register of {synchronizer}")
        endpoints, repeaters = tracer.fanout(port)
        print(f"{port} passes {repeaters} buffers and inverters to {len(endpoints)} endpoints")
        asserted = set()
        for instance, pin, cell_name, inverted in sorted(endpoints):
            cell = cells.get(cell_name)
            note = None
            if instance == "port":
                reason = "an output port"
                instance, pin, cell_name = pin, "", "port"
            elif cell is None:
                reason = "a cell without a Liberty view"
            elif cell["pins"].get(pin) != "input":
                reason = f"pin {pin}, which is not an input in the Liberty view"
            elif cell["sequential"]:
                reason = judge_register(instance, pin, cell, inverted, synchronizer)
                if reason is None:
                    asserted.add(instance)
                    note = "reset of its own synchronizer"
            else:
                reason, note = judge_gate(tracer, instance, pin, cell, synchronizer)
            print(f"  {instance:<40} {pin:<8} {cell_name:<28} {note or 'FAIL'}")
            if reason:
                faults.append(f"{port} reaches {instance} pin {pin} ({cell_name}), {reason}")
        for register in sorted(registers - asserted):
            faults.append(f"{port} does not reset {register}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Proves that each raw reset reaches only its synchronizer")
    parser.add_argument("netlists", nargs="+", help="flat gate netlists")
    parser.add_argument("--reset", action="append", required=True, metavar="PORT=INSTANCE",
                        help="a reset port and the instance name of its synchronizer")
    parser.add_argument("--sdc", help="constraints of the mode (default: the flow's func constraints)")
    parser.add_argument("--liberty", help="cell Liberty (default: the flow's slow corner)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    # -----------------------------------------------------------------------
    # Cells and constants
    # -----------------------------------------------------------------------
    try:
        resets = [tuple(item.split("=", 1)) for item in args.reset]
        if any(len(pair) != 2 or not all(pair) for pair in resets):
            raise CheckError("give each reset as PORT=INSTANCE")
        settings = flow_settings(args.settings) if not (args.sdc and args.liberty) else {}
        sdc = args.sdc or settings["func_sdc"]
        cells = read_liberty(args.liberty or settings["slow_lib"])
        constants = read_constants(sdc)
    except (CheckError, OSError, KeyError) as error:
        sys.exit(f"reset_fanout: cannot run: {error}")

    # -----------------------------------------------------------------------
    # Each netlist
    # -----------------------------------------------------------------------
    held = " ".join(f"{port}={int(level)}" for port, level in sorted(constants.items()))
    failed = False
    for path in args.netlists:
        print(f"reset_fanout: {path}, {held} from {sdc}")
        try:
            faults = check_netlist(path, cells, constants, resets)
        except (CheckError, OSError) as error:
            print(f"reset_fanout: FAIL cannot check {path}: {error}")
            failed = True
            continue
        for fault in faults:
            print(f"reset_fanout: FAIL {fault}")
        if faults:
            failed = True
        else:
            reached = ", ".join(f"{port} only {synchronizer}" for port, synchronizer in resets)
            print(f"reset_fanout: PASS {path}: {reached}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
