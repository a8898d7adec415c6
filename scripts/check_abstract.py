#!/usr/bin/env python3
# ===========================================================================
# check_abstract.py
# Pins, supplies, obstructions and antenna figures of the abstract
# ===========================================================================

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

TOP = os.environ.get("FLOW_TOP", "valance_sched")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "met5"
ROUTING_LAYERS = ("met1", "met2", "met3", "met4", "met5")


def netlist_ports(path):
    """Port names of the top module, buses expanded bit by bit."""
    text = Path(path).read_text()
    module = re.search(rf"module\s+{TOP}\b.*?\bendmodule", text, re.S)
    if not module:
        raise ValueError(f"no module {TOP} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                module.group(0), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports


def unread_inputs(config):
    """The inputs that the sign-off configuration lists as read by nothing."""
    with open(config, "rb") as channel:
        entries = tomllib.load(channel).get("allow", [])
    return {name for entry in entries if entry.get("what") == "unread_input" for name in entry["names"]}


def lef_macro(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {TOP}\s*$(.*?)^END {TOP}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no macro {TOP} in {path}")
    body = macro.group(1)
    pins = {name: block for name, block in re.findall(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S)}
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    return body, pins, obstruction.group(1) if obstruction else None


def layers_of(block):
    return set(re.findall(r"^\s*LAYER (\S+) ;", block, re.M))


def check(lef, netlist, config):
    failures = []
    body, pins, obstruction = lef_macro(lef)
    ports = netlist_ports(netlist)
    unread = unread_inputs(config)

    # Outline
    if not re.search(r"^\s*CLASS BLOCK ;", body, re.M):
        failures.append("the macro is not of class BLOCK")
    if not re.search(r"^\s*SIZE [\d.]+ BY [\d.]+ ;", body, re.M):
        failures.append("the macro has no size")

    # Signal pins
    for name in sorted(set(ports) - set(pins)):
        failures.append(f"port {name} has no pin")
    for name in sorted(set(pins) - set(ports) - set(SUPPLIES)):
        failures.append(f"pin {name} is no port of the netlist")
    for name, direction in sorted(ports.items()):
        block = pins.get(name)
        if block is None or name in SUPPLIES:
            continue
        declared = re.search(r"DIRECTION (\w+) ;", block)
        if not declared or declared.group(1) != direction:
            failures.append(f"pin {name} is not {direction}")
        if not re.search(r"^\s*PORT\s*$", block, re.M):
            failures.append(f"pin {name} has no shape")
        if direction == "INPUT" and name not in unread and "ANTENNAGATEAREA" not in block:
            failures.append(f"input {name} has no ANTENNAGATEAREA")
        if direction == "OUTPUT" and "ANTENNADIFFAREA" not in block:
            failures.append(f"output {name} has no ANTENNADIFFAREA")

    # Supply pins
    for name, use in SUPPLIES.items():
        block = pins.get(name)
        if block is None:
            failures.append(f"no supply pin {name}")
            continue
        if not re.search(rf"USE {use} ;", block):
            failures.append(f"supply pin {name} is not USE {use}")
        if layers_of(block) != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} lies on {', '.join(sorted(layers_of(block))) or 'no layer'}, "
                            f"not on {SUPPLY_LAYER} alone")

    # Obstructions
    if obstruction is None:
        failures.append("the macro has no obstructions")
    else:
        for layer in ROUTING_LAYERS:
            if layer not in layers_of(obstruction):
                failures.append(f"no obstruction on {layer}")
    return failures, len(pins)


def main():
    parser = argparse.ArgumentParser(description="Checks the block's LEF abstract against its netlist")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", default=f"signoff/{TOP}.toml")
    args = parser.parse_args()
    try:
        failures, count = check(args.lef, args.netlist, args.config)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"check_abstract: FAIL {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_abstract: FAIL {len(failures)} findings in {args.lef}")
        return 1
    print(f"check_abstract: PASS {count} pins, supplies on {SUPPLY_LAYER}, obstructions and antenna figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
