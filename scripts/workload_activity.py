#!/usr/bin/env python3
# ===========================================================================
# workload_activity.py
# Workload run on a netlist and its net activity
# ===========================================================================
"""Runs the testbench's workload on a gate-level netlist with the kit's functional cell models and the
SRAM models, then turns the SAIF file that the simulator writes into a Tcl table for
scripts/power_estimate.tcl: power_net_activity(NET) = {transitions per ns, share of time high}."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

CELL_MODELS = ("primitives.v", "sky130_fd_sc_hd.v")
SRAM_MODELS = ("sky130_sram_1kbyte_1rw1r_32x256_8.sv", "sky130_sram_1kbyte_1rw1r_8x1024_8.sv")


class ActivityError(Exception):
    pass


# ---------------------------------------------------------------------------
# SAIF
# ---------------------------------------------------------------------------
def saif_tree(text):
    stack = [[]]
    for token in re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()])+', text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ActivityError("unbalanced parenthesis")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ActivityError("unbalanced parenthesis at the end")
    if len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise ActivityError("not a SAIF file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def field(tree, key):
    for item in tree:
        if isinstance(item, list) and item and item[0] == key:
            return item
    raise ActivityError(f"no {key}")


def scope_of(node, path):
    for part in path:
        matches = [item for item in node if isinstance(item, list) and len(item) > 1
                   and item[0] == "INSTANCE" and unescape(item[1]) == part]
        if len(matches) != 1:
            raise ActivityError(f"no instance {part}")
        node = matches[0]
    return node


def nets_of(scope, prefix=""):
    for item in scope:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == "NET":
            for net in item[1:]:
                values = {entry[0]: float(entry[1]) for entry in net[1:] if isinstance(entry, list) and len(entry) == 2}
                if not {"T0", "T1", "TC"} <= values.keys():
                    raise ActivityError(f"net {net[0]} lacks T0, T1 or TC")
                yield prefix + unescape(net[0]), values
        elif item[0] == "INSTANCE":
            yield from nets_of(item, prefix + unescape(item[1]) + "/")


def activity_lines(saif, scope):
    tree = saif_tree(saif.read_text())
    value, unit = field(tree, "TIMESCALE")[1:3]
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}.get(unit)
    if scale is None:
        raise ActivityError(f"unknown time unit {unit}")
    length_ns = float(field(tree, "DURATION")[1]) * int(value) * scale
    if length_ns <= 0:
        raise ActivityError("zero DURATION")
    lines = []
    for name, values in nets_of(scope_of(tree, scope.split("/"))):
        known = values["T0"] + values["T1"]
        duty = values["T1"] / known if known > 0 else 0.0
        lines.append(f"set {{power_net_activity({name})}} {{{values['TC'] / length_ns:.6g} {duty:.6g}}}")
    if not lines:
        raise ActivityError(f"no net under {scope}")
    return length_ns, lines


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def file_list(netlist, kit, design):
    cell_dir = kit / "libs.ref/sky130_fd_sc_hd/verilog"
    sources = [cell_dir / name for name in CELL_MODELS] + [Path("tb/models") / name for name in SRAM_MODELS]
    sources += [netlist] + [Path(name) for name in design["bench"]["files"]]
    for source in sources:
        if not source.is_file():
            raise ActivityError(f"no file {source}")
    return ["+define+FUNCTIONAL", "+define+UNIT_DELAY=", f"+incdir+{Path.cwd()}",
            *(str(source.resolve()) for source in sources)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="simulator command that writes the SAIF file given")
    parser.add_argument("--saif", type=Path, required=True)
    parser.add_argument("--scope", default="valance_sched_tb/dut")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--kit", type=Path, default=Path("/opt/pdk/sky130A"))
    parser.add_argument("--test", default="workload")
    parser.add_argument("--convert-only", action="store_true", help="read the SAIF file given, without a run")
    args = parser.parse_args()

    try:
        if args.convert_only:
            length_ns, lines = activity_lines(args.saif, args.scope)
            args.out.write_text("\n".join(lines) + "\n")
            print(f"workload_activity: {len(lines)} nets of {args.saif} over {length_ns:.0f} ns")
            return
        design = json.loads(Path("design.json").read_text())
        period = design["clocks"][0]["period_ns"]
        list_path = args.out.with_suffix(".f")
        list_path.write_text("\n".join(file_list(args.netlist, args.kit, design)) + "\n")
        args.saif.unlink(missing_ok=True)
        command = shlex.split(args.simulator) + ["-f", str(list_path), f"+test={args.test}", f"+period_ns={period}"]
        log_path = args.out.with_suffix(".log")
        with log_path.open("w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        output = log_path.read_text()
        if result.returncode != 0 or "BENCH PASS" not in output or "BENCH FAIL" in output:
            raise ActivityError(f"the {args.test} run did not pass (exit {result.returncode}), see {log_path}")
        if not args.saif.is_file():
            raise ActivityError(f"the simulator wrote no {args.saif}")
        length_ns, lines = activity_lines(args.saif, args.scope)
    except (OSError, KeyError, ValueError, IndexError, subprocess.SubprocessError, ActivityError) as error:
        sys.exit(f"workload_activity: {args.saif if args.convert_only else args.netlist}: {error}")
    args.out.write_text(f"# Written by scripts/workload_activity.py: the {args.test} run on {args.netlist}, "
                        f"{length_ns:.0f} ns\n" + "\n".join(lines) + "\n")
    print(f"workload_activity: {args.test} run on {args.netlist}, {len(lines)} nets over {length_ns:.0f} ns")


if __name__ == "__main__":
    main()
