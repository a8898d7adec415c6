#!/usr/bin/env python3
# ===========================================================================
# reset_fanout_reach.py
# Raw resets onto core logic and an open bypass mux
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from reset_fanout import Netlist, Tracer, read_constants, read_liberty
from utilization import CheckError, flow_settings

CORE_RESET = ("rst_n", "u_core_reset")
RING_RESET = ("ring_rst_n", "u_ring_reset")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


# ---------------------------------------------------------------------------
# Finding the cases
# ---------------------------------------------------------------------------
def inputs_of(cell):
    return sorted(pin for pin, direction in cell["pins"].items() if direction == "input")


def buffered_net(tracer, port):
    """The net that the port's input buffer drives."""
    loads = tracer.netlist.connections.get(port, [])
    if len(loads) != 1 or tracer.kinds.get(tracer.netlist.instances[loads[0][0]][0]) != "buffer":
        raise CheckError(f"{port} does not drive exactly one input buffer")
    instance = loads[0][0]
    outputs = [pin for pin in tracer.netlist.instances[instance][1] if tracer.direction(instance, pin) == "output"]
    net = tracer.pin_net(instance, outputs[0]) if len(outputs) == 1 else None
    if net is None:
        raise CheckError(f"the input buffer {instance} of {port} drives no single net")
    return net


def outside_register(tracer, cells, raw_net, synchronizer):
    """The first register outside the synchronizer, by name, whose RESET_B is on a net that a tie cell
    does not hold, which leaves out the spare flops."""
    for name in sorted(tracer.netlist.instances):
        cell_name = tracer.netlist.instances[name][0]
        cell = cells.get(cell_name)
        if not cell or not cell["sequential"] or name.startswith(synchronizer + "."):
            continue
        net = tracer.pin_net(name, "RESET_B")
        if net is not None and net != raw_net and tracer.source(net)[0] != "constant":
            return name, cell_name
    raise CheckError(f"no register outside {synchronizer} has RESET_B on a net")


def ordinary_gate(tracer, cells, raw_net, synchronizer):
    """The first two-input gate, by name, whose other input carries no constant and no register of the
    synchronizer, since the check would pass a gate that these close. Returns the pin to move and the
    other pin."""
    for name in sorted(tracer.netlist.instances):
        cell_name = tracer.netlist.instances[name][0]
        cell = cells.get(cell_name)
        if not cell or cell["sequential"] or not cell["functions"]:
            continue
        inputs = inputs_of(cell)
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if len(inputs) != 2 or len(outputs) != 1:
            continue
        other, moved = inputs
        nets = [tracer.pin_net(name, pin) for pin in inputs]
        if None in nets or raw_net in nets:
            continue
        found = tracer.source(nets[0])
        if found[0] == "constant" or (found[0] == "register" and found[1].startswith(synchronizer + ".")):
            continue
        return name, cell_name, moved, other
    raise CheckError("no two-input gate fits")


def bypass_mux(tracer, cells, port, synchronizer):
    """The gate on the raw reset that a mode constant closes and a register of the synchronizer feeds:
    its name, cell, output, reset pin, select pin and the net of its synchronized input."""
    endpoints, _ = tracer.fanout(port)
    found = []
    for instance, pin, cell_name, _ in endpoints:
        cell = cells.get(cell_name)
        if instance == "port" or not cell or cell["sequential"]:
            continue
        selects, synchronized = [], []
        for other in inputs_of(cell):
            if other == pin:
                continue
            net = tracer.pin_net(instance, other)
            source = tracer.source(net) if net else ("other",)
            if source[0] == "constant":
                selects.append(other)
            elif source[0] == "register" and source[1].startswith(synchronizer + "."):
                synchronized.append(net)
        outputs = [name for name, direction in cell["pins"].items() if direction == "output"]
        if len(selects) == 1 and len(synchronized) == 1 and len(outputs) == 1:
            found.append((instance, cell_name, outputs[0], pin, selects[0], synchronized[0]))
    if len(found) != 1:
        raise CheckError(f"{port} reaches {len(found)} bypass muxes, not one")
    return found[0]


# ---------------------------------------------------------------------------
# Editing the text
# ---------------------------------------------------------------------------
def verilog_name(name):
    return name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "


def reconnect(text, cell_name, instance, pin, net):
    header = re.search(rf"^\s*{re.escape(cell_name)}\s+{re.escape(verilog_name(instance))}\s*\(", text, re.M)
    if not header:
        raise CheckError(f"cannot find the instance {instance} in the text")
    end = text.index(";", header.end())
    connection = f".{pin}({verilog_name(net)})"
    block, count = re.subn(rf"\.{re.escape(pin)}\([^()]*\)", lambda _: connection, text[header.start():end])
    if count != 1:
        raise CheckError(f"{instance} has {count} connections of pin {pin}")
    return text[:header.start()] + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy with raw resets on core logic")
    parser.add_argument("netlist", help="flat gate netlist to spoil")
    parser.add_argument("output", help="spoilt copy")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    try:
        settings = flow_settings(args.settings)
        cells = read_liberty(settings["slow_lib"])
        constants = read_constants(settings["func_sdc"])
        tracer = Tracer(Netlist(args.netlist), cells, constants)

        # Core reset on a core register
        core_port, core_synchronizer = CORE_RESET
        core_net = buffered_net(tracer, core_port)
        register, register_cell = outside_register(tracer, cells, core_net, core_synchronizer)

        # Ring reset on a core gate
        ring_port, ring_synchronizer = RING_RESET
        ring_net = buffered_net(tracer, ring_port)
        gate, gate_cell, gate_pin, gate_other = ordinary_gate(tracer, cells, ring_net, ring_synchronizer)

        # Bypass mux selecting the raw reset
        mux, mux_cell, mux_output, mux_pin, mux_select, synchronized = bypass_mux(
            tracer, cells, core_port, core_synchronizer)

        text = Path(args.netlist).read_text()
        text = reconnect(text, register_cell, register, "RESET_B", core_net)
        text = reconnect(text, gate_cell, gate, gate_pin, ring_net)
        text = reconnect(text, mux_cell, mux, mux_select, synchronized)
        Path(args.output).write_text(text)
    except (CheckError, OSError, KeyError) as error:
        sys.exit(f"reset_fanout_reach: cannot spoil {args.netlist}: {error}")

    # Lines that the check must print
    print(f"FAIL {core_port} reaches {register} pin RESET_B ({register_cell}), "
          f"a register outside {core_synchronizer}")
    print(f"FAIL {ring_port} reaches {gate} pin {gate_pin} ({gate_cell}), a gate whose {gate_other} comes from")
    print(f"FAIL {core_port} reaches {mux} pin {mux_pin} ({mux_cell}), "
          f"a gate that passes the reset to {mux_output}")


if __name__ == "__main__":
    main()
